Implementation flow
===================

The block is built by OpenROAD-flow-scripts (ORFS, in ``$FLOW_HOME``) with the
configuration in ``flow/config.mk`` and our own Tcl hooks, driven by the
project's ``Makefile``. Each stage's results lie in
``build/flow/results/asap7/giraffa_rpu/VARIANT/`` (``VARIANT`` defaults to
``base``), and a stage runs again only when the content of its inputs changes:
the key of each stage is a hash of its input files and of the key of the stage
before it (``build/flow/stamps``). ``flow/config.mk`` itself is part of the
synthesis key, so an edit there rebuilds everything.

Stages
------

=============  ======================================  ================================================
Target         ORFS steps                              Our files and what they do
=============  ======================================  ================================================
``synth``      yosys canonicalize, synthesis           ``config.mk``: slang front end, no ABC adder map,
                                                       LVT and SLVT cells, flops mapped to DFFHQN only
``floorplan``  floorplan, macros, taps, grid           ``floorplan.tcl`` (5:1 core at 46%),
                                                       ``scan_swap.tcl`` (DFFHQN to SDFH), ``pins.tcl``,
                                                       ``macros.tcl``, ``taps.tcl``, ``pdn.tcl``
``gplace``     global placement                        ``scan_stitch.tcl``: twelve chains by location,
                                                       each ``scan_out`` through an AND2 with
                                                       ``scan_en``
``place``      repair, detailed placement              ``place_repair.tcl``
``cts``        clock tree and repair                   ``cts_tree.tcl`` (M5 wire RC for clock nets,
                                                       SRAM clock pins off the tree),
                                                       ``cts_repair.tcl`` (SDC read again, port
                                                       buffers, SRAM clock feeds with repeaters,
                                                       design, setup and hold repair)
``grt``        global route and repair                 ``route_margins.tcl`` (setup to 30 ps, slews
                                                       20% under the limit), ``route_report.tcl``
``route``      detailed route, fill cells              copies the result to ``5_route_pre_eco.odb``
``eco``        none of ORFS's                          ``eco.tcl`` chooses threshold-voltage swaps on
                                                       extracted parasitics, ``eco_apply.tcl`` makes
                                                       them on a fresh copy of the routed database
``final``      final report, GDS merge                 ``final_report.tcl`` (SPEF read once a corner)
``views``      none of ORFS's                          ``views_abstract.tcl`` (LEF),
                                                       ``views_timing.tcl`` (one Liberty model a corner,
                                                       each in its own session),
                                                       ``views_constraints.tcl`` (SDC of each mode)
=============  ======================================  ================================================

``make signoff`` makes every stage its inputs require, then runs ``signoff run
signoff/giraffa_rpu.toml`` in full and the project's own checks (floorplan and
scan targets, clock report, reset simulation, scan-shift simulation).

The ECO stage
-------------

The ECO only exchanges a cell for its twin in the other threshold voltage
(``_L`` and ``_SL``), which has the same outline and pin shapes, so no wire is
touched. It swaps:

* the driver of each pin over its slew limit, to SLVT;
* on paths under the setup margin (5 ps), the LVT cell with the largest delay,
  to SLVT, until each path has the margin or no LVT cell left;
* on paths under the hold margin (5 ps), each data cell, the capturing register
  and the capturing register's leaf clock buffer in turn, in the other
  threshold voltage. A swap stays only where the endpoint gains, setup stays
  at least at the smaller of its old value and the margin, and the worst hold
  elsewhere gets no worse.

``eco_apply.tcl`` then checks that no instance moved, changed width or was
added, and writes the database before anything extracts it. Two earlier forms
failed and are recorded in ``runs/backend/03_route_trial.rst`` and
``runs/backend/04_full_run.rst``: a buffer ECO with incremental global and
detailed route rerouted every net, and a database written after
``extract_parasitics`` had lost the router's patches (23,012 minimum-area
markers). Hold misses that no swap can mend need a buffer and therefore a new
route from the global-route stage.

Run time and memory
-------------------

From synthesis to the routed database on 12 threads (``runs/backend/04_full_run.rst``):
synthesis to placement about 20 minutes, clock tree 12.8 minutes, global route
15.5 minutes, detailed route 49.0 minutes with a peak of 29.8 GB. The ECO,
final stage, GDS and views take about 25 minutes, and the sign-off run 15
minutes on 12 jobs. Detailed routing on 6 threads took 93 minutes and 27.4 GB
(``runs/backend/03_route_trial.rst``), so two routing runs do not fit side by
side in 48 GB.
