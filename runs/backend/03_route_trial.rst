Detailed route, GDS and a partial sign-off of the trial database
==================================================================

The third global-route run of "Global route on the tree database" (the
placed database of record 04, with the repeater tree of "Clock tree on the
placed strip") went on through the stock detailed route, fill cells, the
final report and the GDS merge, on 6 cores. Then ``signoff run`` judged it
in two partial runs, with a copy of ``signoff/giraffa_rpu.toml`` whose
``[files]`` named this database. The RTL of record 04 is older than the
committed RTL, so the netlist checks that compare with the RTL (rtl,
gatesim on the synthesized netlist) were not run on it.

Detailed route
--------------

The router reached no violation in its last pass, 93 minutes in all::

    [INFO DRT-0199]   Number of violations = 28410.     (pass 0)
    [INFO DRT-0199]   Number of violations = 4658.      (pass 1)
    [INFO DRT-0199]   Number of violations = 3410.      (pass 2)
    [INFO DRT-0199]   Number of violations = 151.       (pass 3)
    [INFO DRT-0199]   Number of violations = 5.         (pass 4)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:20:12, elapsed time = 01:27:26, memory = 24488.89 (MB), peak = 27377.17 (MB)
    [INFO ANT-0002] Found 0 net violations.

Peak memory was 27.4 GB on 6 threads, so no second routing run can share
the machine's 48 GB with it.

Extracted timing from our final report, with the SPEF read once a corner::

    slow corner: setup WNS -8.7 ps, TNS -63.0 ps, hold WNS -16.5 ps, TNS -30.0 ps
    fast corner: setup WNS 245.3 ps, TNS 0.0 ps, hold WNS -5.6 ps, TNS -6.9 ps

Setup came out 2.1 ps better than at global route (-10.8 ps).

Sign-off, first partial run
---------------------------

Timing, electrical, layout and power checks, 12 minutes on 8 jobs::

    PASS  placement    4 of 4 items passed, 43 s
    FAIL  electrical   8 of 13 items passed, 306 s
            fail slew/func/SS: 8 pins over; worst place11342/A 0.3533 ns (at most 0.32), place11343/A 0.3505 ns (at most 0.32)
            fail slew/func/FF: 2 pins over; worst place9058/A 0.3222 ns (at most 0.32), clone18147/A 0.3204 ns (at most 0.32)
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[5], scan_in[6], scan_out[0]
    FAIL  slack        29 of 36 items passed, 308 s
            fail setup/func/SS: -0.008704 ns (at least 0), u_sequencer.phase[3]$_SDFF_PN0_/QN to u_packer.beat[77]$_DFF_P_/D; 17 of 17155 endpoints miss, by 0.06302 ns in all
            fail hold/func/SS: -0.013246 ns (at least 0), scan_in[6] to u_sequencer.landmark_q[74]$_DFFE_PP_/SI; 2 of 17148 endpoints miss, by 0.02357 ns in all
            fail hold/func/FF: -0.002978 ns (at least 0), scan_in[5] to u_packer.m_axis_tdata[30]$_DFFE_PP_/SI; 3 of 17148 endpoints miss, by 0.003974 ns in all
    PASS  corners      11 of 11 items passed
    PASS  grid         7 of 7 items passed
    ERROR power        0 of 1 items passed, 347 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL (8 errors in test workload), after: ERROR workload at 11.500 ns, clk cycle 11, hclk cycle 4: scan_out 111111101111 before the chains are stitched
    PASS  macros       11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          23 of 23 items passed
    PASS  routing      6 of 6 items passed

Sign-off, second partial run
----------------------------

Netlist and deck checks, on 3 jobs::

    PASS  size         2 of 2 items passed, 41 s
    FAIL  structure    4 of 6 items passed, 45 s
            fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": ahb_hreadyout, ahb_hresp
            fail unread_input: 30 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ahb_hwdata[10], ...
    PASS  equiv        6 of 6 items passed, 72 s
    PASS  crossings    7 of 7 items passed, 85 s
    PASS  lvs          7 of 7 items passed, 211 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  drc          3 of 3 items passed, 1312 s
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
            note: 38292 markers lie in 17 rules that stock blocks break too, and are not judged

The whole second run took 22 minutes, nearly all of it DRC.

Diagnosis and what changed
--------------------------

* Scan ports without a buffer: scan stitching after placement joined
  ``scan_in[5]``, ``scan_in[6]`` and ``scan_out[0]`` straight to flop pins.
  The two hold misses at SS are the same two inputs, whose SI pins sat a
  few um from the pin with no cell between. The tree stage now puts a
  buffer beside any port pin that still meets logic (``flow/cts_repair.tcl``,
  FLW-0956), before the hold repair.
* Workload on the final netlist: the bench checks that ``scan_out`` is low,
  as the RTL ties it, but in the layout each ``scan_out`` followed the last
  flop of its chain in the functional mode too. Each chain now reaches its
  port through an AND2 with the scan enable (``flow/scan_stitch.tcl``), so
  the port is low whenever ``scan_en`` is, as in the RTL; the scan-shift
  simulation and the floorplan check pass the chain through that gate.
* Setup at SS, 17 endpoints up to 8.7 ps: the hold repair at global route
  takes back up to 21 ps of setup that the setup repair had just won, so
  the global-route stage now repairs setup to a 30 ps margin
  (``flow/route_margins.tcl``).
* Slew at SS, 8 pins up to 10% over: global-route estimates had them under
  the limit, so global route now repairs slews 20% under it.
* Structure: the AHB slave has no wait states and always answers OKAY, and
  reads only ``htrans[1]`` and ``hwdata`` bits 0, 1 and 8
  (``doc/interface.rst``). Both are listed under ``[[allow]]`` with that
  reason.

ECO by threshold-voltage swaps
------------------------------

``flow/eco.tcl`` was tried on this routed database. Its first version
repaired slew, setup and hold with buffers, destroyed the wires of the 131
nets it touched, and ran ``global_route -start_incremental`` /
``-end_incremental`` and ``detailed_route``. The router took every net as
new: 1,103,224 violations at 30% of its first pass and 31 GB on 4 threads,
and we stopped it. The ECO now only swaps LVT cells for their SLVT twins,
which have the same outline and pins, so no wire moves (it checks that no
instance moved, changed width or was added). On this database, with the
SPEF extracted again after the swaps::

    [INFO FLW-0980] Before the ECO, slow corner: setup WNS -8.7 ps, TNS -63.0 ps, hold WNS -16.5 ps, TNS -30.0 ps
    [INFO FLW-0981] Before the ECO: 10 slew and 0 capacitance misses.
    [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
    [INFO FLW-0982] ECO: 1 slew swaps; 197256 instances, none moved or added.
    [INFO FLW-0980] After the ECO, slow corner: setup WNS 6.3 ps, TNS 0.0 ps, hold WNS -16.5 ps, TNS -30.0 ps
    [INFO FLW-0981] After the ECO: 2 slew and 0 capacitance misses.

The two slews left are at the fast corner, 2.2 and 0.4 ps over, on nets
whose driver has no slower-threshold cell to give up. Hold misses are
reported and left by the ECO, since a delay cell needs routing; the two on
this database are the unbuffered scan inputs above.
