Scan chains by clock leaf: tree, route, ECO and the record run
===============================================================

Release 1.0 kept the scan order of global placement, which was made before the
clock tree existed. We counted its hold buffers by what they serve on its final
database (``make report-hold-census``) and found most of them on scan links
whose two flops hang on different leaf buffers. This record follows the change
that stitches the chains again by clock leaf once the tree is built, from the
tree stage to a full ``make signoff SIGNOFF_ARGS=--record``. Every run used
14 threads on the frozen RTL (synthesized netlist md5 37c9020c...).

Cause
-----

Census of release 1.0's ``6_final.odb`` (5f7684b), with the power table of
its release run::

    placed cells 80326 (no tap, fill or decap), area 10569.3 um2
    hold buffers 6632, area 483.5 um2
      scan_link        5857
      input_port        377
      register_data      72
      macro              80
      output_port         0
      logic             246
      scan-link buffers on links within one leaf 68, across leaves or from a port 5789
    scan links 8220 between flops (12 from ports), 4910 across leaf buffers, 373 leaf buffers
    power of the hold buffers 0.641 mW of 56.218 mW in the table
    FAIL  hold buffers 6632 (at most 2000)

So 4,910 of the 8,220 flop-to-flop links crossed leaves, and those links
carried 5,789 hold buffers, against 68 on the 3,310 links within a leaf. The
census failed there on its limit of 2,000, which is also its bad case.

Fix
---

``flow/scan_restitch.tcl`` (sourced by ``flow/cts_repair.tcl``) groups the
flops of each clock by leaf buffer, visits the groups in 20 um columns and
walks each group by nearest neighbour (*Scan and reset checks*, Order by clock
leaf). The first trial sourced it after the tree step's parasitic estimate and
stopped in the following ``repair_design``::

    [INFO FLW-0998] Scan links after restitching: 8220 between flops, 372 across leaf buffers.
    [ERROR EST-0104] inconsistent parasitics state

since the estimate still held the removed buffers. It now runs before the
SDC is read again and the parasitics are estimated. A second full run was
stopped at 60% of the first detailed-route pass, once the tree and global
route had given the figures below, so that the stitch, the restitch, the chain
view and the scan-shift simulation could share one link trace in
``flow/netlist_trace.tcl`` (an input of global placement). The flow was then
rebuilt from global placement on 6a397cf and gave the same figures at every
stage.

Tree stage
----------

::

    [INFO FLW-0990] Scan links before restitching: 8220 between flops, 4910 across leaf buffers.
    [INFO FLW-0995] Leaf groups: 16 on hclk, 357 on clk.
    [INFO FLW-0997] Removed 52 buffers left driving nothing.
    [INFO FLW-0998] Scan links after restitching: 8220 between flops, 372 across leaf buffers.

======================================  ===============  ===============
Tree stage (``4_cts.odb``)              Release 1.0      Restitched
======================================  ===============  ===============
Endpoints under the hold margin         3,652            779
Hold buffers inserted                   5,999            1,226
Setup WNS at SS after repair            +15.8 ps         +16.2 ps
Hold WNS at FF after repair             +11.5 ps         +11.5 ps
Placed cells                            79,511           74,745
Stage time (10 and 14 threads)          11 min 32 s      6 min 39 s
======================================  ===============  ===============

The links across leaves fell to 372, one fewer than the 373 leaf buffers, so
each leaf group is entered once. The chain lengths are unchanged (183, then
731 or 732), and the floorplan check and the scan-shift simulation passed on
this database.

Global and detailed route
-------------------------

The repair at global route found 189 endpoints under the hold margin and
inserted 201 hold buffers (633 in release 1.0). It had brought setup at SS to
+29.0 ps first, and the hold buffers took it back to +8.7 ps (release 1.0:
+30.2 to +21.7)::

    [INFO FLW-0960] Global route, slow corner: setup WNS 8.7 ps, TNS 0.0 ps, hold WNS 33.5 ps, TNS 0.0 ps
    [INFO FLW-0960] Global route, fast corner: setup WNS 207.3 ps, TNS 0.0 ps, hold WNS 14.9 ps, TNS 0.0 ps

No layer overflowed (22.07% of the resources used, against 22.10%). Detailed
routing reached 0 violations in its sixth pass (29,583, 4,875, 3,883, 174, 5,
0) in 28 min 11 s and 29.9 GB on 14 threads. Release 1.0 took 64 min on 10
threads and 49 min on 12.

ECO
---

Extracted, the routed database read -2.8 ps of setup at SS and +5.1 ps of hold
at FF. With the ECO's setup margin at 5 ps, one launch flop went to SLVT and
setup ended at +5.4 ps, below release 1.0's +7.5 ps. At 10 ps, five launch
flops of multipliers 3 and 4 (``product`` bits) went to SLVT::

    [INFO FLW-0983] ECO: 5 setup swaps; 0 endpoints left with no LVT cell to swap.
    [INFO FLW-0985] ECO: 0 hold swaps.
    [INFO FLW-0980] With the swaps, slow corner: setup WNS 10.6 ps, TNS 0.0 ps, hold WNS 22.1 ps, TNS 0.0 ps
    [INFO FLW-0980] With the swaps, fast corner: setup WNS 206.2 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps

No hold swap was needed, so the ECO no longer swaps a leaf clock buffer
(release 1.0 swapped three to mend a hold miss of -3.6 ps).

Record run
----------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` on e978979 (this build,
nothing redone) gave::

    FAIL  rebuilt      1 of 4 items passed, 0 s
    SIGNOFF FAIL giraffa_rpu (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

and every project check passed (``FLOORPLAN CHECK PASSED``, ``CLOCK REPORT
PASSED`` at three corners, ``RESET SIM PASS``, ``SCAN SIM PASS: 12 chains``,
``views-check rejected every bad view``). ``rebuilt`` failed as it must
after a layout change: the committed Liberty models were release 1.0's.
``make views-commit`` copied the new ones (the LEF came out unchanged), and
``signoff run --only rebuilt`` then passed 4 of 4. The record and the views
are commit ae57225. Census of that run's final database::

    placed cells 75140 (no tap, fill or decap), area 10191.2 um2
    hold buffers 1427, area 104.0 um2
      scan_link         509
      input_port        388
      register_data      84
      macro              85
      output_port         0
      logic             361
      scan-link buffers on links within one leaf 165, across leaves or from a port 344
    scan links 8220 between flops (12 from ports), 372 across leaf buffers, 373 leaf buffers
    power of the hold buffers 0.220 mW of 55.834 mW in the table
    PASS  hold buffers 1427 (at most 2000)

The before-and-after table of the release is in *Release 1.1*
(``runs/release_1.1.rst``).
