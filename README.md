# Giraffa-RPU

Giraffa-RPU is the inverse-depth reprojection and Jacobian unit of a visual-inertial
odometry coprocessor. For each observation of a landmark it reads the landmark, its
anchor pose and the target pose from on-block SRAM, transforms the point without a
division, projects it with one reciprocal, and sends the residual with the 2x6
target-pose Jacobian and the 2x3 point Jacobian as a three-beat record on a 128-bit
AXI4-Stream. Tables and observation batches arrive on a second 128-bit stream, and a
CPU starts batches over AHB-Lite on its own clock. The block is hardened flat as
`giraffa_rpu` in ASAP7 at 1.0 GHz with six SRAM macros, using OpenROAD-flow-scripts
and our own Tcl for floorplan, pins, power grid, clock tree, scan and ECO.

![Routed layout](runs/giraffa_rpu_routed.png)

The routed block of release 1.1, 411.21 x 83.97 um: the six SRAM macros along the
north edge, the datapath between the pose banks, signal wires on M2 (blue) to M7, the
grid's M6 straps in orange (`make picture-routed`).

## Release 1.1

Release 1.1 is commit ae57225. It has the frozen RTL, outline and limits of release
1.0, and a layout whose scan chains are stitched again by clock leaf once the clock
tree is built, which took the hold buffers from 6,632 to 1,427 (*Scan and reset
checks*, Order by clock leaf). `make release` on it, in a clean clone whose build
folder started empty, built every stage and gave **SIGNOFF PASS giraffa_rpu: 31
passed; not applicable: frozen, antenna, levels** under `--release`, and every
project check passed (`runs/release_1.1.rst`, 1 h 27 min on 14 cores). The figures
below come from that run unless a row names another; figures that rest on the SRAMs'
abstract, typical-only models are estimates and are marked so. The records of the
release are in commit 831346a and after.

| Target | Limit | Measured (release 1.1 run) |
|---|---|---|
| Compute clock `clk`, func, SS 0.63 V 100 C, extracted | 1.0 GHz, setup slack >= 0 | +10.6 ps (TT +157.3, FF +205.4) |
| Fabric clock `hclk`, func | 400 MHz | setup +1,847.3 ps at SS, hold +14.6 ps at FF (table below) |
| Crossings (max delay 1.0 ns) | >= 0 | clk to hclk +822.5 ps, hclk to clk +796.5 ps at SS |
| Hold, func and shift | >= 0 at SS, TT, FF | +5.1 ps at FF (a scan link), +14.3 at TT, +25.1 at SS |
| Shift mode, both clocks | 10 ns | setup +796.5 ps at SS, hold as above |
| Throughput (`record_cycles` vs `schedule_cycles`) | slot loss < 4% | 6 vs 6, 0% |
| Schedule length | 4 to 6 cycles | 6 (14 multipliers) |
| Latency, observation read to last beat | <= 64 cycles | 61 |
| Clock tree | port registers within the larger of 5% of the period and 30 ps of the mean, pin slew <= 60 ps at TT | port skew 19.6 ps, pin slew 55.8 ps; `clk` latency 303.4 ps and skew 42.5 ps at SS |
| SLVT share | <= 32% of cells | 5.5% of 75,140 cells without fill |
| Outline | 5:1, 46% start utilization, die <= 34,600 um2 | 411.21 x 83.97 um die (34,529 um2), core 409.05 x 81.81 um, 45.92% at floorplan, 48.4% final |
| Cells | plan 50,000, ceiling 100,000 | 74,754 synthesized, 68,383 logic cells, 8,232 registers; 75,140 placed, 1,427 of them hold buffers |
| Static IR drop (estimate) | <= 3% per rail | 1.85% (12.9 mV) on VDD |
| Power on the workload (estimate) | recorded | 73.8 mW (SRAMs 35.0 mW, clock 6.0 mW, registers 13.0 mW, logic 19.8 mW) |
| DRC | no class beyond a stock block's | 0 in the run's 76 windows; 0 in six more draws on the same GDS, 200 of 378 windows drawn in all |
| LVS, routing | clean | LVS pass (metal traced to pins; the kit has no LVS deck), 0 router violations |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 15 of 15 items; 99.23% lines, 98.84% branches; 27/30 and 17/20 |
| Netlists | gate simulation and proofs pass | gatesim, equiv and rtl pass (scan_en = 0) |

Worst slack of each clock group in ps, from `make report-clock-groups` on the sign-off
parasitics of the release 1.1 run:

