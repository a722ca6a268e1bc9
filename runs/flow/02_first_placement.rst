First placement with repair
===========================

This run took the full RTL through ``make place`` on 4 cores: synthesis,
floorplan, global placement with scan stitching, repair_design, detailed
placement and a setup repair at the slow corner, then both checks on the
placed database. The RTL had changed since the first flow through global placement, so it
was synthesized
again (88,075 cells, 8,005 flops). The synthesis buffers were removed before
the outline was sized, as decided after that run.

Lines from the logs::

    Outline: cells 10927.5 um2, macros 5921.2 um2, core 427.950 x 85.590 um (317 rows), utilization 46.00%
    [INFO RSZ-0094] Found 1301 endpoints with setup violations.
        final |      16 |    2858 |      193 |     26 |   567 |    +0.2% | -151.446 |  -112568.3 |  -112022.5 |   1203 | u_reduce.term\[4\].value_q\[5\]$_DFFE_PP_/D
    [INFO RSZ-0051] Resized 2858 instances: 668 up, 0 up match, 0 down, 2190 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    FLOW CHECKS PASSED
    FLOORPLAN CHECK PASSED

The worst paths run from the multiplier product registers into the reduction
term registers, through about thirty gates of carry logic (``MAJx2`` chains)
in one cycle. No placement repairs that, so the figure goes back to the RTL:
the reduction trees need another register stage or a narrower sum per cycle.
The repair spent 28 minutes on it for 112 ps of WNS and 84 ns of TNS.

===========================  =====================  ==================
Figure (slow corner)         Before setup repair    After setup repair
===========================  =====================  ==================
Setup WNS                    -264.1 ps              -152.3 ps
Setup TNS                    -196.4 ns              -112.3 ns
Violating endpoints          1301                   1203
Cells (no taps)              97,927 (global place)  98,171
SLVT share                   6.0% (global place)    8.2%
Utilization                  not measured           49.8%
===========================  =====================  ==================

Stage times: synthesis 5.4 minutes, floorplan 22 s for the outline and
about 40 s with macros, pins, taps and grid, global placement 9.9 minutes,
repair_design 1 minute, detailed placement and setup repair 29.7 minutes.

The placed picture shows the cells gathered between the pose banks at the
target density of 0.62. The bands under the observation and landmark macros
hold only the fabric side at the west end and a few read registers, so the
channels there are nearly empty.

Timing here uses placement parasitics and ideal clocks, and ``func.sdc``
sets ``scan_en`` to 0, so the shift paths had no hold repair. Not run:
clock tree, routing, hold repair and the grid's drop analysis.
