Release 1.2
===========

Release 1.2 adds SNAPCLR, a snapshot that also clears the four counters at its
copy edge (*Giraffa-RPU interface*, section Counters and snapshot), to the
frozen design of release 1.1 as a functional ECO on its final database. ``rtl/``,
``tb/`` and the flow stay as release 1.1 has them, and make still builds that
database as level ``giraffa_rpu``. The ECO is level ``giraffa_rpu_eco1``
(``signoff/giraffa_rpu_eco1.toml``): its RTL and bench are the patched copies in
``build/eco1/src``, its netlist and layout come from ``eco/eco.mk``
(*Implementation flow*, section Functional ECO of release 1.2), and its
``[frozen]`` table starts from release 1.1's ``6_final.odb``.

The patch
---------

``eco/rtl.patch`` changes ``rpu_ahb_regs`` only. It decodes 0x020 as SNAPCLR,
queues a clear with the snapshot request (``want_clear_q``), holds the clear bit
(``snap_clear_q``, no reset) from the edge at which the request is raised until
the next request, and on the ``clk`` side restarts each counter at its own
increment at the copy edge. ID reads 0x52505532. The review of the changed text
(``doc/design_review.rst``, rows E1 to E10) added the six-edge wait after
``hresetn`` (``settle_q``, E8), so that a stale acknowledge of a request cut by
the reset is never taken for a new one. An assertion in the patch fails if the
clear bit moves while a request is in flight.

``eco/tb.patch`` adds the run ``snapclr`` and updates the ID checks; the
saturation harness covers the counters at 2^32 - 1 (*Giraffa-RPU verification*,
section Release 1.2).

``eco/compare.ys`` found 133 signals of ``u_ahb_regs`` that it could not prove
equal: the four 32-bit counters, ``snap_want_q``, ``snap_valid_q``,
``snap_req_q`` and ``ahb_hrdata[1:0]`` (the ID). With the six new registers these
are 137 register endpoints and 2 output ports, whose cones in the patched netlist
hold 508 cells (``build/eco1/cones.txt``).

Targets of the ECO
------------------

The goals on the ``[frozen]`` figures were set in d9c7bff, before the first full
ECO run, from the first edit list: 505 cone cells and 6 new registers, and 413
cells of the replaced cones left driving nothing.

===================  =====  ================================================================
Figure               Goal   Derivation
===================  =====  ================================================================
``cells_added``      600    511 cells of the patch, and room for repair buffers (about 15%)
``cells_removed``    450    413 dead cells, and 10% for a different synthesis of the patch
``cells_moved``      0      no start cell moves: the new cells are legalized with every
                            start cell locked
``nets_rerouted``    2,000  about 730 nets touch new cells; the router's rip-up of
                            neighbours was not known and was allowed up to the same again
===================  =====  ================================================================

The neighbours' nets that the ECO reroutes on purpose (see DRT-1231 below) were
added after the goal was set; the runs stay under it.

Runs
----

================================  ================================================================
Run, commit                       Outcome
================================  ================================================================
First ECO run, flow of d9c7bff    Stopped in the second iteration of detailed routing:
                                  ``[ERROR DRT-1231] Pin
                                  u_ahb_regs.snap_records_q\[17\]$_SDFFE_PN0P_/SE does not have
                                  access point``, and the same for
                                  ``hold_saturated_q[31]``. Both flops stood beside new cells,
                                  on scan enable nets that the ECO had not touched. Finding the
                                  access points again (``pin_access``) in a session of its own
                                  gave the same stop.
Second ECO run, d9c7bff           With the nets of every cell beside a new cell rerouted as
                                  well (703 nets more), routing ended with 0 violations after
                                  seven iterations.
Sign-off trial of that layout     28 passed. ``electrical`` failed ``port_buffers``:
                                  ``ahb_haddr[2]``, ``ahb_haddr[3]`` and ``ahb_hwrite`` met
                                  logic with no buffer, because their only load is a hold buffer
                                  ahead of the input buffer and the new cones hung on the port
                                  net. ``rebuilt`` and ``record`` had nothing committed yet.