| Group | func setup SS | func hold FF | shift setup SS | shift hold FF |
|---|---|---|---|---|
| `clk` to `clk` | +10.6 | +5.1 | +9,010.6 | +5.1 |
| `hclk` to `hclk` | +1,847.3 | +14.6 | +9,347.3 | +14.6 |
| `clk` to `hclk`, max delay 1.0 ns | +822.5 | no hold check | +822.5 | no hold check |
| `hclk` to `clk`, max delay 1.0 ns | +796.5 | no hold check | +796.5 | no hold check |
| `clk` ports (inputs, outputs) | +61.8, +184.3 | +6.1, +39.7 | +6,461.8, +6,527.0 | +6.1, +46.8 |
| `hclk` ports (inputs, outputs) | +749.3, +772.4 | +15.2, +64.2 | +6,499.3, +6,522.4 | +15.2, +64.2 |

Against release 1.0, from `make report-hold-census` on each final database and the
two release runs (`runs/release_1.1.rst` has the full table):

| | Release 1.0 | Release 1.1 |
|---|---|---|
| Hold buffers (on scan links) | 6,632 (5,857) | 1,427 (509) |
| Scan links across leaf clock buffers | 4,910 of 8,220 | 372 of 8,220 |
| Placed cells, standard-cell area | 80,326, 10,569.3 um2 | 75,140, 10,191.2 um2 |
| Power on the workload (estimate) | 74.2 mW | 73.8 mW |
| Setup at SS, hold at FF | +7.5 ps, +3.6 ps | +10.6 ps, +5.1 ps |
| Clock buffers swapped by the ECO | 3 | 0 |

## Hand-off

`make views` writes the views from the final database into `build/views/` and reads
each one back in the tool that would consume it. `doc/integration.rst` tells the chip
integrator how to place, clock, supply and test the block.

| View | File | Make target | Committed |
|---|---|---|---|
| GDS | `build/views/giraffa_rpu.gds` | `views` | no |
| LEF abstract | `giraffa_rpu.lef` | `views`, copied by `views-commit` | `views/giraffa_rpu.lef` |
| Liberty models, slow, typical, fast | `giraffa_rpu_{slow,typical,fast}.lib` | `views`, copied by `views-commit` | `views/` |
| Scan-inserted netlist | `giraffa_rpu.v` | `views` | no |
| Parasitics, each corner | `giraffa_rpu_{slow,typical,fast}.spef` | `views` | no |
| Constraints, each mode and corner, references resolved | `giraffa_rpu_{func,shift}_{slow,typical,fast}.sdc` | `views` | no (sources in `constraints/`) |
| Scan chain order | `giraffa_rpu_scan_chains.txt` | `views` | no |
| Reference model | `model/rpu_model.py` | none | yes |

Sign-off holds the committed LEF and Liberty files equal to the ones just built
(`[[rebuilt]]` in `signoff/giraffa_rpu.toml`).

## Status

Closed:

* Specification, interface, review table, constraints, floorplan, DFT, flow,
  verification and integration notes in `doc/`.
* Bit-exact Python reference model (`model/`) with its own accuracy checks.
* Full RTL at full size with 14 multipliers and a six-cycle schedule, frozen at
  5793295 (`runs/rtl_freeze.rst`), and the self-checking testbench.
* The full flow to GDS with our own floorplan, pins, grid, scan swap and stitching,
  designed clock tree, scan chains stitched again by clock leaf after the tree,
  route margins and an ECO stage of threshold-voltage swaps.
* The outline stands in the locked limits (die at most 34,600 um2); the run's die is
  34,529 um2. The locked testbench of release 1.0 (`tb/`) is copied unchanged.
* The design's assertions are held off until the first compute reset in the bench, so
  a start from random values no longer fires them (`make check-random-start`, in CI),
  and a protocol error after reset still fires (`make check-random-start-bad`). The
  RTL is unchanged, so the netlist is the frozen one.
* The project's own checks, each seen to fail on its bad input and each run in
  `make signoff`: floorplan, scan and SLVT targets, clock report, four-state reset
  simulation, scan-shift simulation of the final netlist, the views' read-back, and
  the slack of each clock group. In a release run each of the first four also fails
  on its planted bad input (`[[fault]]` rows). `make report-hold-census` (fails above
  2,000 hold buffers, and on its bad inputs in `make report-hold-census-bad`) and `make
  report-hold-drift` are reports run by hand on a finished build.
