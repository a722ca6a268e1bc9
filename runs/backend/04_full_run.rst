Full pass of the committed RTL: tree, route, ECO, GDS and make signoff
=======================================================================

The frozen RTL (``runs/rtl_freeze.rst``) went through the whole flow from
synthesis on commit 50fb013: ``make route VARIANT=base NUM_CORES=12``, then
``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``, which runs the ECO, the
final stage, the GDS, the hand-off views, ``signoff run`` in full and the
project's own checks. Two sign-off runs are recorded: the first on commit
fea34d0's ECO, the second on commit 0658893's.

Stages
------

===========================  ==========================================================
Stage                        Outcome
===========================  ==========================================================
Synthesis                    74,754 cells (signoff ``synth_cells``)
Placement                    72,292 cells, 5.2% SLVT, 45.92% utilization at floorplan
Clock tree and repair        12.8 min; 5,999 hold buffers; after repair setup +15.8 ps
                             at SS, hold +15.5 ps at SS and +11.5 ps at FF
Global route and repair      15.5 min; no overflow, 22.10% of resources; 154 setup
                             buffers, 303 resizes (226 Vt), 633 hold buffers; setup
                             +21.7 ps at SS, hold +27.9 ps at SS and +14.3 ps at FF
Detailed route               49.0 min on 12 threads, peak 29.8 GB; 0 violations
Extracted, before the ECO    setup +7.5 ps at SS; hold -2.2 ps at SS, -3.6 ps at FF,
                             one endpoint each; no slew or capacitance miss
===========================  ==========================================================

The macros' clock feeds got 0 to 4 repeaters each, and the macros' late
arrivals lie between 324 and 345 ps at SS. The tree stage buffered every
scan port that met a flop or gate (FLW-0956).

First sign-off run: the ECO broke the wires
-------------------------------------------

The first ECO found nothing to swap but wrote its database after
``extract_parasitics``. Sign-off then failed routing, DRC and LVS::

    FAIL  lvs          6 of 7 items passed, 333 s
            fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS: on M2 at 176.694 3.735 um, ...
    FAIL  drc          2 of 8 items passed, 868 s
            fail rule/V1.M2.EN.2: 25958 of 'enclosure of V1 by M2 on one side : 5nm' at (204.24, 35.95) in giraffa_rpu, ...
            fail rule/M3.S.6: 2543 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    FAIL  routing      5 of 16 items passed, 1036 s
            fail rules/Min_Area/M2: 23012 in .../routing/violations.txt: _000001_ at 27.729 25.029 um, ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  slack        34 of 36 items passed, 315 s
            fail hold/func/FF: -0.000154 ns (at least 0), scan_in[6] to u_packer.m_axis_tdata[45]$_DFFE_PP_/SI; 1 of 17170 endpoints miss

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, power, ir,
corners, parasitics, clocks, electrical, sdc, constrained, exceptions and
goals, with power 74.2 mW and setup +7.5 ps. The project's floorplan, clock,
reset and scan checks passed too.

Diagnosis: the router's patches (small M2 to M6 pieces that meet minimum
area and end-of-line rules) live on the wires in the database, and
extraction drops them from the database in memory. The trial route of
``03_route_trial.rst`` passed DRC because nothing extracted before its final
database was written. The ECO now chooses its swaps in one session and makes
them in a second one on a fresh copy of the routed database, which it
writes before extracting (``flow/eco.tcl``, ``flow/eco_apply.tcl``).

The hold miss is a scan input: ``scan_in[6]`` reaches an SI pin through one
BUFx12 that global-route repair put on the long wire, and the capturing
register hangs on a late leaf of the tree (221.6 ps at FF, against a mean
reference of 178.6 ps). The ECO's hold search now also tries the capturing
register's leaf buffer in SLVT, which clocks its 24 registers a few ps
earlier; a swap stays only where the endpoint gains and neither setup nor
the worst hold gets worse::

    [INFO FLW-0984] ECO: clkbuf_leaf_73_clk_regs to BUFx6f_ASAP7_75t_SL, hold at u_packer.m_axis_tdata[45]$_DFFE_PP_/SI -3.56 to 0.14 ps.
    [INFO FLW-0984] ECO: clkbuf_leaf_23_sequencer_clk to BUFx6f_ASAP7_75t_SL, hold at u_sequencer.record_landmark[2]$_DFFE_PP_/SI 1.99 to 4.79 ps.
    [INFO FLW-0984] ECO: clkbuf_leaf_27_sequencer_clk to BUFx6f_ASAP7_75t_SL, hold at u_sequencer.residual_y_q[21]$_DFFE_PP_/SI -2.21 to 5.16 ps.
    [INFO FLW-0984] ECO: _136828_ to OR4x1_ASAP7_75t_L, hold at u_packer.freeze$_SDFF_PN0_/D 3.95 to 5.49 ps.
    [INFO FLW-0986] ECO: 4 swaps made; no instance moved, changed width or was added.
    [INFO FLW-0987] After the ECO, slow corner: setup WNS 7.5 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps
    [INFO FLW-0987] After the ECO, fast corner: setup WNS 199.1 ps, TNS 0.0 ps, hold WNS 0.1 ps, TNS 0.0 ps

