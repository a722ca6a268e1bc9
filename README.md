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

The routed block of release 1.3, 411.21 x 83.97 um: the six SRAM macros along the
north edge, the datapath between the pose banks, signal wires on M2 (blue) to M7, the
grid's M6 straps in orange (`make picture-routed`).

## Release 1.3

Release 1.3 mends three faults of the AHB-Lite register module and is laid out again
from its RTL, which now carries SNAPCLR (release 1.2's function, until then an ECO
patch) with the mends. It has one level, `giraffa_rpu`, on the outline and pins of
release 1.2. Power and the static IR drop are judged at SS (0.63 V, 100 C), as every
other target.

The block is signed off. The record run (`make views`, `make views-commit`, then
`make signoff SIGNOFF_ARGS=--record`, on the flow and RTL of 3601b0b in the working
build) gave SIGNOFF PASS with 29 checks passed, and every project check passed.
`make release` in a clean clone of 01b238b with an empty build folder then gave
SIGNOFF PASS under `--release` with 30 checks passed and the same figures. The
layouts of this release, the misses of the earlier ones and their fixes are in
`runs/release_1.3.rst`.

What changed for software (*Giraffa-RPU interface*, STATUS, Resets and Clock-domain
crossings):

* Busy and the pending bits read 0 in every STATUS read that shows compute_reset.
  Release 1.2 read 0x00000087 for one `hclk` cycle after a START cut by `rst_n`.
* A START cut by `hresetn` runs if its request was raised at an `hclk` edge before
  the one at which `hresetn` is sampled low, in every phase of `clk` against `hclk`.
  Release 1.2 lost it in about half the phases, because the fabric reset cleared the
  held start command while the compute side sampled it.
* The status word is held through a compute reset, so a request that the reset cuts
  short never carries a changing word.
* The register map and ID (0x52505532, "RPU2") are those of release 1.2, so software
  cannot tell the two releases apart by ID.

| Target | Limit | Measured (record run of release 1.3, flow of 3601b0b) |
|---|---|---|
| Compute clock `clk`, func, SS 0.63 V 100 C, extracted | 1.0 GHz, setup slack >= 0 | +10.1 ps (TT +185.7, FF +262.7); release 1.2 +10.4 |
| Fabric clock `hclk`, func | 400 MHz | setup +1,928.4 ps at SS, hold +15.0 ps at FF |
| Crossings (max delay 1.0 ns) | >= 0 | clk to hclk +763.0 ps, hclk to clk +486.9 ps at SS |
| Hold, func and shift | >= 0 at SS, TT, FF | +5.4 ps at FF on an SRAM write-data pin (estimate, typical-only SRAM view), +11.1 ps on the registers; +20.5 at TT, +36.1 at SS |
| Shift mode, both clocks | 10 ns | setup +486.9 ps at SS (the crossing bound), hold as above |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst slew 319.4 ps at SS (limit 320), capacitance 18.2 of 23.0 fF |
| Throughput (`record_cycles` vs `schedule_cycles`) | slot loss < 4% | 6 vs 6, 0% |
| Schedule length | 4 to 6 cycles | 6 (14 multipliers) |
| Latency, observation read to last beat | <= 64 cycles | 61 |
| Clock tree | port registers within the larger of 5% of the period and 30 ps of the mean, pin slew <= 60 ps at TT | port registers within 17.9 ps of the mean, pin slew 54.7 ps; `clk` latency 308.0 ps and skew 47.6 ps at SS |
| SLVT share | <= 32% of cells | 5.4% of 76,454 cells without fill |
| Outline | 5:1, 46% start utilization, die <= 34,600 um2 | 411.21 x 83.97 um die (34,529 um2), core 409.05 x 81.81 um (303 rows, held), 46.18% at floorplan |
| Cells | plan 50,000, ceiling 100,000 | 75,632 synthesized, 8,238 registers; 76,454 placed |
| Static IR drop at SS (estimate) | <= 3% per rail | 2.28% (14.3 mV) on VDD, 1.12% (7.1 mV) on VSS |
| Power on the workload at SS (estimate) | recorded | 67.91 mW (SRAMs 35.08, internal 35.01, switching 13.08, leakage 1.83) |
| DRC | no class beyond a stock block's | 0 in the run's 76 windows |
| LVS, routing | clean | LVS pass (metal traced to pins; the kit has no LVS deck), 0 router violations |
| Bench, coverage, mutants | pass, 90%, 26/30 and 14/20 | 12 runs pass; 99.25% lines, 98.86% branches; 27/30 and 17/20 |
| Netlists | gate simulation and proofs pass | gatesim, equiv and rtl pass (scan_en = 0) |

