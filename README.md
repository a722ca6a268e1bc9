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

The routed block of release 1.2, 411.21 x 83.97 um: the six SRAM macros along the
north edge, the datapath between the pose banks, signal wires on M2 (blue) to M7, the
grid's M6 straps in orange (`make picture-eco1`).

## Release 1.2

Release 1.2 adds SNAPCLR to the counters: RECORDS, CONFLICTS, SATURATED and DEPTH
saturate at 2^32 - 1, about 26 s into sustained work, and before this release only a
compute reset cleared them. The change is a functional ECO on the final database of
release 1.1. `rtl/`, `tb/` and the flow stay as release 1.1 has them; the RTL and bench
changes are patches in `eco/`, and `eco/eco.mk` copies the changed cones of the patched
netlist into release 1.1's layout with every other cell held (*Implementation flow*,
Functional ECO of release 1.2). The two levels are signed off side by side:
`giraffa_rpu` (release 1.1 as make rebuilds it) and `giraffa_rpu_eco1` (release 1.2).

Release 1.2 is commit 6865c28. `make release NUM_CORES=14` in a clean clone with an
empty build folder gave SIGNOFF PASS under `--release` at both levels, in 168 minutes:
`giraffa_rpu` 31 passed and `giraffa_rpu_eco1` 32 passed, the planted faults (4 and
5), `rebuilt` (the committed LEF and Liberty files of both levels byte-equal to the
ones just built), `record` and the ECO level's `[frozen]` table and goals included,
and every project check of both levels passed (`runs/release_1.2.rst`). The 18
figures of each level that `runs/signoff.csv` holds from the record run of 0cca427,
whose figures are the table below, came out equal to their recorded rounding. Two earlier release runs failed: the run of 13a9990 on a make settings
clash (`rebuilt`, fixed in a7a658c), the run of 981e263 on a time-out of one project
check's bench build (fixed in 6865c28).

What changed for software (*Giraffa-RPU interface*, AHB-Lite registers and Counters and
snapshot):

* SNAPCLR at 0x020, write-only, reads 0: a write of any value and size requests a
  snapshot as SNAPSHOT does, and at the copy edge each counter restarts at that edge's
  increment. Successive SNAPCLR copies add up to every record since the compute reset,
  as long as each copy is read before the next write and no counter saturates.
* SNAPSHOT bit 0 reads 0 from the data phase after a SNAPSHOT or SNAPCLR write and 1
  once that copy is taken; at most one request is in flight and one queued, and the
  specification lists where counts can be lost (a write during a SNAPCLR, a reset,
  saturation).
* ID reads 0x52505532 ("RPU2"); addresses 0x024 to 0xFFF read 0.
* Timing at the ports, the LEF abstract and the pin order are those of release 1.1.

