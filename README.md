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

![Routed layout](runs/giraffa_rpu_routed.png)

The picture is the routed database of the full sign-off run (`runs/backend/04_full_run.rst`,
frozen RTL of 5793295 with the flow of 0658893): the six SRAM macros along the north
edge, the datapath between the pose banks, signal wires on M2 (blue) to M7, the grid's
M6 straps in orange. `make picture-routed` draws it.

## Targets and measured results

Unless a row says otherwise, figures come from `make signoff NUM_CORES=12
SIGNOFF_ARGS=--record` on 0658893 (`runs/backend/04_full_run.rst`, `runs/signoff.csv`),
which ended in **SIGNOFF PASS giraffa_rpu: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record**. Every figure that rests on the SRAMs rests on their
abstract, typical-only models and is an estimate.

| Target | Limit | Measured |
|---|---|---|
| Compute clock `clk`, func, SS 0.63 V 100 C, extracted | 1.0 GHz, setup slack >= 0 | +7.5 ps (TT +147.4, FF +194.9) |
| Hold, func and shift | >= 0 at SS, TT, FF | +3.6 ps at FF, +10.2 at TT, +10.5 at SS |
| Fabric clock `hclk` | 400 MHz | met (inside the slack above) |
| Shift mode, both clocks | 10 ns | setup +784.8 ps at SS, hold as above |
| Throughput (`record_cycles` vs `schedule_cycles`) | slot loss < 4% | 6 vs 6, 0% |
| Schedule length | 4 to 6 cycles | 6 (14 multipliers) |
| Latency, observation read to last beat | <= 64 cycles | 61 |
| Clock tree | port registers within the larger of 5% of the period and 30 ps of the mean, pin slew <= 60 ps at TT | port skew 18.0 ps, pin slew 56.5 ps; `clk` latency 303.7 ps and skew 43.0 ps at SS |
| SLVT share | <= 32% of cells | 5.0% of 80,326 cells without fill (`scripts/check_floorplan.tcl`) |
| Outline | 5:1, 46% start utilization | core 409.05 x 81.81 um, 45.92% at floorplan, 49.5% final |
| Cells | plan 50,000, ceiling 100,000 | 74,754 synthesized, 68,383 logic cells, 8,232 registers |
| Static IR drop | <= 3% per rail | 1.85% (12.9 mV) |
| Power on the workload | recorded | 74.2 mW (SRAMs 35.0 mW as stated, clock 6.0 mW) |
| DRC, LVS, routing | clean | DRC 0 in the 76 sampled windows, LVS pass (metal traced to pins; the kit has no LVS deck), 0 router violations |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 15 of 15 items; 99.23% lines, 98.84% branches; 90% and 85% |
| Netlists | gate simulation and proofs pass | gatesim 22 of 22, equiv and rtl pass (scan_en = 0) |

## Status

Closed:

* Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`), constraints notes, floorplan notes and test plan.
* Bit-exact Python reference model (`model/`) with its own accuracy checks.
* Full RTL at full size with 14 multipliers and a six-cycle schedule, frozen at
  5793295 (`runs/rtl_freeze.rst`), and the self-checking testbench.
* `make signoff NUM_CORES=8` from a fresh clone of c893f6d with an empty build folder
  (about 2.5 hours): SIGNOFF PASS with the same figures, and its `record` check passed
  against `runs/signoff.csv` (20 of 20 items); `lock` was not applicable there, since the
  clone lay outside the project's folder.
* The full flow to GDS with our own floorplan, pins, grid, scan swap and stitching,
  designed clock tree, route margins and an ECO stage of threshold-voltage swaps, and
  the `make signoff` target, whose run on 0658893 passed sign-off and every project
  check (`runs/backend/04_full_run.rst`).
* The project's own checks, each seen to fail on its bad input and each run in
  `make signoff`: floorplan, scan and SLVT targets (`scripts/check_floorplan.tcl`), the
  four-state reset simulation (`make check-reset-sim`), the scan-shift simulation of the
  final netlist (`make check-scan-sim`, 12 chains) and the clock report
  (`scripts/clock_report.tcl`).
* CI runs the sign-off checks lock, design, bench, mutants and coverage, the reset
  simulation, the flow through global placement with its checks and `signoff run
  --early`.

Open:

* Margins are thin: setup 7.5 ps at SS and hold 3.6 ps at FF, the latter after an ECO
  swap of one leaf clock buffer.
* DRC ran on 76 of 378 windows in the run, and on 76 more in a second draw
  (`--seed 2`), both clean; the rest were not checked. LVS traces metal only.
* The three store modules repeat their read-register logic (about 30 lines each);
  a shared module would serve them. It was left at the RTL freeze.
* The stream decoder's protocol assertions can fire before reset in an RTL
  simulation that starts from random values (`doc/verification.rst`).
* Six mutants survive in the default draw (three of all, three of control); each is
  examined in `doc/verification.rst` as changing nothing a port can show.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog and Python 3.11.

* `make ci` is the test command. It runs the sign-off checks `lock`, `design`, `bench`,
  `mutants` and `coverage`, the reset simulation and its bad case, the flow through
  global placement with the project's floorplan and flow checks, `signoff run --early`
  on the placed database, and the checks' bad cases. CI calls it through `.ci/run`.
* `make signoff` builds every stage that its inputs require (synthesis, floorplan,
  placement, clock tree, global and detailed route, ECO, final database and GDS,
  hand-off views in `build/views`), runs `signoff run signoff/giraffa_rpu.toml` in full,
  then the project's own checks, and fails if any of them fails. It takes about 2.5
  hours from an empty build folder on 12 cores and needs about 30 GB of memory in
  detailed routing. `SIGNOFF_ARGS=--record` rewrites `runs/signoff.csv`.
* `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `views`,
  `picture` and `picture-routed` run the flow stage by stage under `build/`; each stage
  is redone only when the content of its inputs changes.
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
| `scripts/` | the project's own checks: floorplan and scan targets, clock report, reset and scan-shift simulations |
| `signoff/` | sign-off configuration and locked limits (no open item, so no pending list) |
| `doc/` | specification, interface, review, constraints, floorplan, DFT, flow, verification |
| `runs/` | run table and records |
