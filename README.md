# Giraffa-RPU

Giraffa-RPU is the inverse-depth reprojection and Jacobian unit of a visual-inertial
odometry coprocessor. For each observation of a landmark it reads the landmark, its
anchor pose and the target pose from on-block SRAM, transforms the point without a
division, projects it with one reciprocal, and sends the residual with the 2x6
target-pose Jacobian and the 2x3 point Jacobian as a three-beat record on a 128-bit
AXI4-Stream. Tables and observation batches arrive on a second 128-bit stream, and a
CPU starts batches over AHB-Lite on its own clock. The block is hardened flat as
`giraffa_rpu` in ASAP7 at 1.0 GHz with six SRAM macros, using OpenROAD-flow-scripts
and our own Tcl for floorplan, pins, power grid and scan.

![Placed layout](runs/giraffa_rpu_placed.png)

The picture is the placed database of commit 2ad858b (`runs/flow/05_placement_committed_rtl.rst`):
the six macros along the north edge, the datapath between the pose banks.

## Targets and measured results

Figures come from the runs named, on the commit given in `runs/index.rst`. Every
figure that rests on the SRAMs rests on their abstract, typical-only models and is an
estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Compute clock `clk`, SS 0.63 V 100 C | 1.0 GHz, WNS >= 0 | WNS +24.9 ps, TNS 0 after placement (ideal clocks, placement parasitics) | `runs/flow/05_placement_committed_rtl.rst` (2ad858b) |
| Fabric clock `hclk` | 400 MHz | met after placement | same |
| Throughput (`record_cycles` vs `schedule_cycles`) | loss < 4% | 6.000 vs 6, 0% | bench `+test=workload` |
| Schedule length | 4 to 6 cycles | 6 (14 multipliers) | bench `+test=workload` |
| Latency, observation read to last beat | <= 64 cycles | 61 | bench `+test=workload` |
| SLVT share | <= 32% of cells | 5.5% of 72,529 placed cells | same |
| Outline | 5:1, 46% start utilization | 409.05 x 81.81 um core, 46.03% | same |
| Cells | plan 50,000, ceiling 100,000 | 74,920 synthesized (8,232 flops) | same |
| Clock tree (trial) | port registers within 5% of the period (50 ps) of the mean, pin slew <= 60 ps at TT | 13.6 ps at SS, 50.0 ps; skew 58.9 ps at SS | `runs/backend/01_clock_tree.rst` (placed database of record 04) |
| Setup and hold after the tree (trial) | >= 0 | setup +17.0 ps at SS, hold +10.6 ps at FF, placement parasitics | same |
| Static IR drop | <= 3% per rail | 1.41% VDD, 1.17% VSS estimated at SS with default activity | `runs/flow/04_placement_with_grid_change.rst` |
| Global route (trial) | no overflow | 0 overflow, 22.6% of resources; setup -1.7 ps at SS, hold +14.5 ps at FF | `runs/backend/02_global_route.rst` |
| Detailed routing, DRC, LVS, sign-off timing | sign-off | not run to completion yet | |

## Status

Closed:

* Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`), constraints notes, floorplan notes and test plan.
* Bit-exact Python reference model (`model/`) with its own accuracy checks.
* Full RTL at full size with 14 multipliers and a six-cycle schedule, and the
  self-checking testbench: signoff's lock, design, bench and mutants checks pass
  (27 to 29 of 30 mutants and 17 to 19 of 20 control mutants over three draws;
  coverage 99.23% of lines and 98.84% of branches, `doc/verification.rst`).
* The project's own checks: floorplan and scan targets (`scripts/check_floorplan.tcl`),
  the four-state reset simulation (`make check-reset-sim`), the scan-shift simulation
  of the stitched netlist (`make check-scan-sim`) and the clock report
  (`scripts/clock_report.tcl`), each seen to fail on its bad input.
* SDC for `func` and `shift`, the sign-off configuration, and the flow through
  detailed placement with our floorplan, pins, power grid, scan swap and stitching.

Open:

* Setup at the slow corner is met after placement with ideal clocks (+24.9 ps); the
  clock tree, hold and routed timing of the committed RTL are not measured yet.
* The clock tree and its repair have run on the placed database of record 04 only;
  routing, GDS and the full `make signoff` have not completed yet, so nothing is
  signed off and `signoff/pending` is not written yet.
* The RTL is not frozen.
* The three store modules repeat their read-register logic (about 30 lines each);
  a shared module would serve them.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog and Python 3.11.

* `make ci` is the test command. It runs the sign-off checks `lock`, `design`, `bench`
  and `mutants`, the flow through global placement with the project's floorplan and
  flow checks, and `signoff run --early` on the placed database. CI calls it through
  `.ci/run`.
* `make synth`, `make floorplan`, `make place` and `make picture` run the flow stage by
  stage under `build/`; each stage is redone only when the content of its inputs
  changes.
* `python3 model/test_rpu_model.py` checks the reference model, and
  `python3 model/gen_cases.py` writes the testbench vectors into `tests/cases/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the behavioural SRAM models |
| `model/` | reference model, its checks and the vector generator |
| `tests/cases/` | generated vectors and the project's bad inputs |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration and our Tcl hooks |
| `scripts/` | the project's own floorplan and scan check |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review, constraints, floorplan, verification |
| `runs/` | run table and records |