| Target | Limit | Measured (record run of 0cca427, level `giraffa_rpu_eco1`; the release run of 6865c28 gave the same slack, power and `[frozen]` figures) |
|---|---|---|
| Compute clock `clk`, func, SS 0.63 V 100 C, extracted | 1.0 GHz, setup slack >= 0 | +10.4 ps (TT +157.0, FF +205.2); release 1.1 +10.6 |
| Fabric clock `hclk`, func | 400 MHz | setup +1,822.6 ps at SS, hold +13.8 ps at FF |
| Crossings (max delay 1.0 ns) | >= 0 | clk to hclk +818.8 ps, hclk to clk +647.2 ps at SS (the new clear bit into the counters) |
| Hold, func and shift | >= 0 at SS, TT, FF | +5.6 ps at FF (`s_axis_tdata[42]`), +13.3 at TT, +25.0 at SS; release 1.1 +5.1 at FF |
| Shift mode, both clocks | 10 ns | setup +647.2 ps at SS (the crossing bound), hold as above |
| Changed paths (`make report-eco-paths`) | >= 0 | setup +87.5 ps at SS, hold +11.6 ps at FF |
| Throughput (`record_cycles` vs `schedule_cycles`) | slot loss < 4% | 6 vs 6, 0% |
| Schedule length | 4 to 6 cycles | 6 (14 multipliers) |
| Latency, observation read to last beat | <= 64 cycles | 61 |
| Clock tree | port registers within the larger of 5% of the period and 30 ps of the mean, pin slew <= 60 ps at TT | port skew 19.7 ps, pin slew 55.8 ps; `clk` latency 304.0 ps and skew 41.9 ps at SS |
| SLVT share | <= 32% of cells | 5.6% of 75,247 cells without fill |
| Outline | 5:1, 46% start utilization, die <= 34,600 um2 | 411.21 x 83.97 um die (34,529 um2), core 409.05 x 81.81 um, 45.92% at floorplan, 48.4% final |
| Cells | plan 50,000, ceiling 100,000 | 74,965 synthesized, 8,238 registers; 75,247 placed |
| ECO against release 1.1 (`[frozen]`) | ports, pins, pin order, outline, placement, clock tree kept; goals 600, 450, 0, 2,000 | 520 cells added, 413 removed, 0 moved, 0 resized, 1,726 nets rerouted |
| Static IR drop (estimate) | <= 3% per rail | 1.85% (12.9 mV) on VDD |
| Power on the workload (estimate) | recorded | 73.84 mW (SRAMs 35.04, clock 6.03, registers 12.99, logic 19.78); release 1.1 73.83 |
| DRC | no class beyond a stock block's | 0 in the run's 76 windows |
| LVS, routing | clean | LVS pass (metal traced to pins; the kit has no LVS deck), 0 router violations |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 runs pass; 99.25% lines, 98.85% branches; 27/30 and 17/20 |
| Netlists | gate simulation and proofs pass | gatesim, equiv (against the patched RTL's netlist) and rtl pass (scan_en = 0) |

## Release 1.1

Release 1.1 is commit ae57225: the frozen RTL of release 1.0 with the scan chains
stitched again by clock leaf after the clock tree, which took the hold buffers from
6,632 to 1,427. `make release` in a clean clone with an empty build folder gave
SIGNOFF PASS under `--release` (`runs/release_1.1.rst`); its views stay in
`views/release_1.1/`.

## Hand-off

`make views-eco1` writes the views of release 1.2 from the ECO level's final database
into `build/views_eco1/` (`make views` does the same for release 1.1 into
`build/views/`) and reads each one back in the tool that would consume it. `doc/integration.rst` tells the chip
integrator how to place, clock, supply and test the block.

| View | File | Make target | Committed |
|---|---|---|---|
| GDS | `build/views_eco1/giraffa_rpu.gds` | `views-eco1` | no |
| LEF abstract | `giraffa_rpu.lef` | `views-eco1`, copied by `views-commit-eco1` | `views/giraffa_rpu.lef` |
| Liberty models, slow, typical, fast | `giraffa_rpu_{slow,typical,fast}.lib` | `views-eco1`, copied by `views-commit-eco1` | `views/` |
| Scan-inserted netlist | `giraffa_rpu.v` | `views-eco1` | no |
| Parasitics, each corner | `giraffa_rpu_{slow,typical,fast}.spef` | `views-eco1` | no |
| Constraints, each mode and corner, references resolved | `giraffa_rpu_{func,shift}_{slow,typical,fast}.sdc` | `views-eco1` | no (sources in `constraints/`) |
| Scan chain order | `giraffa_rpu_scan_chains.txt` | `views-eco1` | no |
| Reference model | `model/rpu_model.py` | none | yes |

Sign-off holds the committed LEF and Liberty files equal to the ones just built
(`[[rebuilt]]` in `signoff/giraffa_rpu_eco1.toml`, and in `signoff/giraffa_rpu.toml` for
release 1.1's in `views/release_1.1/`). The LEF of release 1.2 is byte-equal to release
1.1's. The Liberty models have the same pins and arcs, with values moved by the ECO's
new logic on the AHB-Lite paths and by the small change of clock latency.

## Status

Closed:

* Specification, interface, review tables (plan R1 to R18, release 1.2 change E1 to
  E10), constraints, floorplan, DFT, flow, verification and integration notes in `doc/`.
* Bit-exact Python reference model (`model/`) with its own accuracy checks.
* Full RTL at full size with 14 multipliers and a six-cycle schedule, frozen at
  5793295 (`runs/rtl_freeze.rst`), and the self-checking testbench; `tb/` equals the
  locked copy.
* The full flow to GDS with our own floorplan, pins, grid, scan swap and stitching,
  designed clock tree, chains stitched again by clock leaf, route margins and an ECO
  stage of threshold-voltage swaps (release 1.1).
* Release 1.2 as a functional ECO: the RTL and bench patches in `eco/`, the review of
  the changed interface before the RTL patch, the ECO stage on release 1.1's database
  with no start cell moved, the ECO level's own sign-off configuration with its
  `[frozen]` table and goals, the saturation harness and the clear-bit assertion, each
  seen to fail on its bad input (`make check-saturation-bad`,
  `make check-clear-assert-bad`).
* The project's own checks on both levels, each seen to fail on its bad input and each
  run in `make signoff`: floorplan, scan and SLVT targets, clock report, four-state
  reset simulation, scan-shift simulation of the final netlist, the views' read-back,
  the slack of each clock group, and on the ECO level the changed paths. In a release
  run each also fails on its planted bad input (`[[fault]]` rows, five on the ECO
  level).
* `make release` from a clean clone for release 1.0 (5f7684b), 1.1 (ae57225) and 1.2
  (6865c28).

Open:

* Margins are thin: setup 10.4 ps at SS and hold 5.6 ps at FF on release 1.2 (10.6
  and 5.1 on release 1.1). The worst hold path is the scan link of release 1.1 from an
  ungated leaf to the array's gated leaf; the restitching orders leaf groups by place,
  not by clock arrival.
* The ECO reroutes the nets of every cell beside a new cell (708 nets) to avoid a
  detailed-routing stop (`DRT-1231`), so 1,726 nets are rerouted for 520 new cells.
  A metal-only form of the change would need spare cells, which the layout lacks
  (`runs/release_1.2.rst`).
* DRC windows never drawn: the run's draw covers 76 of 378 windows on each GDS; six
  more draws were made on release 1.1's GDS only. LVS traces metal only, since the kit
  has no LVS deck.
* Repeated code: the three store modules repeat their read-register logic; the ECO's
  dead-logic sweep (`eco/edit.tcl`) has the shape of the restitch sweep in
  `flow/scan_restitch.tcl`, which stays frozen with the flow; the saturation harness
  repeats the clock and AHB set-up of the benches; `scripts/random_start/run.sh`
  repeats the set-up of `scripts/reset_sim/run.sh`.
* Six mutants survive in the default draw at both levels, the same six; each is
  examined in `doc/verification.rst`. The exact restart of a counter at the copy edge
  is checked by the harness, not at the ports.
* The Liberty models carry no derate and describe the functional mode only; the
  hand-off SDCs resolve port budgets from the corner's mean clock arrival, so their
  port slack differs from sign-off's by up to about 25 ps (`doc/integration.rst`).

## Rebuilding release 1.2

    git clone <this repository> giraffa && cd giraffa && git checkout 6865c28
    make release NUM_CORES=14

Global route, detailed route and the ECO's stages run at a pinned thread count (14
for the base flow, 12 for the ECO level) whatever `NUM_CORES` says, since `rebuilt`
holds the committed views byte-equal to the rebuilt ones (`doc/flow.rst`, Thread
counts). It rebuilds release 1.1's stages from synthesis, then the ECO level (patched sources,
synthesis, cones, edit, route, finish), writes and checks the views of both levels,
and runs `signoff run --release` on `signoff/giraffa_rpu.toml` and
`signoff/giraffa_rpu_eco1.toml`, each followed by the project's own checks.
The release run of 6865c28 took 168 minutes on 14 cores from an empty build folder
(base stages 65 minutes, detailed route 29 minutes of them at 28.9 GB; base views 12;
ECO stages 26; the ECO level's views, both sign-off runs and the project checks 65).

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
  `mutants` and `coverage` on both levels, the saturation harness and its bad case, the
  reset simulation of both levels, the random-start simulation and their bad cases, the
  flow through global placement with the project's floorplan and flow checks, `signoff
  run --early` on the placed database, and the checks' bad cases. CI calls it through
  `.ci/run`. The clear-bit assertion's bad case needs a full bench build and runs in
  `make signoff` only.
* `make signoff` builds every stage of both levels that its inputs require, writes the
  views, runs `signoff run` in full on each level, then the project's own checks, and
  fails if any of them fails. `SIGNOFF_ARGS=--record` rewrites `runs/signoff.csv`.
  `make release` is the same run under `--release`.
* `make eco-sources`, `eco-synth`, `eco-cones` and `eco1` build the ECO level stage by
  stage; `views-eco1`, `picture-eco1` and `report-eco-paths` give its views, picture
  and changed paths, and `eco-frozen` writes its `[frozen]` table from the ECO's change
  list.
* `make synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `final`,
  `views`, `picture` and `picture-routed` run the flow stage by stage under `build/`.
  Synthesis is redone when the RTL changes, and every later stage when the synthesized
  netlist or its own inputs change (`doc/flow.rst`).
* `python3 model/test_rpu_model.py` checks the reference model, and
  `python3 model/gen_cases.py` writes the testbench vectors into `tests/cases/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.1, frozen) |
| `eco/` | release 1.2: RTL and bench patches, the ECO scripts and make rules |
| `tb/` | testbench and the behavioural SRAM models |
| `model/` | reference model, its checks and the vector generator |
| `tests/cases/` | generated vectors and the project's bad inputs |
| `tests/faults/` | faults that a release run plants in the project's own checks |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration, our Tcl hooks and the views' scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of both levels and locked limits (no open item, so no pending list) |
| `views/` | committed LEF abstract and Liberty models of release 1.2, release 1.1's in `views/release_1.1/` |
| `doc/` | specification, interface, review, constraints, floorplan, DFT, flow, verification, integration |
| `runs/` | run table and records |
