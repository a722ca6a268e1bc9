Release 1.3
===========

Release 1.3 mends three faults of the register module ``rpu_ahb_regs`` and is
laid out again from its RTL, which now carries SNAPCLR (release 1.2's function,
until then an ECO patch) with the mends. There is one level, ``giraffa_rpu``, and
its locked limits now judge power and the static drop at SS, 0.63 V.

The faults
----------

Each was seen at the ports on the RTL of releases 1.1 and 1.2 at the ``func``
clocks, and each has a bench test that fails on the release 1.2 module and passes
on the mended one (``make check-regs-bad``, *Giraffa-RPU verification*, Register
crossings).

===================================  ===================================  ===================================
Fault                                Cause                                Mend
===================================  ===================================  ===================================
STATUS read 0x00000087 (busy,        busy and the pending field came      both are masked with
both pending bits, compute_reset)    from the queued starts without the   compute_reset, as the status word
for one ``hclk`` cycle after a       compute_reset mask, and those        was already (test ``status_reset``)
START cut by ``rst_n``               registers clear one edge later
A START cut by ``hresetn`` first     ``command_q`` was cleared by the     ``command_q`` has no reset; it
sampled at D + 2 was lost in the     fabric reset while the compute       changes only at a launch (test
five of ten phases of ``clk`` from   side sampled it on the risen         ``start_cut``, ten phases)
0.54 ns after D + 1                  request
A status word taken after a compute  ``word_hold_q`` reloaded in every    the word loads only while the
reset cut its request could be one   ``clk`` cycle once the reset had     handshakes are out of reset
that was changing (15 of 72 cases    lowered the request, while the       (test ``word_cut`` with the bound
of ``word_cut``)                     fabric side could still take it      check)
===================================  ===================================  ===================================

The third fault has the pattern of the second in the other direction: a word
held across a crossing that a reset of its sending side could change while the
receiver samples it. The snapshot copy and the clear bit already had no reset
and change only at their own handshake.

Runs
----

Each layout was built from synthesis (run 1) or from the stage that its change
touched, with ``make final NUM_CORES=14`` (12 for the third) in the working build,
and judged by ``signoff run`` on the groups named. Routing stages run at 14
threads.

==========================  ==================================================================
Run, flow                   Outcome
==========================  ==================================================================
1, 22a11df                  75,638 synthesized cells, 304 rows. Routed with 0 violations
                            (detailed route 31.3 min, 29.4 GB). Sign-off (slack, electrical,
                            ir, power, and every layout group) failed two checks:
                            ``slew/func/FF: 23 pins over; worst _074553_/A1 0.3297 ns (at
                            most 0.32)``, all loads of ``net8625`` (89 loads in a 25 x 6 um
                            cluster), and ``hold/func/FF: -0.003269 ns ... scan_in[3] to
                            u_sequencer.x_measured_q[76]$_DFFE_PP_/SI``. The ECO stage had
                            swapped that flop's leaf buffer to SLVT and read +0.7 ps.
2, 9094926 (from the tree)  Nets above 40 loads split and scan_in hold repaired 40 ps early in
                            the tree stage (reasons below). Slack, electrical, clocks, ir and
                            power passed (setup +12.1 ps SS, hold +4.8 ps FF, no slew miss),
                            but the die was 412.56 x 84.24 um (34,754 um2, limit 34,600): the
                            larger netlist had taken 304 rows, so the outline and the pins had
                            moved against release 1.2.
3, 4fecfce (from the        Outline held at 303 rows. Global route stopped after its slew
floorplan)                  repair: ``[ERROR DPL-0036] Detailed placement failed`` on
                            ``wire12845`` and ``wire12866``.
3, 7b59553 (from global     The legalizer of that session reaches 100 um by 40 um, and every
route)                      cell was legalized (farthest 35.6 um). Recorded with
                            ``--record`` (b7a9e5c): SIGNOFF OPEN, 28 passed, ``electrical``
                            open on two slew pins of ``net9773`` (below).
