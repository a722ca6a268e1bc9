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
route)                      cell was legalized (farthest 35.6 um). The record run below.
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

Record run
----------

The layout of 7b59553 routed with 0 violations (detailed route 29.6 min, 29.1 GB).
The ECO stage read setup +1.5 ps at SS before its swaps and +14.6 ps after two
setup swaps and one slew swap, and left two slew misses that no swap mends. Then
``make views`` (``VIEWS CHECK PASS``), ``make views-commit``, and ``signoff run
signoff/giraffa_rpu.toml --record`` beside the project's own checks, and
``make report-clock-groups`` after it. The first sign-off of this layout was
stopped to add the pending row and started again.

::

    OPEN  electrical   11 of 13 items passed, 159 s
            fail slew/func/SS: 2 pins over; worst place9772/A 0.3438 ns (at most 0.32),
            place9769/A 0.3336 ns (at most 0.32) [open: ...]
    PASS  slack        36 of 36 items passed, 164 s
    PASS  ir           2 of 2 items passed, 841 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF OPEN giraffa_rpu (not signed off): 28 passed; open: electrical;
    not applicable: frozen, antenna, levels, faults, record

Every project check passed: ``FLOORPLAN CHECK PASSED`` (46.18% at the floorplan,
303 rows), ``CLOCK REPORT PASSED`` at three corners, ``RESET SIM PASS``,
``SCAN SIM PASS: 12 chains``, the saturation harness and its bad case, the
clear-bit and the release 1.2 register module bad cases, and the bad views.

===========================  ====================  ====================  ====================
Figure                       Release 1.2           Run 2                 Record run
===========================  ====================  ====================  ====================
Setup SS / TT / FF           +10.4 / +157.0 /      +12.1 / +176.1 /      +14.6 / +189.3 /
                             +205.2 ps             +233.8 ps             +266.3 ps
Hold SS / TT / FF            +25.0 / +13.3 /       +25.3 / +14.2 /       +37.3 / +21.4 /
                             +5.6 ps               +4.8 ps               +0.05 ps (SRAM pin)
Slew misses                  0                     0                     2 pins (343.8 ps)
Power                        73.84 mW at TT        68.0 mW at SS         67.90 mW at SS
Static drop VDD / VSS        1.85% / 0.91% at TT   2.15% / 1.25% at SS   2.28% / 1.12% at SS
Die                          34,529 um2            34,754 um2            34,529 um2
Placed cells, SLVT           75,247, 5.6%          76,368, 5.4%          76,443, 5.4%
===========================  ====================  ====================  ====================

The hold of the record run at FF is +0.05 ps on ``u_obs_buf1``'s ``wd_in[47]``, an
estimate on the SRAM's typical-only view; the registers keep +10.8 ps. The LEF is
byte-equal to release 1.2's.

Open after this run: the two slew pins of ``net9773``, driven by a ``BUFx3`` over
104 um to two buffers near x = 145 um. The ECO stage cannot resize, and the
tree stage's repair judged the net by placement parasitics. The fix, a stronger
driver or a split of the net and a new sign-off, was not made in this run.


Not run: ``make release`` for this release (the faults planted by ``--release``
and the clean-clone rebuild). DRC covers the run's draw of 76 of 378 windows.