## Release 1.2

Release 1.2 is commit 6865c28: SNAPCLR added as a functional ECO (level
`giraffa_rpu_eco1`) on the final database of release 1.1. `make release` in a clean
clone gave SIGNOFF PASS at both levels (`runs/release_1.2.rst`). Its RTL and bench
patches, ECO scripts and make rules stay in `eco/`, and its configuration in
`signoff/giraffa_rpu_eco1.toml` and `signoff/giraffa_rpu_eco1_frozen.toml`. They run
at 6865c28, whose Makefile includes `eco/eco.mk`, and are outside the build and CI of
later commits. Its views stay in `views/release_1.2/`.

## Release 1.1

Release 1.1 is commit ae57225: the frozen RTL of release 1.0 with the scan chains
stitched again by clock leaf after the clock tree, which took the hold buffers from
6,632 to 1,427. `make release` in a clean clone with an empty build folder gave
SIGNOFF PASS under `--release` (`runs/release_1.1.rst`); its views stay in
`views/release_1.1/`.

## Hand-off

`make views` writes the views of release 1.3 from the final database into
`build/views/` and reads each one back in the tool that would consume it.
`doc/integration.rst` tells the chip integrator how to place, clock, supply and test
the block.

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
(`[[rebuilt]]` in `signoff/giraffa_rpu.toml`). The LEF of release 1.3 is byte-equal to release 1.2's
(outline and pins unchanged). The Liberty models have the same pins and arcs, with
values of the new layout.

## Status

Closed:

* Specification, interface, review tables (plan R1 to R18, release 1.2 change E1 to
  E10), constraints, floorplan, DFT, flow, verification and integration notes in `doc/`.
* Bit-exact Python reference model (`model/`) with its own accuracy checks.
* Full RTL at full size with 14 multipliers and a six-cycle schedule, frozen at
  5793295 (`runs/rtl_freeze.rst`); SNAPCLR and the three register mends of release
  1.3 since, each with its reason in its commit. The self-checking testbench is the
  locked `tb/` with `bench/giraffa_rpu_tb.patch`.
* The full flow to GDS with our own floorplan on the frozen outline, pins, grid, scan
  swap and stitching, designed clock tree, chains stitched again by clock leaf, route
  margins and an ECO stage of threshold-voltage swaps.
* Release 1.3: the register mends, each with a bench test that fails on the release
  1.2 module (`make check-regs-bad`), the bound crossing assertions, the new layout
  and its sign-off at SS, static drop included (SIGNOFF PASS, 01b238b).
* The project's own checks, each seen to fail on its bad input and each run in
  `make signoff`: floorplan, scan and SLVT targets, clock report, four-state reset
  simulation, scan-shift simulation of the final netlist, the saturation harness, the
  clear-bit assertion, the release 1.2 register module, the views' read-back and the
  slack of each clock group. `[[fault]]` rows plant five of them in a release run.
* `make release` from a clean clone for release 1.0 (5f7684b), 1.1 (ae57225), 1.2
  (6865c28) and 1.3 (01b238b: SIGNOFF PASS under `--release`, 30 passed, with the
  planted faults and the committed views rebuilt byte-equal; `lock` was not
  applicable there, since the clone had no lock folder beside it, and passed in the
  record run).

Open:

* Margins are thin: setup 10.1 ps at SS; hold 5.4 ps at FF on an SRAM write-data
  pin (an estimate on the typical-only SRAM view); slew 0.6 ps under its limit at
  SS on one register input (`u_operands.operand[0].a_q[23]`).
* DRC windows never drawn: the run's draw covers 76 of 378 windows on the release 1.3
  GDS. LVS traces metal only, since the kit has no LVS deck.
* Repeated code: the three store modules repeat their read-register logic; the
  saturation harness repeats the clock and AHB set-up of the benches;
  `scripts/random_start/run.sh` repeats the set-up of `scripts/reset_sim/run.sh`; the
  release 1.2 ECO's dead-logic sweep (`eco/edit.tcl`, outside the build) has the shape
  of the restitch sweep in `flow/scan_restitch.tcl`.
* Six mutants survive in the default draw, each examined in `doc/verification.rst`.
  The exact restart of a counter at the copy edge is checked by the harness, not at
  the ports.
* The status-word assertion trusts the module's own handshake signals and compares
  with the latest word offered; the `word_cut` sweep cannot see the request's phase
  at the ports, and the `start_cut` phases step by 0.1 ns (`doc/verification.rst`,
  Register crossings).
* The Liberty models carry no derate and describe the functional mode only; the
  hand-off SDCs resolve port budgets from the corner's mean clock arrival, so their
  port slack differs from sign-off's by up to about 25 ps (`doc/integration.rst`).

## Rebuilding release 1.3

    git clone <this repository> giraffa && cd giraffa
    make release NUM_CORES=10

It rebuilds every stage from synthesis, writes and checks the views, runs `signoff
run signoff/giraffa_rpu.toml --release` and the project's own checks; `make signoff`
does the same without the release bars and planted faults. Global route and later
stages run at 14 threads whatever `NUM_CORES` says (`doc/flow.rst`, Thread counts).
The release run of 01b238b took 113 minutes from an empty build folder: synthesis
to placement 10.2, the clock tree 8.3, global route 12.2, detailed route 33.1 at a
29.8 GB peak, the ECO to GDS 5.7, and the views, sign-off and project checks 43
(a CI dry run on 4 cores shared the machine for its first 19 minutes).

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
  `mutants` and `coverage`, the saturation harness, the reset simulation, the
  random-start simulation with the bound crossing assertions, the flow through global
  placement with the project's floorplan and flow checks, `signoff run --early` on the
  placed database, and the bad cases of the project's checks, the clear-bit assertion
  and the release 1.2 register module among them. CI calls it through `.ci/run`.
* `make signoff` builds every stage that its inputs require, writes the views, runs
  `signoff run` in full, then the project's own checks, and fails if any of them
  fails. `SIGNOFF_ARGS=--record` rewrites `runs/signoff.csv`. `make release` is the
  same run under `--release`.
* `make synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `final`,
  `views`, `picture` and `picture-routed` run the flow stage by stage under `build/`.
  Synthesis is redone when the RTL changes, and every later stage when the synthesized
  netlist or its own inputs change (`doc/flow.rst`). `make bench-sources` writes the
  patched bench into `build/bench/`.
* `python3 model/test_rpu_model.py` checks the reference model, and
  `python3 model/gen_cases.py` writes the testbench vectors into `tests/cases/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | locked testbench of release 1.1 and the behavioural SRAM models |
| `bench/` | the bench changes of releases 1.2 and 1.3, as a patch on `tb/` |
| `eco/` | release 1.2's ECO: RTL and bench patches, scripts and make rules (run at 6865c28) |
| `model/` | reference model, its checks and the vector generator |
| `tests/cases/` | generated vectors and the project's bad inputs and harnesses |
| `tests/faults/` | faults that a release run plants in the project's own checks |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration, our Tcl hooks and the views' scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations and locked limits (no pending list, since nothing is open) |
| `views/` | committed LEF abstract and Liberty models of release 1.3, earlier releases' in `views/release_1.1/` and `views/release_1.2/` |
| `doc/` | specification, interface, review, constraints, floorplan, DFT, flow, verification, integration |
| `runs/` | run table and records |