* Release 1.1 targets: hold buffers 1,427 (at most 2,000), placed cells 75,140 (at
  least 4,000 fewer than 80,326), power 73.8 mW (below 74.2 mW), setup +10.6 ps at SS
  (no worse than +7.5 ps), and no clock buffer swapped by the ECO. The hold repair
  margin of 15 ps is derived from the drift between the repair's estimate and the
  extraction (`doc/flow.rst`, Hold repair margins).
* `make release` from a clean clone with an empty build folder, for release 1.0 on
  5f7684b (`runs/release_1.0.rst`) and for release 1.1 on ae57225
  (`runs/release_1.1.rst`).

Open:

* Margins are still thin: setup 10.6 ps at SS and hold 5.1 ps at FF. The worst hold
  path is a scan link where the chain steps from a leaf of the ungated register tree
  to a leaf of the array's gated tree that is 48 ps later at FF. The restitching
  orders leaf groups by place, not by clock arrival (`runs/release_1.1.rst`).
* DRC windows never drawn: 178 of 378 on the release 1.1 GDS after the run's draw
  and six seeded ones, all with 0 violations (`runs/release_1.1.rst`); the draws
  favour the centre of the strip. LVS traces metal only, since the kit has no LVS
  deck.
* The three store modules repeat their read-register logic (about 30 lines each). It
  was left at the RTL freeze. `scripts/random_start/run.sh` repeats the set-up lines
  of `scripts/reset_sim/run.sh`.
* Six mutants survive in the default draw; each is examined in `doc/verification.rst`
  as changing nothing a port can show.
* The Liberty models carry no derate and describe the functional mode only; the parent
  applies its own derates (`doc/integration.rst`).
* The hand-off SDCs resolve each port budget from the corner's mean clock arrival,
  while sign-off counts from the reference register's own arrival, so their port
  slack differs from sign-off's by up to about 25 ps; sign-off's figures are the
  binding ones (`doc/integration.rst`, View SDCs).

## Rebuilding release 1.1

    git clone <this repository> giraffa && cd giraffa && git checkout ae57225
    make release NUM_CORES=14

It rebuilds every stage from synthesis (55 min on 14 cores, 29.9 GB of memory at the
peak of detailed routing), writes and checks the views, runs `signoff run
signoff/giraffa_rpu.toml --release` with the project's faults and then the project's
own checks: 1 h 27 min in all in the release 1.1 run.

## Rebuilding release 1.0

    git clone <this repository> giraffa && cd giraffa && git checkout 5f7684b
    make release NUM_CORES=10

Release 1.0 rebuilds every stage from synthesis (1 h 45 min on 10 cores, 28.4 GB of memory at
the peak of detailed routing), writes and checks the views, runs `signoff run
signoff/giraffa_rpu.toml --release` with the project's faults and then the project's
own checks: 2 h 48 min in all in the release run. The `lock` check compares only where
the locked files lie beside the project's folder; elsewhere it reports nothing to
compare.

## Use

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and Python 3.11.

* `make ci` is the test command. It runs the sign-off checks `lock`, `design`, `bench`,
  `mutants` and `coverage`, the reset simulation, the random-start simulation and their
  bad cases, the flow through global placement with the project's floorplan and flow
  checks, `signoff run --early` on the placed database, and the checks' bad cases. CI
  calls it through `.ci/run`.
* `make signoff` builds every stage that its inputs require, writes the views, runs
  `signoff run signoff/giraffa_rpu.toml` in full, then the project's own checks, and
  fails if any of them fails. `SIGNOFF_ARGS=--record` rewrites `runs/signoff.csv`.
  `make release` is the same run under `--release`.
* `make synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `final`,
  `views`, `picture` and `picture-routed` run the flow stage by stage under `build/`.
  Synthesis is redone when the RTL changes, and every later stage when the synthesized
  netlist or its own inputs change (`doc/flow.rst`).
* `python3 model/test_rpu_model.py` checks the reference model, and
  `python3 model/gen_cases.py` writes the testbench vectors into `tests/cases/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and the behavioural SRAM models |
| `model/` | reference model, its checks and the vector generator |
| `tests/cases/` | generated vectors and the project's bad inputs |
| `tests/faults/` | faults that a release run plants in the project's own checks |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration, our Tcl hooks and the views' scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and locked limits (no open item, so no pending list) |
| `views/` | committed LEF abstract and Liberty models |
| `doc/` | specification, interface, review, constraints, floorplan, DFT, flow, verification, integration |
| `runs/` | run table and records |
