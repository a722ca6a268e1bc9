Clean-checkout sign-off with the locked outline
===============================================

The outline joined the locked limits at the RTL freeze as a die-area goal of
at most 34,600 um2. This run rebuilt the block from a clean clone with an
empty build folder after three changes: the copy of that goal, the bench's
control of the design's assertions, and stage keys that follow the
synthesized netlist instead of the RTL. It also draws ten more DRC samples on
its GDS and splits the slack by clock group.

What ran
--------

* ``git clone`` of 5f7684b into an empty folder beside the project, with
  ``build/`` a link to an empty folder, then ``make release NUM_CORES=10``:
  every stage from synthesis in 1 h 45 min (detailed routing 1 h 4 min, peak
  28.4 GB), the views, the release run and the own checks
  (``runs/release_1.0.rst``).
* In the same clone, ``make signoff SIGNOFF_ARGS=--record NUM_CORES=6``. Every
  stage was up to date from the build just made (``make[1]: Nothing to be done
  for 'final-stage'``), so this run wrote the views again and ran the whole
  ``signoff run`` and the project's own checks: 1 h 1 min (3,648 s).
* Ten DRC draws on the same GDS, ``signoff run signoff/giraffa_rpu.toml --only
  drc --seed N -j 2``, each with its own ``--out``, three or four at a time
  beside the two sign-off runs.

The synthesized netlist is byte-equal to the one of the earlier builds of the
frozen RTL, since the RTL is the frozen text::

    md5sum build/flow/results/asap7/giraffa_rpu/base/1_2_yosys.v
    37c9020c76f8784a3d3c1a332932fa1e

The clone lay beside the project's folder, so the ``lock`` check compared it
with the locked files.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 407 s
    PASS  drc          3 of 3 items passed, 1476 s
    PASS  mutants      2 of 2 items passed, 1556 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       4 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS giraffa_rpu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``goals`` check holds ``die_area_um2`` at 34,529 against the locked 34,600.
``--record`` wrote ``runs/signoff.csv`` byte for byte as committed before, so
the file did not change. The project's checks that ``make signoff`` runs
after the command all passed::

    VIEWS CHECK PASS: /work/giraffa_rel/build/views
    FLOORPLAN CHECK PASSED
    CLOCK REPORT PASSED   (slow, typical and fast)
    RESET SIM PASS: 1867 samples and 9 register reads, none unknown
    SCAN SIM PASS: 12 chains
    views-check rejected every bad view

Figures before and after
------------------------

=============================  ===========================  ===========================
Figure                         c893f6d run (record 04)      This run
=============================  ===========================  ===========================
Synthesized cells              74,754                       74,754 (same netlist)
Die                            411.21 x 83.97 um            411.21 x 83.97 um,
                                                            34,529 um2 (goal 34,600)
Setup, func, SS                +7.5 ps                      +7.5 ps
Hold, func, FF                 +3.6 ps                      +3.6 ps
Setup, shift, SS               +784.8 ps                    +784.8 ps
Power on the workload          74.2 mW (estimate)           74.2 mW (estimate)
Static IR drop                 1.85% (estimate)             1.85% (estimate)
DRC                            0 in 76 windows              0 in 76 windows, and 0 in
                                                            each of ten more draws
Mutants                        27/30, 17/20                 27/30, 17/20
=============================  ===========================  ===========================

Slack of each clock group
-------------------------

``make report-clock-groups`` (``scripts/clock_groups.tcl``) times the final
database on the parasitics that this sign-off run extracted, one mode and
corner a session, and splits every path by its launch and capture clock. The
worst over its groups equals the sign-off report's figure for each mode and
corner. The report on the release run's parasitics gave the same 72 lines.
Slack in ps:

=================================  =========  =========  =========  =========
Group                              Setup SS   Hold SS    Setup FF   Hold FF
=================================  =========  =========  =========  =========
``clk`` to ``clk``, func           +7.5       +27.7      +381.6     +6.7
``hclk`` to ``hclk``, func         +1,879.6   +40.2      +2,110.9   +14.3
``clk`` to ``hclk`` (max delay)    +811.5     none       +902.7     none
``hclk`` to ``clk`` (max delay)    +784.8     none       +883.1     none
``clk`` inputs, func               +53.7      +10.5      +194.9     +3.6
``hclk`` inputs, func              +745.5     +37.6      +905.1     +14.5
``clk`` outputs, func              +188.1     +87.1      +341.5     +39.1
``hclk`` outputs, func             +778.3     +125.7     +951.6     +64.3
``clk`` to ``clk``, shift          +9,007.5   +27.7      +9,381.6   +6.7
``hclk`` to ``hclk``, shift        +9,379.6   +40.2      +9,610.9   +14.3
``clk`` inputs, shift              +6,453.7   +10.5      +6,594.9   +3.6
``clk`` outputs, shift             +6,521.9   +99.2      +6,707.1   +46.2
=================================  =========  =========  =========  =========