ECO run, e9290e0                  New loads of an input port now hang behind its chain of
                                  buffers. 520 cells added, 413 removed, routing 0 violations.
Record run, 0cca427               ``make signoff SIGNOFF_ARGS=--record NUM_CORES=8``: SIGNOFF PASS
                                  at both levels (below).
================================  ================================================================

Release runs
------------

First release run, ``make release NUM_CORES=8`` in a clean clone of 131134f with
an empty build folder: stopped after the ``rebuilt`` check of the base level
failed, since the LEF and Liberty files it wrote differed from the committed
``views/release_1.1/``. A comparison of its databases with the main build was
read at the time as equal up to ``4_cts.odb`` and different from ``5_1_grt.odb``
on, and taken for a dependence on the thread count; its logs were lost with that
machine, so that reading cannot be checked again. Since 13a9990 the Makefile
pins the thread count of global route onward (``ROUTE_THREADS`` 14, as release
1.1 was built) and of the ECO level's edit, route and final stages
(``ECO_THREADS`` 12, as the committed views of release 1.2 were built), whatever
``NUM_CORES`` says.

Second release run, ``make release NUM_CORES=14`` in a clean clone of 13a9990
with an empty build folder on a new machine, 186 minutes::

    SIGNOFF FAIL giraffa_rpu (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels
    SIGNOFF FAIL giraffa_rpu_eco1 (not signed off): 31 passed; failed: rebuilt; not applicable: antenna, levels

Every other check passed at both levels, the ECO level's ``[frozen]`` table and
the planted faults included. The Liberty models differed from the committed ones
(slow: 239 entries, for example ``ahb_hready`` setup -28.6 against -34.3 ps),
the LEF did not. The routed database was release 1.1's as far as its report
shows (582,552 um of wire and 852,499 vias, as in release 1.1), but the base
ECO stage made 87 hold swaps on 46 instances and left hold at FF at +6.9 ps,
where release 1.1's made none. The cause was in make: ``eco/eco.mk``, included
by the Makefile, set ``ECO_SETTINGS`` again with a 15 ps hold margin, so the base
stage's recipe ran with 15 ps while its stage key was taken with the base flow's
5 ps. The main build had made that stage before ``eco/eco.mk`` existed and kept
it under the same key, so neither the record run nor the ECO level saw it. The
first release run's hold of +6.9 ps at FF is the figure this clash gives. Fixed in
a7a658c (``ECO1_SETTINGS`` for the ECO level).

Check of the fix, in that clone's build with the stamps of the base ECO stage,
the base final stage and the ECO level's edit, route and final stages removed,
so that those stages ran again from the kept route: ``make views views-eco1 NUM_CORES=14`` on a7a658c (46 minutes). The base ECO
stage made 5 setup swaps and no hold swap (hold +5.1 ps at FF, setup +10.6 ps at
SS, as release 1.1), and the LEF and the three Liberty models of both levels came
out byte-equal to the committed ``views/release_1.1/`` and ``views/`` (``cmp``),
each with ``VIEWS CHECK PASS``. No sign-off run was made on that build, and it is
not a clean release run.

Third release run, ``make release NUM_CORES=14`` in a clean clone of 981e263
with an empty build folder on a new machine, 187 minutes (stages 107 minutes,
views, sign-off and checks 80)::

    SIGNOFF PASS giraffa_rpu: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS giraffa_rpu_eco1: 32 passed; not applicable: antenna, levels

Both levels passed every check of the command, ``rebuilt`` (4 of 4), ``faults``
(4 of 4 and 5 of 5), ``record`` (20 of 20) and the ECO level's ``frozen`` (7 of
7) and ``goals`` (9 of 9) included; the base ECO stage made 5 setup swaps and no
hold swap, and every figure of ``report.json`` equalled the record run's. The
base level's own checks passed. On the ECO level, ``check-clear-assert-bad``
failed, so the make run ended with exit status 2: the bench with the planted
moving clear bit never ran, because gcc at ``-Os`` was still compiling the
bench's test process (one C++ coroutine of about 150,000 lines) when the
900 s limit of ``scripts/random_start/run.sh`` stopped the build. The same
file took 628 s at ``-O1`` and 24 s at ``-O0``. Since 6865c28 the script
compiles Verilator's fast files at ``-O0``; the bad case then fired the clear
bit's assertion and the good case passed, each built and run in under a
minute. This run is not the release, since one project check failed.

