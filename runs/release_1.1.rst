Release 1.1
===========

Release 1.1 of ``giraffa_rpu`` is commit ae57225. It keeps the frozen RTL, the
outline and the locked limits of release 1.0 (5f7684b), and its layout stitches
the scan chains again by clock leaf once the clock tree is built
(*Scan chains by clock leaf*, ``runs/backend/06_chains_by_leaf.rst``).
``make release`` ran on it in a clean clone whose build folder started empty,
built every stage, and gave SIGNOFF PASS under the release bars with every
project check passing.

What ran
--------

::

    git clone <repository> giraffa_rel11    # at ae57225, beside the project's folder
    ln -s /var/cache/giraffa_rel11 build    # an empty folder
    make release NUM_CORES=14

The clone lay in the folder beside the project, so that the ``lock`` check
compared it with the locked files, now three of them with the testbench.
``make release`` built every stage from synthesis, wrote and read back the
views, ran ``signoff run signoff/giraffa_rpu.toml --release`` (every check,
the faults planted in the project's own checks, and the record compared with
``runs/signoff.csv`` of ae57225), and then the project's own checks. It ended
with exit status 0 after 1 h 27 min (5,203 s):

===============================================  ==================
Part                                             Time
===============================================  ==================
Stages, synthesis to ``6_final``                 55 min
of which detailed routing                        29 min 34 s, peak 29.9 GB
Views and their read-back                        9 min 29 s
``signoff run --release``                        11 min 43 s
Own checks, bad views, clock-group report        10 min 28 s
===============================================  ==================

A dry run of CI (``.ci/run`` in a fresh clone of ae57225 with an empty HOME,
4 cores) ran beside it from the views to the end of the sign-off: 9 passed,
0 failed in 852 s.

The synthesized netlist is byte-equal to the frozen one (``md5sum
1_2_yosys.v``: 37c9020c76f8784a3d3c1a332932fa1e). The final DEF, the final
netlist and ``4_scan_chains.txt`` are byte-equal to those of the record run
(*Scan chains by clock leaf*, ``runs/backend/06_chains_by_leaf.rst``), and of
the 101 figures in the two sign-off reports only the RTL simulation time
differs. The committed LEF and the three Liberty models came out byte-equal to
the ones just built.

Verdict
-------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 140 s
    PASS  drc          3 of 3 items passed, 486 s
    PASS  mutants      2 of 2 items passed, 486 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 192 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS giraffa_rpu: 31 passed; not applicable: frozen, antenna, levels

The four faults each made the project's own check fail on its planted input::

    reset_valid_without_reset  the command exited with 2 and printed 'UNKNOWN m_axis_tvalid'
    floorplan_bad_database     the command exited with 2 and printed 'FAIL  core aspect ratio'
    scan_broken_link           the command exited with 2 and printed 'FAIL  chain  5 '
    clocks_1ps_limit           the command exited with 2 and printed 'FAIL  clk port registers within 1.0 ps'

Every project check passed::

    VIEWS CHECK PASS: /work/giraffa_rel11/build/views
    FLOORPLAN CHECK PASSED
    CLOCK REPORT PASSED   (slow, typical and fast)
    RESET SIM PASS: 1867 samples and 9 register reads, none unknown
    SCAN SIM PASS: 12 chains
    views-check rejected every bad view

``make report-clock-groups`` on the run's parasitics gave the table of the
README (worst ``clk`` setup +10.6 ps at SS, worst hold +5.1 ps at FF on a scan
link).

Before and after
----------------

Release 1.0's figures are those of its release run (``runs/release_1.0.rst``)
and of ``make report-hold-census`` on its final database with that run's power
table. Release 1.1's are those of this run, and of the census on this run's
final database with this run's power table. Power rests on the SRAMs' abstract
models and is an estimate.

==============================================  ==================  ==================
Item                                            Release 1.0         Release 1.1
==============================================  ==================  ==================
Hold buffers                                    6,632               1,427
   on scan links within one leaf                68                  165
   on scan links across leaves or from a port   5,789               344
   on input ports                               377                 388
   on register data pins                        72                  84
   on SRAM pins                                 80                  85
   on other logic                               246                 361