The crossings carry ``set_false_path -hold``, so they have no hold check. In
shift mode the worst setup path is the ``hclk`` to ``clk`` crossing. The hold
minimum of the block, +3.6 ps at FF, is ``scan_in[6]`` into
``u_packer.m_axis_tdata[45]/SI``; the worst register-to-register hold is
+6.7 ps at FF (``u_operands.operand[13].a_q[3]/SI``).

The report reads copies of the kit's sequential Liberty files with one
``when`` condition of the clock gate's GCLK arc removed. Left in, it drops
the CLK to GCLK arc with ``scan_en`` at 1, and 6,275 of the 8,238 register
clock pins lose their rising edge in shift mode; the script fails on that
(it was seen to, on a copy without the edit), and ``make
report-clock-groups-bad`` shows it failing on a missing and on a cut SPEF.

DRC draws
---------

Each draw ran the deck on 76 of the die's 378 windows of the sign-off run's
GDS. Every draw passed, with no marker outside the rules that stock blocks
break too:

==========================  =======  ==========  ==================  ============
Draw                        Verdict  Violations  Stock markers       New windows
==========================  =======  ==========  ==================  ============
Sign-off run (default)      PASS     0           38,231 in 18 rules  76
``--seed 2``                PASS     0           39,368 in 16 rules  45
``--seed 3``                PASS     0           38,285 in 18 rules  29
``--seed 4``                PASS     0           39,997 in 17 rules  20
``--seed 5``                PASS     0           39,084 in 17 rules  12
``--seed 6``                PASS     0           38,666 in 17 rules  8
``--seed 7``                PASS     0           39,306 in 16 rules  8
``--seed 8``                PASS     0           37,138 in 17 rules  6
``--seed 9``                PASS     0           36,759 in 17 rules  5
``--seed 10``               PASS     0           37,972 in 18 rules  6
``--seed 11``               PASS     0           38,461 in 18 rules  2
==========================  =======  ==========  ==================  ============

Each seeded draw took 31 to 34 minutes on 2 cores. The report gives no list of
windows, so ``scripts/drc_windows.py`` finds them from the window clips that
each draw leaves in its ``drc/`` folder: the centre of each clip's cell layer
falls in one cell of a 42 x 9 grid over the die, and the 76 clips of every
draw fell in 76 different cells. By that mapping the eleven draws covered
**217 of the 378 windows (57.4%)**, and 161 were never drawn. The draws are not
independent and uniform, as a 92% union would need: they favour the
datapath between the pose banks, and the two ends under and beside the SRAM
macros were seldom drawn. The count of draws of each window, north row first,
west on the left (``.`` never drawn)::

    ...........313513224441252235242..........
    ..........4445466344478536244461..........
    ..........1565553165475568555444..........
    ..........1871423374558542476421..........
    1.11.21...2453469355668554563571...2.1..11
    .1.1......465434.46658466334344231..2.....
    .32.......46256254584657134154432.1.......
    334.......546353443334347452466...........
    .....11.1...21643344513512135211..........

The sign-off run of ``--seed 2`` on the c893f6d GDS gave the same 39,368
markers in 16 rules, as the layout is the same.

Assertions before the first reset
---------------------------------

Before the bench took over, trial commits that were not kept on main armed
each protocol check of the decoder and the three stores with a flop set by the
module's reset. Synthesis ignores assertions, but the extra names moved its
netlist although the flop has no load:

================================================  ============  ================
RTL form (trial builds)                           Cells         ``design`` check
================================================  ============  ================
Frozen                                            74,754        pass
Arming flop, read by synthesis                    75,142        pass
Arming behind ``ifndef SYNTHESIS``                74,767        fails
Arming held at 1 under ``ifdef SYNTHESIS``        74,923        fails
Frozen text under ``ifdef SYNTHESIS``             74,754        fails
================================================  ============  ================

The last form gave a byte-equal netlist, but the ``design`` check refused it::

    fail rtl/tool_switches: 8 places where one tool reads other code than another, assertions aside

So the RTL keeps its frozen text, and the bench holds the assertions off with
``$assertoff`` from power-up until the first ``rst_n`` pulse ends
(``doc/verification.rst``, Random start values). ``make check-random-start``
passes 33 of 33 runs at seeds 5 to 7, where the frozen bench stopped at seed 6
with ``decoder: finish for a buffer that is not running`` at 1 ns, and
``make check-random-start-bad`` still sees the decoder's assertion fire on a
header withdrawn after reset. Both run in CI (on 5f7684b: 9 passed, 0 failed).

Not run
-------

* TT is not in the clock group report. LVS traces metal only, since the kit
  has no LVS deck, and the kit has no antenna rules.
* The 161 DRC windows outside the eleven draws were not checked, most of them
  at the two ends of the strip.