Release run
-----------

Release 1.2 is commit 6865c28. ``make release NUM_CORES=14`` in a clean clone of
6865c28 with an empty build folder, on the machine of the third run, ended with
exit status 0 after 168 minutes: base stages 65 minutes (detailed route 29.3
minutes, 28.9 GB at its peak), base views 12, ECO stages 26, then the ECO
level's views, both sign-off runs and the project checks 65::

    SIGNOFF PASS giraffa_rpu: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS giraffa_rpu_eco1: 32 passed; not applicable: antenna, levels

    giraffa_rpu       lock 3/3, rebuilt 4/4, goals 5/5, faults 4/4, record 20/20
    giraffa_rpu_eco1  lock 3/3, rebuilt 4/4, frozen 7/7, goals 9/9, faults 5/5,
                      record 20/20

The project's checks, as the run's log shows them: on each level
``VIEWS CHECK PASS``, ``FLOORPLAN CHECK PASSED``, ``CLOCK REPORT PASSED`` at three
corners, ``RESET SIM PASS`` (1,867 samples and 9 register reads, none unknown),
``SCAN SIM PASS: 12 chains`` and the bad views rejected (``VIEWS CHECK FAIL`` on
the planted views); on the ECO level also ``SATURATION PASS`` and its bad case,
the clear bit's assertion firing on the moving bit, and ``make
report-eco-paths`` (the changed paths below, unchanged). The base ECO stage made
5 setup swaps and no hold swap. Every figure of both levels' ``report.json``
equalled the third run's but the RTL simulation time, and the 18 figures of each
level in ``runs/signoff.csv`` equalled the record run's to their recorded
rounding, so the figures below serve for the release.

Record run
----------

::

    SIGNOFF PASS giraffa_rpu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS giraffa_rpu_eco1: 30 passed; not applicable: antenna, levels, faults, record

The base level's figures are those of release 1.1, so its rows of
``runs/signoff.csv`` did not change. The ECO level's ``[frozen]`` check::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 413 changes
            note: clock_tree: frozen.except allows 6 changes

=====================  =====  ======
Figure                 Goal   Run
=====================  =====  ======
``cells_added``        600    520
``cells_removed``      450    413
``cells_resized``             0
``cells_moved``        0      0
``nets_rerouted``      2,000  1,726
=====================  =====  ======

``equiv`` proves the final netlist equal to the patched RTL's netlist register by
register, and ``rtl`` to the patched RTL, both with ``scan_en`` at 0. The twelve
bench runs pass on the RTL and, in ``gatesim``, on both netlists from three random
starts and from all ones.

Before and after
----------------

Sign-off figures of the record run, release 1.1 against the ECO level:

=================================  ==============  ==============
Figure                             Release 1.1     Release 1.2
=================================  ==============  ==============
Setup, func, SS / TT / FF (ps)     +10.6 / +157.3  +10.4 / +157.0
                                   / +205.4        / +205.2
Hold, func, SS / TT / FF (ps)      +25.1 / +14.3   +25.0 / +13.3
                                   / +5.1          / +5.6
Setup, shift, SS (ps)              +796.5          +647.2
Synthesized cells, registers       74,754, 8,232   74,965, 8,238
Placed cells, cell area            75,140,         75,247,
                                   10,191.2 um2    10,199.8 um2
