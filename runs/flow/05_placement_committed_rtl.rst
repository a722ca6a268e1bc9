Placement of the committed RTL
==============================

This run took commit 2ad858b (Booth multipliers, carry-save reduction, the
registered stream decoder) through ``make place picture`` on 4 cores, with the
flow scripts of that commit and nothing else changed. It repeats on a
committed tree what record 04 showed on a working-tree copy.

Lines from the logs::

    Outline: cells 9483.4 um2, macros 5921.2 um2, core 409.050 x 81.810 um (303 rows), utilization 46.03%
    [INFO FLW-0912] Swapped 8232 flops for scan flops.
    worst slack max 24.88
    tns max 0.00
    PASS  SLVT share                   5.5 % of 72529 cells (limit 32 %)
    FLOW CHECKS PASSED
    FLOORPLAN CHECK PASSED

=====================================  ============== ============
Figure (slow corner, ideal clocks)     Record 04      This run
=====================================  ============== ============
Synthesized cells                      76,463         74,920
Flops                                  8,221          8,232
Core                                   410.40 x 82.08 409.05 x 81.81
Setup WNS after placement repair       +29.3 ps       +24.9 ps
Setup TNS                              0              0
Placed cells (no taps)                 74,171         72,529
SLVT share                             5.7%           5.5%
Utilization, cells and macros          47.2%          47.1%
=====================================  ============== ============

Stage times: synthesis 3.7 minutes, global placement 8.2 minutes (with three
other jobs on the machine), detailed placement and repair 1.5 minutes.

The datapath's own placed trial of the same RTL ended at +16.7 ps, and this
run at +24.9 ps. The margin lies in the reduction trees and moves by 20 to
50 ps between runs of nearly equal netlists, so it is a thin one.

The worst endpoint groups of the placed database (``report`` of
``find_timing_paths`` over the 5,000 worst endpoints, grouped by register)::

    count   slack ps  endpoint group
      129     24.9    u_packer.skid_data_q[]
      968     34.2    u_reduce.term[].value_q[]
       33     55.0    u_reduce.term[].saturated_q
      131     81.9    u_packer.m_axis_tdata[]
       24     88.6    u_recip.y_scaled[]
      448    101.2    u_array.multiplier[].u_mult.product[]

The packer's skid buffer and the reduction terms hold the least margin; the
multipliers keep about 100 ps.

Not run here: clock tree, hold repair, routing, the shift mode and the fast
corner. Timing uses placement parasitics, ideal clocks and ``func.sdc``.