These figures are our own extraction, which read this hold 3.4 ps worse
than sign-off's.

Second sign-off run: SIGNOFF PASS
---------------------------------

On commit 0658893, ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record``
reran the ECO, the final stage, the GDS and the views, then::

    SIGNOFF PASS giraffa_rpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same target passed: ``FLOORPLAN CHECK
PASSED``, ``CLOCK REPORT PASSED``, ``RESET SIM PASS: 1867 samples and 9
register reads, none unknown`` and ``SCAN SIM PASS: 12 chains`` (on
``6_final.odb``). The sign-off run took 15 minutes on 12 jobs; DRC was the
last check to finish (879 s).

Figures from ``build/signoff/full/report.json`` of that run:

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Setup slack, func, SS / TT / FF +7.5 / +147.4 / +194.9 ps
Hold slack, func, SS / TT / FF  +10.5 / +10.2 / +3.6 ps
Setup slack, shift, SS          +784.8 ps
Hold slack, shift               the same as func (+3.6 ps at FF)
``clk`` latency at SS           303.7 ps; skew 43.0 ps; port skew 18.0 ps
Clock pin slew at TT            56.5 ps (limit 60)
Power on the workload           74.2 mW (35.0 mW in the SRAMs' stated
                                figures, 6.0 mW clock)
Static IR drop                  1.85% (12.9 mV)
DRC in the sampled windows      0 (38,231 markers in 18 rules that
                                stock blocks break too, not judged)
Router violations               0
Cells                           74,754 synthesized, 80,326 placed without
                                fill, 68,383 logic cells, 8,232 registers
Area                            core 409.05 x 81.81 um, cell area
                                10,569 um2, 49.5% utilization
Wire                            582,221 um, 871,680 vias
Mutants                         90% of all, 85% of control
Coverage                        99.23% of lines, 98.84% of branches
=============================== ==========================================

``runs/signoff.csv`` holds the run's 18 recorded figures.

Clock report
------------

``scripts/clock_report.tcl`` on ``6_final.odb`` with ``6_final.spef``, one
corner a session, in the second ``make signoff`` run, with the ECO's swaps
in the database (in the first run, without them, the worst port register
at SS lay 14.1 ps from the mean)::

    clk, all registers: 8049 pins, mean 303.7 ps, min 283.0, max 326.0, skew 43.0      (SS)
    clk, port registers: 585 pins, mean 304.2 ps, min 288.3, max 318.3, skew 30.0
    PASS  clk port registers within 50.0 ps of the mean 303.7 ps: worst 15.4 ps at u_sequencer.residual_y_q[21]$_DFFE_PP_/CLK, 0 of 585 over
    clk, macro u_pose_store.u_pose_bank0.u_macro/clk at 271.6 ps (-32.2 ps from the mean)
    clk, macro u_obs_store.u_obs_buf0.u_macro/clk at 283.8 ps (-19.9 ps from the mean)
    hclk, all registers: 183 pins, mean 78.8 ps, min 77.4, max 80.1, skew 2.8
    clk, all registers: 8049 pins, mean 232.8 ps, min 213.6, max 251.3, skew 37.7      (TT)
    PASS  clock pin slew at most 60.0 ps: worst 56.5 ps at u_array.multiplier[4].u_mult.product[4]$_DFF_P_/CLK, 0 of 8232 over
    clk, all registers: 8049 pins, mean 193.8 ps, min 176.2, max 213.9, skew 37.7      (FF)
    CLOCK REPORT PASSED

The other four macros lie within 6 ps of the mean at SS. Every macro is
clocked at or before the registers' mean, which gives its inputs hold margin.

What the run does not show
--------------------------

* The SRAMs are the kit's abstract models with typical timing only, so
  paths through them and their power are estimates (the run's own notes).
* DRC ran on 76 of the die's 378 windows, the draw of the default seed. A
  further ``signoff run --only drc --seed 2`` on the same GDS drew another 76
  windows and passed too (``PASS  drc  3 of 3 items passed, 1292 s``; 39,368
  markers in 16 rules that stock blocks break too). Windows that neither draw
  took were not checked.
* The kit has no LVS deck: LVS traced the GDS's metal and vias to the
  cells' pins; no device was extracted.
* Setup at SS has 7.5 ps and hold at FF 3.6 ps of margin. The hold margin
  rests on the ECO's leaf-buffer swap of ``clkbuf_leaf_73_clk_regs``.

From a fresh clone
------------------

``make signoff NUM_CORES=8`` in a fresh clone of c893f6d, with an empty build
folder, rebuilt every stage from synthesis in about 2.5 hours. The router's
counts matched the run above pass for pass (29,152 violations after the first
pass, 3,921 after the third), the ECO chose the same four swaps, and::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS giraffa_rpu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the same figures (setup +7.5 ps, hold +3.6 ps, 74,754 cells, 74.2 mW).
The project's checks in the same target passed too: ``FLOORPLAN CHECK
PASSED``, ``CLOCK REPORT PASSED`` at each corner, ``RESET SIM PASS`` and
``SCAN SIM PASS: 12 chains``; the target ended without a failure.
``lock`` was not applicable in that clone, which lay outside the project's
folder; it passed in the run above.