4, e95aa14 (from global     Slews repaired again after the timing repair. No slew miss; sign-off
route)                      (slack and electrical only) failed ``hold/func/FF`` and
                            ``hold/shift/FF`` by 0.226 ps on an SRAM write-data pin.
4, 3601b0b (from the ECO)   The ECO also swaps the buffers of an SRAM's own clock branch. The
                            record run below.
==========================  ==================================================================

Run 1's slew miss came from the placement estimate: on the final database it
gave 110.7 ps at FF on ``_074553_/A1`` against 329.7 ps extracted, as the net is
routed on the lower metals. Of the 1,336 nets with 20 loads or more, every net
above 40 loads reached 190 to 330 ps and none of 40 or fewer passed 277 ps, so
the tree stage's ``repair_design`` now splits nets above 40 loads. The hold
miss is a scan_in link from its port buffer at the west edge to a chain head in
the sequencer: ``make report-hold-drift`` put its estimate at +35.0 ps and the
flow's extraction at +6.9 ps, the largest drop of any register pin, and sign-off's
port budget took 10 ps more. The scan_in ports are therefore hold-repaired in the
tree stage with their minimum input delay 40 ps early.

Run 3's slew miss
-----------------

Sign-off failed ``slew/func/SS`` and ``slew/shift/SS`` on one net::

    fail slew/func/SS: 2 pins over; worst place9772/A 0.3438 ns (at most 0.32),
    place9769/A 0.3336 ns (at most 0.32)

``net9773`` is driven by ``place9773`` (a ``BUFx3``, already SLVT after the ECO's
slew swap) at (246.6, 34.6) um, with four loads 27 um north of it and two
buffers 100 um west. The global-route estimate on the final database gave the two
pins 299.3 and 288.7 ps, and the global-route stage's own report ended with
``place9772/A`` at 313.2 ps, under the limit but well over the 20% slew margin
that the stage's ``repair_design`` applies. That repair runs before the timing
repair, which resized 265 cells and inserted 171 buffers without the margin and
left the net there. ``flow/route_report.tcl`` now repairs slews once more after
the timing repair, with the same margin. In run 4 that pass found 6 nets over
the margin and inserted 11 buffers, the worst estimated slew fell to 255.7 ps, and
the slack at global route was unchanged (setup +17.9 ps at SS, hold +14.7 ps at
FF).

Run 4's hold miss
-----------------

Run 4 routed with 0 violations (detailed route 27.1 min, 29.8 GB) and had no slew
or capacitance miss, but the hold of one SRAM write-data pin moved under zero::

    fail hold/func/FF: -0.000226 ns (at least 0), u_decoder.landmark_wr_data[47]$_DFFE_PP_/QN
    to u_obs_store.u_obs_buf1.u_macro/wd_in[47]; 1 of 17182 endpoints miss

The flow's extraction read -0.2 ps. The ECO found no data-path cell whose swap
slows the path (all LVT), and it looked for a leaf clock buffer only on a ``CLK``
pin, which the SRAMs do not have. It now also tries the buffers of an SRAM's own
clock branch, from the macro's ``clk`` pin up to the branch's tap. The last buffer
alone gave 1.7 ps, so the branch is walked further. Its log::

    ECO: clock_buffer_u_obs_buf1 to BUFx12f_ASAP7_75t_SL, hold at .../wd_in[47] -0.23 to 1.44 ps.
    ECO: clock_repeater_u_obs_buf1_4 to BUFx12f_ASAP7_75t_SL, hold at .../wd_in[47] 1.44 to 3.27 ps.
    ECO: clock_repeater_u_obs_buf1_3 to BUFx12f_ASAP7_75t_SL, hold at .../wd_in[47] 3.27 to 5.39 ps.
    ECO: clock_buffer_u_lm_bank1 to BUFx12f_ASAP7_75t_SL, hold at u_landmark_store.u_lm_bank1.u_macro/wd_in[47] 4.35 to 6.15 ps.
    With the swaps, slow corner: setup WNS 10.1 ps, TNS 0.0 ps, hold WNS 36.1 ps, TNS 0.0 ps
    With the swaps, fast corner: setup WNS 265.4 ps, TNS 0.0 ps, hold WNS 5.4 ps, TNS 0.0 ps

