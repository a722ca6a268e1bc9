Release 1.0
===========

Release 1.0 of ``giraffa_rpu`` is commit 5f7684b. ``make release`` ran on it in
a clean clone whose build folder started empty, built every stage, and gave
SIGNOFF PASS under the release bars with every project check passing.

What ran
--------

::

    git clone <repository> giraffa_rel     # at 5f7684b, beside the project's folder
    ln -s /var/cache/giraffa_rel build     # an empty folder
    make release NUM_CORES=10

The clone lay in the folder beside the project, so that the ``lock`` check
compared it with the locked files. ``make release`` built every stage from
synthesis, wrote and read back the views, ran ``signoff run
signoff/giraffa_rpu.toml --release`` (every check, the faults planted in the
project's own checks, and the record compared with ``runs/signoff.csv``), and
then the project's own checks. It took 2 h 48 min (10,089 s) in all:

===============================================  ==================
Part                                             Time
===============================================  ==================
Stages, synthesis to ``6_final``                 1 h 45 min
of which detailed routing                        1 h 4 min, peak 28.4 GB
Views and their read-back                        16 min
``signoff run --release``                        24 min
Own checks, bad views, clock-group report        18 min
===============================================  ==================

For the last 40 minutes, three DRC draws of the clean-checkout record ran
beside it on 2 cores each (``runs/backend/05_clean_checkout.rst``).

The synthesized netlist is byte-equal to the one of the earlier builds of the
frozen RTL (``md5sum 1_2_yosys.v``: 37c9020c76f8784a3d3c1a332932fa1e), and
the LEF abstract and the three Liberty models came out byte-equal to the
committed ones under ``views/``.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 348 s
    PASS  drc          3 of 3 items passed, 1052 s
    PASS  mutants      2 of 2 items passed, 1096 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 318 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS giraffa_rpu: 31 passed; not applicable: frozen, antenna, levels

The four faults each made the project's own check fail on its planted input::

    reset_valid_without_reset  the command exited with 2 and printed 'UNKNOWN m_axis_tvalid'
    floorplan_bad_database     the command exited with 2 and printed 'FAIL  core aspect ratio'
    scan_broken_link           the command exited with 2 and printed 'FAIL  chain  5 '
    clocks_1ps_limit           the command exited with 2 and printed 'FAIL  clk port registers within 1.0 ps'

``rebuilt`` found the committed LEF and the three Liberty models equal to the
ones just built, and ``goals`` held the die at 34,529 um2 against the locked
34,600.

Every project check passed::

    VIEWS CHECK PASS: /work/giraffa_rel/build/views
    FLOORPLAN CHECK PASSED
    CLOCK REPORT PASSED   (slow, typical and fast)
    RESET SIM PASS: 1867 samples and 9 register reads, none unknown
    SCAN SIM PASS: 12 chains
    views-check rejected every bad view

``make report-clock-groups`` on the release run's parasitics gave the table of
``runs/backend/05_clean_checkout.rst`` (worst ``clk`` setup +7.5 ps at SS,
worst hold +3.6 ps at FF on ``scan_in[6]``).

Figures
-------

From ``build/signoff/release/report.json``; they equal those of record 04
(c893f6d), and the ``record`` check held each within 2% of
``runs/signoff.csv``.

=================================  ==========================================
Figure                             Release run
=================================  ==========================================
Setup, func, SS / TT / FF          +7.5 / +147.4 / +194.9 ps
Hold, func, SS / TT / FF           +10.5 / +10.2 / +3.6 ps
Setup, shift, SS                   +784.8 ps
Clock, SS                          ``clk`` latency 303.7 ps, skew 43.0 ps;
                                   port skew 18.0 ps; pin slew 56.5 ps
Synthesized cells                  74,754 (68,383 logic, 8,232 registers)
Placed cells                       80,326, 49.5% utilization
Die, core                          411.21 x 83.97 um (34,529 um2), 409.05 x
                                   81.81 um
Power on the workload              74.2 mW (estimate; SRAMs 35.0 mW)
Static IR drop                     1.85%, 12.9 mV (estimate)
Record cycles, schedule, latency   6, 6, 61 cycles
Wire length, vias                  582,221 um, 871,680
Router violations                  0
DRC                                0 in the 76 windows of the run's draw
                                   (38,231 stock markers)
Mutants, coverage                  90% and 85%; 99.23% lines, 98.84% branches
=================================  ==========================================

The SRAMs are the kit's abstract macros with a typical view only, so power,
IR drop and every path into or out of an SRAM are estimates.

An earlier release run
----------------------

An earlier ``make release``, on a tree whose commits did not reach main, ended
in SIGNOFF PASS but failed the make target::

    FAIL  make target views-check-bad is missing
    SIGN-OFF RUN FAILED

The sign-off target then probed each own check with ``make -n`` before running
it. A dry run still executes recipe lines that call ``$(MAKE)``, and in
``views-check-bad`` such a line sits inside an ``if`` that fails when the bad
views pass; with the views of the previous run on disk, the dry run took that
branch. The probe is gone in 5f7684b, and a missing target fails through make
itself. The hand-off SDC is written per mode and corner, since one SDC per
mode mixed the corners' arrivals (port hold down to -86.0 ps when timed at one
corner; ``views-check-bad`` keeps that case).

Not run
-------

* Antenna rules and device-level LVS: the kit has neither; LVS traces metal
  and vias to the cells' pins.
* DRC outside the sampled windows: the release run draws the default 76
  windows; with the ten seeded draws of ``runs/backend/05_clean_checkout.rst``
  the windows of the die that no draw checked are counted there.
* The SRAMs' own timing and power beyond their abstract models.