Hold buffers' area                              483.5 um2           104.0 um2
Hold buffers' power                             0.641 mW            0.220 mW
Scan links across leaf clock buffers            4,910 of 8,220      372 of 8,220
Placed cells (no tap, fill or decap)            80,326              75,140
Standard-cell area                              10,569.3 um2        10,191.2 um2
Utilization                                     49.5%               48.4%
SLVT share                                      5.0%                5.5%
Power on the workload                           74.22 mW            73.83 mW
   clock network                                6.04 mW             6.03 mW
   registers                                    12.95 mW            12.99 mW
   combinational                                20.18 mW            19.77 mW
   SRAMs                                        35.04 mW            35.04 mW
   leakage (in the above)                       0.90 mW             0.90 mW
Setup, func, SS / TT / FF                       +7.5 / +147.4 /     +10.6 / +157.3 /
                                                +194.9 ps           +205.4 ps
Hold, func and shift, SS / TT / FF              +10.5 / +10.2 /     +25.1 / +14.3 /
                                                +3.6 ps             +5.1 ps
Setup, shift, SS                                +784.8 ps           +796.5 ps
Wire length, vias                               582,221 um,         582,553 um,
                                                871,680             852,499
ECO swaps                                       4, three of them    5 launch flops to
                                                leaf clock buffers  SLVT, no clock
                                                                    buffer
Detailed route                                  64 min, 10 threads  30 min, 14 threads
Routing resources used at global route          22.10%              22.07%
Release run                                     2 h 48 min,         1 h 27 min,
                                                10 cores            14 cores
==============================================  ==================  ==================

Every target of the change is met: at most 2,000 hold buffers, at least 4,000
placed cells fewer than 80,326, power below 74.2 mW, setup at SS no worse than
+7.5 ps, and no clock buffer swapped by the ECO. The power saving (0.38 mW)
is mostly combinational: 0.42 mW less in the hold buffers, against slightly
more in the registers.

Worst hold paths
----------------

Sign-off's worst hold at FF, ``timing/func/FF/hold.rpt``, is a scan link at
+5.1 ps that has no hold buffer::

    u_landmark_store.out_q[0][23]$_DFFE_PP_/CLK  arrival 170.5 ps  (clkbuf_leaf_13_clk_regs, ungated)
    u_array.multiplier[13].u_mult.save_sum_q[4]$_DFF_P_/CLK  arrival 218.6 ps  (clkbuf_leaf_0_array_clk, behind the array's clock gate)
    QN 48.4 ps, wire 11.6 ps, slack 5.1 ps

The restitched chain passes here from one leaf group to the next, and the
capture leaf is 48 ps later than the launch leaf. ``make report-hold-drift``
on the same layout (the record run's build) gives this pin +27.4 ps on the
placement estimate and +5.1 ps extracted. The estimate kept it above the
15 ps repair margin, so neither repair buffered it, and its fall of 22.2 ps is
the largest of any SI pin. This is the class that the restitching
reduced to its minimum number (one step a leaf group), and it is met. The walk
orders leaf groups by place only; ordering the steps so that the capture leaf
is not the later one would widen this margin, and was not tried.

The next class is the input stream: ``s_axis_tdata[42]`` into
``u_decoder.pose_wr_data[170]`` at +6.1 ps, through the port buffer and one
AO21 (+21.2 ps on the placement estimate). Its budget has a minimum input
delay of 0 at the reference register's clock arrival, so its hold rests on the
clock tree's spread and the 15 ps repair margin. Relaxing it would mean changing the interface's budget, which
the specification fixes, so it stays.

What was not run
----------------

The census and ``make report-hold-drift`` are not part of ``make release``;
the census figures above come from ``make report-hold-census`` on this run's
final database after it ended.

Further DRC draws
-----------------

The release run's DRC check drew its default 76 windows of the new GDS. After
it, six seeded draws ran on the same GDS in the release clone
(``signoff run signoff/giraffa_rpu.toml --only drc --seed N -j 2``, each with
its own ``--out``, all six at once, 19 to 20 minutes each):

=============  =======  ==========  =============  ===========
Draw           Verdict  Violations  Stock markers  New windows
=============  =======  ==========  =============  ===========
default        PASS     0           38,186         76
``--seed 2``   PASS     0           39,280         44
``--seed 3``   PASS     0           38,131         29
``--seed 4``   PASS     0           39,784         20
``--seed 5``   PASS     0           38,625         14
``--seed 6``   PASS     0           38,597         8
``--seed 7``   PASS     0           38,905         9
=============  =======  ==========  =============  ===========

``scripts/drc_windows.py`` on the seven outputs gives a union of 200 of the 378
windows (52.9%); the other 178 were not checked on this GDS.
