First flow through global placement
===================================

This was the first run of ``make ci-flow`` on the full RTL, with
``constraints/func.sdc``, on 4 cores. It synthesized 92,764 cells with
8,514 flops and five clock gates, sized the outline from them, swapped the
flops for scan flops, placed macros, pins, taps and the grid, and stitched
twelve chains after global placement. Both checks passed.

Lines from the logs::

    Outline: cells 12045.9 um2, macros 5921.2 um2, core 441.450 x 88.290 um (327 rows), utilization 46.10%
    [INFO FLW-0912] Swapped 8514 flops for scan flops.
    [INFO MPL-0017] No unfixed macros.
    [INFO FLW-0941] Scan chain 0 (hclk): 183 flops.
    [INFO FLW-0941] Scan chain 1 (clk): 757 flops.
    setup WNS slow  -362.9 ps
    setup TNS slow  -349523.0 ps
    FLOW CHECKS PASSED
    FLOORPLAN CHECK PASSED

The run took 25 minutes, over the 20 that CI aims at. Two steps took most of
it. Global placement took 12.9 minutes, of which the routability loop took
22 rounds at a weighted congestion of about 1.09. The stock floorplan step
took 5.0 minutes, nearly all of it in a setup repair on unplaced cells::

    Took 275 seconds: repair_timing -setup_margin 0 -hold_margin 0 -repair_tns 100 -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,vt_swap -verbose

That repair has no wires to judge, and placement repairs again with them. We
now remove the synthesis buffers in ``flow/floorplan.tcl`` before the area
is taken and set ``REMOVE_ABC_BUFFERS``, so the outline is sized on the
netlist that is placed and the stock repair is skipped. The next run, on a
later RTL, showed the step at 22 seconds.

=================================  =========  ============
Figure                             This run   Next run
=================================  =========  ============
Synthesized cells                  92,764     88,075
Floorplan step (2_1)               297 s      22 s
Global placement (3_3)             774 s      591 s
Setup WNS at SS, global placement  -362.9 ps  not measured
SLVT share, global placement       7.5%       6.0%
=================================  =========  ============

``signoff run --early`` on this database passed lock, placement (taps),
exceptions, constrained and sdc in 2 minutes. Timing at this stage has
ideal clocks and placement parasitics only, so the slack is no verdict.
Not checked here: routing, the clock tree and the grid's drop.