Wire, vias                         582,553 um,     584,937 um,
                                   852,499         855,181
Power on the workload (estimate)   73.83 mW        73.84 mW
Clock, registers, logic, SRAMs     6.03, 12.99,    6.03, 12.99,
(mW)                               19.77, 35.04    19.78, 35.04
Static IR drop (estimate)          1.85%           1.85%
Clock latency, skew at SS          303.4, 42.5 ps  304.0, 41.9 ps
=================================  ==============  ==============

Setup at SS moved by 0.2 ps and hold at FF by 0.5 ps, on paths that the ECO did
not touch: the worst setup path ends at ``u_reduce.term[1].value_q[17]`` and the
worst hold path at FF is the input ``s_axis_tdata[42]`` into
``u_decoder.pose_wr_data[170]`` (+5.6 ps, +6.1 in release 1.1), while the scan link
into ``u_array.multiplier[13].u_mult.save_sum_q[4]``, release 1.1's worst, now has
+5.7 ps. Neither path holds a new cell. The port budgets count from the mean
clock arrival at the port registers, and the clock latency moved from 303.4 to
304.0 ps at SS with the six new sinks and the rerouted nets; how much of each
move comes from which was not separated. Shift setup fell by 149 ps because the new crossing from ``snap_clear_q``
(``hclk``) to the 128 counter flops (``clk``) is now the worst path under the
1.0 ns bound, with 647 ps to spare.

Changed paths
-------------

``make report-eco-paths`` (``eco/paths.tcl``) on the record run's parasitics:

::

    SS setup: ECO endpoints +87.5 ps at u_ahb_regs.depth_count_q[29]$_SDFFE_PN0P_/D from u_ahb_regs.depth_count_q[18]$_SDFFE_PN0P_/QN
      whole block +10.4 ps at u_reduce.term[1].value_q[17]$_DFFE_PP_/D
    SS hold: ECO endpoints +32.8 ps at u_ahb_regs.clear_write_q$_SDFF_PN0_/D from ahb_haddr[5]
      whole block +25.0 ps at u_decoder.pose_wr_data[181]$_DFFE_PP_/D
    FF setup: ECO endpoints +477.7 ps at u_ahb_regs.depth_count_q[29]$_SDFFE_PN0P_/D from u_ahb_regs.depth_count_q[18]$_SDFFE_PN0P_/QN
      whole block +205.2 ps at u_packer.m_axis_tdata[126]$_DFFE_PP_/D
    FF hold: ECO endpoints +11.6 ps at u_ahb_regs.clear_write_q$_SDFF_PN0_/D from ahb_haddr[5]
      whole block +5.6 ps at u_decoder.pose_wr_data[170]$_DFFE_PP_/D

The changed paths keep wide margins. Setup at SS is worst on the incrementer of
the DEPTH counter, from bit 18 to bit 29 (+87.5 ps, against +10.4 ps for the
block). Hold at FF is worst from
``ahb_haddr[5]`` into the new SNAPCLR decode flop ``clear_write_q`` (+11.6 ps,
with a minimum input delay of 0); the ECO's repair put 6 hold buffers on its
new paths, judged on a placement estimate with a 15 ps margin. Every changed
path therefore lies above the block's worst, and nothing had to be fixed after
extraction. Per clock group (``make report-clock-groups`` on the same
parasitics), the crossing from ``hclk`` to ``clk`` now ends at the counters:
``u_ahb_regs.depth_count_q[3]`` from ``snap_clear_q``, +647.2 ps under the 1.0 ns
bound at SS.

What was not run
----------------

* A metal-only ECO: the layout has no spare cells, so the change places new base
  cells. One would need spare gates and flops placed before routing, with their
  inputs tied (about 510 gates and 6 flops of the kinds in
  ``build/eco1/cones.txt``), and the cones rebuilt from them.
* DRC beyond the run's 76 windows on the ECO's GDS.
* LVS beyond metal traced to pins (the kit has no LVS deck).
