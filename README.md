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

The routed block of release 1.0, 411.21 x 83.97 um: the six SRAM macros along the
north edge, the datapath between the pose banks, signal wires on M2 (blue) to M7, the
grid's M6 straps in orange (`make picture-routed`).

## Release 1.0

Release 1.0 is commit 5f7684b. `make release` on it, in a clean clone whose build folder
started empty, built every stage and gave **SIGNOFF PASS giraffa_rpu: 31 passed; not
applicable: frozen, antenna, levels** under `--release`, and every project check passed
(`runs/release_1.0.rst`, 2 h 48 min on 10 cores). The figures below come from that run
unless a row names another; figures that rest on the SRAMs' abstract, typical-only
models are estimates and are marked so.

| Target | Limit | Measured (release run) |
|---|---|---|
| Compute clock `clk`, func, SS 0.63 V 100 C, extracted | 1.0 GHz, setup slack >= 0 | +7.5 ps (TT +147.4, FF +194.9) |
| Fabric clock `hclk`, func | 400 MHz | setup +1,879.6 ps at SS, hold +14.3 ps at FF (table below) |
| Crossings (max delay 1.0 ns) | >= 0 | clk to hclk +811.5 ps, hclk to clk +784.8 ps at SS |
| Hold, func and shift | >= 0 at SS, TT, FF | +3.6 ps at FF (`scan_in[6]`), +10.2 at TT, +10.5 at SS |
| Shift mode, both clocks | 10 ns | setup +784.8 ps at SS, hold as above |
| Throughput (`record_cycles` vs `schedule_cycles`) | slot loss < 4% | 6 vs 6, 0% |
| Schedule length | 4 to 6 cycles | 6 (14 multipliers) |
| Latency, observation read to last beat | <= 64 cycles | 61 |
| Clock tree | port registers within the larger of 5% of the period and 30 ps of the mean, pin slew <= 60 ps at TT | port skew 18.0 ps, pin slew 56.5 ps; `clk` latency 303.7 ps and skew 43.0 ps at SS |
| SLVT share | <= 32% of cells | 5.0% of 80,326 cells without fill |
| Outline | 5:1, 46% start utilization, die <= 34,600 um2 | 411.21 x 83.97 um die (34,529 um2), core 409.05 x 81.81 um, 45.92% at floorplan, 49.5% final |
| Cells | plan 50,000, ceiling 100,000 | 74,754 synthesized, 68,383 logic cells, 8,232 registers |
| Static IR drop (estimate) | <= 3% per rail | 1.85% (12.9 mV) on VDD |
| Power on the workload (estimate) | recorded | 74.2 mW (SRAMs 35.0 mW, clock 6.0 mW) |
| DRC | no class beyond a stock block's | 0 in the run's 76 windows; 0 in ten more draws on the same GDS (`runs/backend/05_clean_checkout.rst`), 217 of 378 windows drawn in all |
| LVS, routing | clean | LVS pass (metal traced to pins; the kit has no LVS deck), 0 router violations |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 15 of 15 items; 99.23% lines, 98.84% branches; 27/30 and 17/20 |
| Netlists | gate simulation and proofs pass | gatesim, equiv and rtl pass (scan_en = 0) |

Worst slack of each clock group in ps, from `make report-clock-groups` on the sign-off
parasitics of the release run (`runs/release_1.0.rst`; the same table in
`runs/backend/05_clean_checkout.rst`):

| Group | func setup SS | func hold FF | shift setup SS | shift hold FF |
|---|---|---|---|---|
| `clk` to `clk` | +7.5 | +6.7 | +9,007.5 | +6.7 |
| `hclk` to `hclk` | +1,879.6 | +14.3 | +9,379.6 | +14.3 |
| `clk` to `hclk`, max delay 1.0 ns | +811.5 | no hold check | +811.5 | no hold check |
| `hclk` to `clk`, max delay 1.0 ns | +784.8 | no hold check | +784.8 | no hold check |
| `clk` ports (inputs, outputs) | +53.7, +188.1 | +3.6, +39.1 | +6,453.7, +6,521.9 | +3.6, +46.2 |
| `hclk` ports (inputs, outputs) | +745.5, +778.3 | +14.5, +64.3 | +6,495.5, +6,528.3 | +14.5, +64.3 |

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
  designed clock tree, route margins and an ECO stage of threshold-voltage swaps.
* The outline stands in the locked limits (die at most 34,600 um2); the run's die is
  34,529 um2.
* The design's assertions are held off until the first compute reset in the bench, so
  a start from random values no longer fires them (`make check-random-start`, in CI),
  and a protocol error after reset still fires (`make check-random-start-bad`). The
  RTL is unchanged, so the netlist is the frozen one.
* The project's own checks, each seen to fail on its bad input and each run in
  `make signoff`: floorplan, scan and SLVT targets, clock report, four-state reset
  simulation, scan-shift simulation of the final netlist, the views' read-back, and
  the slack of each clock group. In a release run each of the first four also fails
  on its planted bad input (`[[fault]]` rows).
* `make release` from a clean clone of 5f7684b with an empty build folder, and `make
  signoff SIGNOFF_ARGS=--record` on the build it made (`runs/release_1.0.rst`,
  `runs/backend/05_clean_checkout.rst`); `runs/signoff.csv` came out unchanged.

Open:

* Margins are thin: setup 7.5 ps at SS and hold 3.6 ps at FF on `scan_in[6]`, the
  latter after an ECO swap of one leaf clock buffer.
* DRC windows never drawn: 161 of 378 after eleven draws on the release GDS, most of
  them at the two ends of the strip, since the draws favour its centre. LVS traces
  metal only, since the kit has no LVS deck.
* The three store modules repeat their read-register logic (about 30 lines each). It
  was left at the RTL freeze. The scan-link trace is written twice, in
  `flow/views_scan.tcl` and `scripts/scan_sim/netlist.tcl`; a shared file would serve
  both (the file they already share is an input of global placement, so moving it
  there would rebuild the layout). `scripts/random_start/run.sh` repeats the set-up
  lines of `scripts/reset_sim/run.sh`.
* Six mutants survive in the default draw; each is examined in `doc/verification.rst`
  as changing nothing a port can show.
* The Liberty models carry no derate and describe the functional mode only; the parent
  applies its own derates (`doc/integration.rst`).
* The hand-off SDCs resolve each port budget from the corner's mean clock arrival,
  while sign-off counts from the reference register's own arrival, so their port
  slack differs from sign-off's by up to about 25 ps; sign-off's figures are the
  binding ones (`doc/integration.rst`, View SDCs).

## Rebuilding release 1.0

    git clone <this repository> giraffa && cd giraffa && git checkout 5f7684b
    make release NUM_CORES=10

It rebuilds every stage from synthesis (1 h 45 min on 10 cores, 28.4 GB of memory at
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