Record run
----------

The layout of 3601b0b (run 4 with the new ECO; global and detailed route are
those of run 4). Then ``make views`` (``VIEWS CHECK PASS``, LEF byte-equal to
release 1.2's), ``make views-commit``, the pending row removed, and ``make signoff
NUM_CORES=10 SIGNOFF_ARGS=--record``, which ran the sign-off command and every
project check (35.6 minutes).

::

    PASS  electrical   13 of 13 items passed, 141 s
    PASS  slack        36 of 36 items passed, 142 s
    PASS  ir           2 of 2 items passed, 676 s
    PASS  drc          3 of 3 items passed, 686 s
    SIGNOFF PASS giraffa_rpu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every project check passed: ``FLOORPLAN CHECK PASSED`` (5.4% SLVT of 76,454
cells), ``CLOCK REPORT PASSED`` at three corners, ``RESET SIM PASS``, ``SCAN SIM
PASS: 12 chains``, the saturation harness and its bad case, the clear-bit and the
release 1.2 register module bad cases, and the bad views. ``make
report-clock-groups`` gave, at SS, ``clk`` setup +10.1 ps, ``clk`` to ``hclk``
+763.0 ps, ``hclk`` to ``clk`` +486.9 ps and ``hclk`` +1,928.4 ps, and at FF hold
+5.4 ps in ``clk`` (the SRAM pin), +13.8 ps from a ``clk`` input and +15.0 ps in
``hclk``.

===========================  ====================  ====================  ====================
Figure                       Release 1.2           Run 3                 Record run
===========================  ====================  ====================  ====================
Setup SS / TT / FF           +10.4 / +157.0 /      +14.6 / +189.3 /      +10.1 / +185.7 /
                             +205.2 ps             +266.3 ps             +262.7 ps
Hold SS / TT / FF            +25.0 / +13.3 /       +37.3 / +21.4 /       +36.1 / +20.5 /
                             +5.6 ps               +0.05 ps (SRAM pin)   +5.4 ps (SRAM pin)
Slew misses, worst at SS     0                     2 pins (343.8 ps)     0 (319.4 ps)
Power                        73.84 mW at TT        67.90 mW at SS        67.91 mW at SS
Static drop VDD / VSS        1.85% / 0.91% at TT   2.28% / 1.12% at SS   2.28% / 1.12% at SS
Die                          34,529 um2            34,529 um2            34,529 um2
Placed cells, SLVT           75,247, 5.6%          76,443, 5.4%          76,454, 5.4%
===========================  ====================  ====================  ====================

The hold at FF is an estimate on the SRAM's typical-only view. The worst slew at
SS, 319.4 ps on ``u_operands.operand[0].a_q[23]$_DFF_P_/D``, is 0.6 ps under the
limit, so the slew margin at global route does not cover every net; it was not
examined further.

Release run
-----------

``make release NUM_CORES=10`` in a clean clone of 01b238b, with an empty build
folder, rebuilt every stage in 113 minutes. The databases were the same as the
working build's at every stage that prints a checksum (``3_5_place_dp``,
``4_1_cts``, ``5_1_grt``), and ``rebuilt`` found the committed LEF and Liberty
models byte-equal to the rebuilt ones::

    PASS  faults       5 of 5 items passed, 229 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS giraffa_rpu: 30 passed; not applicable: lock, frozen, antenna, levels

``lock`` was not applicable in the clone, which has no lock folder beside it
for the command to compare; it passed in the record run. Every project check
passed again. DRC covers the run's draw of 76 of 378 windows.
