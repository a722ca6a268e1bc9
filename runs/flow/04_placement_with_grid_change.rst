Placement with the grid change
==============================

This run took a copy of the RTL of that moment through ``make ci-flow place
picture`` in one make run, on 4 cores, with the scripts as they stand after
the three earlier records: synthesis buffers removed before sizing, M6
straps at 5.4 um, and the crossing count logged by the stitching. The RTL
had been pipelined further since the first placement and synthesized to
76,463 cells with 8,221 flops.

Lines from the logs::

    Outline: cells 9621.2 um2, macros 5921.2 um2, core 410.400 x 82.080 um (304 rows), utilization 46.14%
    [INFO FLW-0912] Swapped 8221 flops for scan flops.
    [INFO FLW-0942] 159 flops take data across the clock boundary.
    [INFO FLW-0941] Scan chain 0 (hclk): 183 flops.
    [INFO FLW-0941] Scan chain 1 (clk): 730 flops.
    [INFO PSM-0040] All shapes on net VDD are connected.
    FLOW CHECKS PASSED
    FLOORPLAN CHECK PASSED

The 159 flops that take data from the other clock include the eight first
stages of the ``rpu_sync`` instances and the registers of the held words. No
chain ends on one of them. The chains hold 183 ``hclk`` flops and 730 or 731
``clk`` flops each.

====================================  ==================  ===============
Figure (slow corner, ideal clocks)    Global placement    After repair
====================================  ==================  ===============
Setup WNS                             -126.4 ps           +29.3 ps
Setup TNS                             -2.87 ns            0
Cells (no taps)                       74,125              74,171
SLVT share                            5.7%                5.7%
Utilization, cells and macros         47.2%               47.2%
====================================  ==================  ===============

Stage times: synthesis 2.8 minutes, floorplan with macros, pins, taps and
grid 48 seconds, global placement 5.8 minutes, repair_design 55 seconds,
detailed placement with setup repair 1.5 minutes. The whole make run took
16 minutes, and the part that CI runs (``make ci-flow``) about 12 of them.

The grid drop estimate (``flow/grid_drop.tcl``) on this database, at the
slow corner with default activity and 65.9 mW, gave 1.41% on VDD and 1.17%
on VSS, against 2.41% and 2.51% with the wider M6 pitch on the first
placement.

Not run: clock tree, hold repair, routing and sign-off. The timing uses
placement parasitics, ideal clocks and ``func.sdc`` with ``scan_en`` at 0.
