Implementation flow
===================

The block is built by OpenROAD-flow-scripts (ORFS, in ``$FLOW_HOME``) with the
configuration in ``flow/config.mk`` and our own Tcl hooks, driven by the
project's ``Makefile``. Each stage's results lie in
``build/flow/results/asap7/giraffa_rpu/VARIANT/`` (``VARIANT`` defaults to
``base``), and a stage runs again only when the content of its inputs changes:
the key of each stage is a hash of its input files and of the key of the stage
before it (``build/flow/stamps``). Synthesis is keyed by the RTL, the SDC and
``flow/config.mk``. The floorplan, and so every later stage, is keyed by the
synthesized netlist (``1_2_yosys.v`` and ``1_synth.sdc``) and
``flow/config.mk``, and not by the RTL, so an RTL edit that leaves the netlist
as it was redoes synthesis alone. Since the netlist is known only after
synthesis, each stage target synthesizes first and then makes its stage in a
second make (``make floorplan`` runs ``make floorplan-stage``, and so on). An
edit of ``flow/config.mk`` still rebuilds everything.

Stages
------

=============  ======================================  ================================================
Target         ORFS steps                              Our files and what they do
=============  ======================================  ================================================
``synth``      yosys canonicalize, synthesis           ``config.mk``: slang front end, no ABC adder map,
                                                       LVT and SLVT cells, flops mapped to DFFHQN only
``floorplan``  floorplan, macros, taps, grid           ``floorplan.tcl`` (5:1 core at 46%, held at
                                                       the 303 rows of the RTL freeze),
                                                       ``scan_swap.tcl`` (DFFHQN to SDFH), ``pins.tcl``,
                                                       ``macros.tcl``, ``taps.tcl``, ``pdn.tcl``
``gplace``     global placement                        ``scan_stitch.tcl``: twelve chains by location,
                                                       each ``scan_out`` through an AND2 with
                                                       ``scan_en``
``place``      repair, detailed placement              ``place_repair.tcl``
``cts``        clock tree and repair                   ``cts_tree.tcl`` (M5 wire RC for clock nets,
                                                       SRAM clock pins off the tree),
                                                       ``scan_restitch.tcl`` (chains again by clock
                                                       leaf, ``4_scan_chains.txt``),
                                                       ``cts_repair.tcl`` (SDC read again, port
                                                       buffers, SRAM clock feeds with repeaters,
                                                       design repair with nets above 40 loads
                                                       split, setup and hold repair with the
                                                       ``scan_in`` hold 40 ps early, then the SDC
                                                       read again)
``grt``        global route and repair                 ``route_margins.tcl`` (setup to 30 ps, slews
                                                       20% under the limit, legalizer reach
                                                       100 by 40 um), ``route_report.tcl`` (slews
                                                       repaired again after the timing repair)
``route``      detailed route, fill cells              copies the result to ``5_route_pre_eco.odb``
``eco``        none of ORFS's                          ``eco.tcl`` chooses threshold-voltage swaps on
                                                       extracted parasitics, ``eco_apply.tcl`` makes
                                                       them on a fresh copy of the routed database
``final``      final report, GDS merge                 ``final_report.tcl`` (SPEF read once a corner)
``views``      none of ORFS's                          ``views_abstract.tcl`` (LEF), ``views_scan.tcl``
                                                       (chain order), ``views_timing.tcl`` (SPEF and
                                                       Liberty, one corner a session),
                                                       ``views_constraints.tcl`` (SDC of each mode
                                                       and corner),
                                                       then the read-back checks (below)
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
* on paths under the setup margin (10 ps), the LVT cell with the largest delay,
  to SLVT, until each path has the margin or no LVT cell left;
* on paths under the hold margin (5 ps), each data cell, the capturing register
  and the capturing register's leaf clock buffer in turn, in the other
  threshold voltage. For an SRAM the buffers of its own clock branch take the
  leaf's place, from the macro's clock pin up to the branch's tap, since an
  SRAM write-data pin needs 50 ps of hold and its data cells are already LVT.
  A swap stays only where the endpoint gains, setup stays at least at the
  smaller of its old value and the margin, and the worst hold elsewhere gets
  no worse.

``eco_apply.tcl`` then checks that no instance moved, changed width or was
added, and writes the database before anything extracts it. Two earlier forms
failed and are recorded in ``runs/backend/03_route_trial.rst`` and
``runs/backend/04_full_run.rst``: a buffer ECO with incremental global and
detailed route rerouted every net, and a database written after
``extract_parasitics`` had lost the router's patches (23,012 minimum-area
markers). Hold misses that no swap can mend need a buffer and therefore a new
route from the global-route stage.

Functional ECO of release 1.2
-----------------------------

Release 1.2 added SNAPCLR (*Giraffa-RPU interface*, section Counters and
snapshot) to the frozen design as a change of the release 1.1 database. From
release 1.3 the RTL carries SNAPCLR and the block is laid out from it by the
flow above, so the ECO is no longer part of the build or of CI. Its scripts and
patches stay in ``eco/`` and run at commit 6865c28, where ``rtl/``, ``tb/`` and
the flow are those of release 1.1 and the Makefile includes ``eco/eco.mk``,
which adds the ECO level ``giraffa_rpu_eco1`` (``FLOW_VARIANT`` eco1):

==================  ==========================================================
Target              What it does
==================  ==========================================================
``eco-sources``     copies ``rtl/`` and the bench to ``build/eco1/src`` and
                    applies ``eco/rtl.patch`` and ``eco/tb.patch``
``eco-synth``       synthesizes the patched RTL with the frozen settings
                    (``flow/config.mk``, the same cells left out)
``eco-cones``       ``eco/compare.ys`` compares the frozen and the patched
                    ``rpu_ahb_regs`` register by register, with only ports and
                    register outputs named, and keeps what it cannot prove
                    equal. ``eco/cones.py`` walks the fan-in cones of those
                    registers, of the new registers and of the changed outputs
                    in the patched netlist, back to registers, macros and ports,
                    and writes the edit list ``build/eco1/edits.tcl``
``eco1``            ``eco/eco.tcl`` and ``eco/route.tcl`` on a copy of the final
                    database of release 1.1, then the stock finish and GDS steps
==================  ==========================================================

``eco/eco.tcl`` works in one session, so that the global router sees every edit:

#. The fill goes. Each cone cell is created under its synthesized name with the
   prefix ``eco1_``, and each leaf is found in the database by the name of its
   register, macro or port (an input port's loads go behind its input buffer).
   Each changed register takes its new D net, and each changed output keeps its
   output buffer, whose input takes the new net.
#. Every cell that then drives nothing goes, back to registers, ports and macros.
#. Each new register becomes the scan flop of its drive and is clocked and
   scan-enabled from the nets of a register of its own clock found behind its D
   pin (or ahead of its output). It follows that register in its chain, so the
   link stays on one leaf buffer, and ``4_scan_chains.txt`` of the variant gives
   the new order. The six new registers are all on ``hclk`` and join chain 0.
#. The new cells start at the mean place of the cells they connect to and are
   legalized with every other cell locked. The script stops if any start cell
   moved.
#. Repair sees only the ECO's endpoints. Every other endpoint keeps the timing of
   the routed start, which a placement estimate does not reproduce, so its paths
   are set false for this session only and the SDC is written out as it came in.
   Start cells and untouched nets are set dont_touch, so repair can only size new
   cells and buffer new nets (setup margin 10 ps, hold margin 15 ps, as in the
   tree stage).
#. The wires of every net whose pins changed go, and so do those of every cell
   that stands beside a new cell (in its row or the rows above and below). With
   only the first kind open, detailed routing stopped twice in its second
   iteration with ``DRT-1231`` (no access point) on the scan enable pins of two
   untouched flops beside new cells.

``eco/route.tcl`` then finds the pin access points again, routes in detail and
fills. The figures of each run are in ``runs/release_1.2.rst``.

Hold repair margins
-------------------

The hold repair runs twice: in the tree stage on the placement estimate of the
parasitics, and in the global-route stage on the global-route estimate, each
with ``HOLD_SLACK_MARGIN`` (15 ps, ``flow/cts.mk``) above the 8 ps hold
uncertainty of the SDC. The margin has to cover how far an endpoint's hold slack
falls from the repair's estimate to the extraction at sign-off.
``make report-hold-drift`` measures that fall: ``scripts/hold_drift/slacks.tcl``
writes the hold slack of every register data pin and SRAM input at the fast
corner (one corner loaded, ``constraints/flow.sdc`` so that D and SI are both
timed), once on the placement estimate and once on a sign-off run's extracted
SPEF, and ``scripts/hold_drift/compare.py`` sets them side by side. On release
1.0 (17,171 endpoints; figures in ps, extracted minus estimated, over the
endpoints whose estimated slack was under 40 ps, which are the ones the repair
works on):

=======================  =====  ===========  ===========  ===========  ======
Estimate from            Pins   Endpoints    1% lowest    0.1% lowest  Lowest
=======================  =====  ===========  ===========  ===========  ======
``4_cts.odb``            SI     8,010        -7.7         -13.0        -20.1
``4_cts.odb``            D      4,330        -5.9         -13.4        -23.1
``4_cts.odb``            SRAM   290          -28.5        -29.3        -29.3
``6_final.odb``          SI     8,011        -8.8         -16.1        -25.9
``6_final.odb``          D      4,238        -6.5         -10.9        -14.1
``6_final.odb``          SRAM   259          -20.9        -24.4        -24.4
=======================  =====  ===========  ===========  ===========  ======

The first three rows are the drift that the tree stage's repair has to cover:
its own estimate (``4_cts.odb``) against the extraction of the routed layout.
The last three time the final database itself on the placement estimate, so
they show the error of the estimate alone, with the placement and netlist
equal. The median drift is within 0.5 ps of zero in every row. The register
pins, which take 97% of the endpoints, fall by 13.4 ps at most in 999 cases of
1,000; 15 ps covers that with 1.6 ps to spare, and the rest is left to the
second repair. The SRAM write-data and address pins fall by up to 29 ps: their
nets run from the logic to pins on the macros' west edges, and the placement
estimate undercounts those long wires. A margin that covered them everywhere
would be about twice as large and add buffers on thousands of register
endpoints; instead the global-route repair, whose estimate follows the routed
layers, takes them up again (in release 1.0 it added 633 hold buffers, in
release 1.1 201, the first ones on SRAM ``wd_in`` pins, and in release 1.3 398).
The drift from the global-route estimate was not measured: ``read_guides``
outside the flow does not allow parasitics to be estimated from the guides
(GRT-0008), so that session would have timed the placement estimate again. The
margin therefore stays at 15 ps, derived as above rather than changed.

On the layout of release 1.1, whose chains are stitched by clock leaf, the
same report on the final database (12,277 endpoints under 40 ps) gave a 0.1%
lowest drift of -8.4 ps on SI pins (7,792), -12.7 ps on D pins (4,211) and
-31.5 ps on the SRAM pins (274). The register pins still lie within the
margin, while the SRAM pins are again left to the second repair. The lowest
SI drift there, -22.2 ps, belongs to the worst hold path of that release
(*Release 1.1*, Worst hold paths).

Release 1.3 adds two settings to the tree stage's repair in
``flow/cts_repair.tcl``. The first layout of release 1.3 (flow of 22a11df)
passed the repair on placement parasitics and then missed two sign-off items:

* ``repair_design`` splits every net above 40 loads. On that layout 23 pins of
  one net of 89 loads, packed into a 25 x 6 um cluster and routed on the lower
  metals, were extracted at up to 329.7 ps of slew at FF against the 320 ps
  limit, where the placement estimate gave 110.7 ps. Of the 1,336 nets of
  20 loads or more, every net above 40 loads reached 190 to 330 ps, and none of
  40 or fewer passed 277 ps.
* The ``scan_in`` ports are repaired for hold with their minimum input delay
  40 ps early, and the SDC is read again after the repair. A ``scan_in`` link
  runs from its port buffer at the west edge to a chain head that can lie far
  inside the block. On that layout ``scan_in[3]`` to its chain head
  ``u_sequencer.x_measured_q[76]`` had -3.3 ps of hold at FF at sign-off against
  an estimate of +35.0 ps on the final database. The extraction of the flow took
  28 ps of that (the largest drop of a register pin in
  ``make report-hold-drift``), and sign-off's port budget 10 ps more, so the
  15 ps margin does not cover such a link.

On the release 1.3 layout the tree stage's ``repair_design`` found 216 drivers
above 40 loads, and its hold repair inserted 1,121 hold buffers. The
global-route repair added 398 more. On the sign-off parasitics of the record run
the worst hold from a ``scan_in`` port is +34.5 ps at FF in ``func`` and +43.0 ps
in ``shift``.

The global-route stage repairs slews twice. The stock step's ``repair_design``
runs before its timing repair, which resizes and buffers without the slew margin.
On the third layout of release 1.3 that left one net at 313 ps on the global-route
estimate, which extraction put at 358 ps against the 320 ps limit at SS.
``route_report.tcl`` therefore runs ``repair_design`` again, with the same
20% margin, after the timing repair, legalizes and routes the changed nets again.
On the record run's layout it found 6 nets and inserted 11 buffers, and the worst
slew at SS at sign-off was 319.4 ps (``u_operands.operand[0].a_q[23]``), 0.6 ps
under the limit. The estimate of that pin was not examined.

Hand-off views
--------------

``make views`` remakes the final database where its inputs require and then
runs ``make views-only``, which has no prerequisites and can be run on a
finished build. It writes the views from ``6_final.odb`` into ``build/views/``
(``VIEWS=DIR`` puts them elsewhere), keeps the session logs in
``build/views/logs/``, and ends with ``make views-check``. For release 1.0 it
took about 20 minutes on 2 threads.

The views, logs and figures quoted below come from the record run of release
1.3, the layout built by the flow of 3601b0b (*Release 1.3*,
``runs/release_1.3.rst``), called this run from here on.

==================  =======================================  ===========================  ==============
View                File in ``build/views/``                 Written by                   Committed
==================  =======================================  ===========================  ==============
GDS                 ``giraffa_rpu.gds``                      copy of ``6_final.gds``      no
LEF abstract        ``giraffa_rpu.lef``                      ``views_abstract.tcl``       ``views/``
Timing models       ``giraffa_rpu_slow.lib``,                ``views_timing.tcl``         ``views/``
                    ``_typical.lib``, ``_fast.lib``
Netlist             ``giraffa_rpu.v`` (scan inserted,        copy of ``6_final.v``        no
                    no physical-only cells)
Parasitics          ``giraffa_rpu_slow.spef``,               ``views_timing.tcl``         no
                    ``_typical.spef``, ``_fast.spef``
Constraints         ``giraffa_rpu_func_slow.sdc``,           ``views_constraints.tcl``    no
                    ``_func_typical.sdc``,
                    ``_func_fast.sdc``, and the same
                    three for ``shift``
Scan chain order    ``giraffa_rpu_scan_chains.txt``          ``views_scan.tcl``           no
==================  =======================================  ===========================  ==============

Timing models
~~~~~~~~~~~~~

Each corner is written in its own session, because with several corners
loaded the fast model takes the slow delays. The SPEF of the corner is
extracted in the same session. The kit has one set of extraction rules, so
the three SPEF files hold the same parasitics.

The models are written from ``constraints/func.sdc`` with two changes, both
found for release 1.0 by writing the slow model several ways on one database:

* The ``set_driving_cell`` lines are left out. With them, every arc carries the
  driver's delay, which the next level adds again (the ``clk`` insertion delay
  rose by 19.9 ps and each ``clk`` clock-to-output arc by 20.3 ps).
* The SDC is read as before the clock tree, so that the port budgets have no
  reference pin, and the clocks are propagated afterwards. With the reference
  pins the clock-to-output arcs came out 9 to 13 ps higher on the streams and
  22 to 28 ps higher on ``ahb_hrdata``. Without them the arcs are the same as
  with no budget at all, and the setup and hold arcs are the same either way.

The timing derates of the SDC do not enter the model (it came out the same
without them), so the next level applies its own. After writing, the supply
ports, which ``write_timing_model`` lists as signal inputs, become ``pg_pin``
groups with a ``voltage_map``, and the cell area becomes that of the die
(34,529.304 um2) instead of the sum of its instance areas that
``write_timing_model`` gives (15,978 um2 on release 1.1).

The models describe the functional mode:

===============================================  ===============================================
Ports                                            Arcs
===============================================  ===============================================
``clk``, ``hclk``                                clock pins with minimum and maximum insertion
                                                 delay
143 inputs of ``clk``, 24 of ``hclk``            setup and hold against their clock
(``scan_in`` included)
131 outputs of ``clk``, 32 of ``hclk``           clock to output, a table over the load
``scan_en``                                      none (held at 0 in ``func``)
``scan_out[11:0]``                               none (held low through the AND2 while
                                                 ``scan_en`` is 0)
``ahb_hreadyout``, ``ahb_hresp``                 none (constant outputs)
``ahb_htrans[0]``, 29 bits of ``ahb_hwdata``     none (unread inputs)
===============================================  ===============================================

Setup and hold are scalar values at an ideal input slew. Shift timing is not
modelled. The SRAM macros have a typical Liberty view only, which each corner's
session reads as the flow does. No path runs from an input port to an SRAM pin
or from an SRAM pin to an output port (``find_timing_paths`` on this run's final
database, with the slow SPEF and SDC of the views, found none for setup or hold,
while it found paths to and from the SRAM pins elsewhere), so no arc of the
models rests on the SRAM view.

Constraints
~~~~~~~~~~~

``constraints/func.sdc`` and ``shift.sdc`` count each port budget from the mean
clock arrival at the registers, which they find when the SDC is read and name
through a reference pin inside the block. ``views_constraints.tcl`` writes one
SDC per mode and corner in which every reference pin is replaced by a plain
number from the ideal clock edge. An input delay holds the budget plus the mean
arrival of its clock at that corner, an output delay the budget minus it. Each
of the six sessions reads the libraries of its corner as ``views_timing.tcl``
does, the final database and the SPEF of that corner from the views folder.
The clocks, drivers, loads, derates, case analysis and exceptions are written
as ``write_sdc`` gives them. The mean arrivals on this run were:

===========  ==========  ==========  ==========
Mode, clock  Slow        Typical     Fast
===========  ==========  ==========  ==========
func, clk    308.01 ps   237.48 ps   198.60 ps
func, hclk   79.03 ps    59.11 ps    48.00 ps
shift, clk   309.94 ps   240.02 ps   202.01 ps
shift, hclk  79.03 ps    59.11 ps    48.00 ps
===========  ==========  ==========  ==========

The AHB-Lite inputs (1,250 ps budget, 0 minimum) thus get 1,329.03 ps maximum
and 79.03 ps minimum delay in ``giraffa_rpu_func_slow.sdc``, and 1,298.00 ps and
48.00 ps in ``giraffa_rpu_func_fast.sdc``. The SDC as written with its reference
pins is kept in ``logs/`` for comparison.

Each file must be timed at its own corner. A file with the arrivals of one
corner, timed at another, moves every port by the difference (109 ps on
``clk``). The slow functional SDC timed at the fast corner gave -79.3 ps hold on
the output stream (``make views-check-bad`` below), where the fast one gives
+30.1 ps.

Note that the mean lies midway between the early and late arrival at the
registers, while sign-off takes the early or late arrival of the reference
register itself. The view SDCs therefore differ from sign-off by that spread.
On this run ``ahb_haddr[2]`` had +52.3 ps hold at the slow corner with
``giraffa_rpu_func_slow.sdc`` and +44.2 ps on the sign-off parasitics of the same
database (``make report-clock-groups``). Its reference register,
``u_ahb_regs.snap_conflicts_q[4]`` (``timing/func/SS/sta.tsv``), has an early
arrival of 70.9 ps there against the 79.03 ps mean.

Scan chain order
~~~~~~~~~~~~~~~~

``views_scan.tcl`` takes the order from ``4_scan_chains.txt`` of the results
folder, which is the order after the tree stage (*Scan and reset checks*, Order
by clock leaf). It follows every link in the final database through buffers,
inverters and the ``scan_out`` gate, and stops on any link that is not where
the file puts it. It writes one line a chain (number, length, ``scan_in`` and
``scan_out`` ports, clock, polarity at ``scan_out``) and then one line a cell
from ``scan_in`` (instance as in the netlist, cell, polarity at its SI). A
polarity of ``+`` is the bit shifted into ``scan_in``, ``-`` its inverse. SDFH
has QN only, so every flop inverts, and on this run no link holds an inverter.
Chains 1, 4 and 8 (731 flops) and chain 0 (189) invert end to end, the others
(732) do not.

Read-back checks
~~~~~~~~~~~~~~~~

``make views-check`` reads every view back and prints one line a view. All
checks run even when one fails, and the target fails on any ``FAIL``, a
session that does not finish, or a missing or empty file.

=======================  ==========================  ==================================================
View                     Tool                        Passes when
=======================  ==========================  ==================================================
LEF                      OpenROAD, kit tech LEF      it reads without warning, the macro is a BLOCK of
                                                     the die's size, its signal pins are the
                                                     database's ports, each with a shape, and it has
                                                     supply pins and obstructions
Liberty (each)           OpenROAD                    it reads without warning, its ports are the
                                                     database's, ``clk`` and ``hclk`` are clocks with
                                                     setup, hold, clock-to-output and insertion delay
                                                     arcs, and its arcs are those of the other models
Liberty corners          OpenROAD                    the ``clk`` insertion delay falls from slow to
                                                     typical to fast
SPEF (each)              OpenROAD, final database    it reads without warning and annotates at least
                                                     99% of the drivers (the rest drive no routed net,
                                                     such as unread inputs and spare SRAM outputs)
SDC (each)               OpenROAD, netlist           it reads without warning or error, defines ``clk``
                                                     and ``hclk`` and has no reference pin left
SDC slow and fast        Tcl, text of both files     in each mode every port delay differs between the
                                                     slow and fast SDC, by one amount for all ports of
                                                     a clock, and the slow arrival is the later one
SDC port timing (each)   OpenROAD, final database,   the worst setup and hold slack of the paths from
                         libraries and SPEF of the   the input ports and to the output ports is not
                         SDC's corner                negative
Netlist                  yosys, kit SS Liberty and   it holds the module ``giraffa_rpu`` alone, links,
                         SRAM Liberty as black       and its cells, SRAM macros and scan flops number as
                         boxes                       in the database
Scan chains              yosys netlist               there are as many chains as ``scan_in`` bits, each
                                                     cell is a scan flop of the netlist listed once,
                                                     and the lengths add up to the scan flop count
GDS                      KLayout                     its one top cell is ``giraffa_rpu`` and its
                                                     bounding box is the die
=======================  ==========================  ==================================================

On the final database of this run::

    PASS  giraffa_rpu.lef                BLOCK 411.210 x 83.970 um, 377 signal and 2 supply pins, 13 obstructions
    PASS  giraffa_rpu_slow.lib           377 ports, 167 setup, 167 hold and 163 clock-to-output arcs
    PASS  Liberty corners                clk insertion delay 322.2 ps slow, 255.9 ps typical, 219.2 ps fast
    PASS  giraffa_rpu_slow.spef          99.69% of 77422 drivers annotated (at least 99%)
    PASS  giraffa_rpu_func_slow.sdc      read on the netlist, clocks clk hclk, 748 port delays
    PASS  Arrivals func slow and fast    748 port delays, later at slow by hclk 31.03 ps, clk 109.42 ps
    PASS  Arrivals shift slow and fast   748 port delays, later at slow by hclk 31.03 ps, clk 107.93 ps
    PASS  giraffa_rpu.v                top giraffa_rpu, 76460 cells, 6 SRAM macros, 8238 scan flops, 377 port bits
    PASS  giraffa_rpu_scan_chains.txt  12 chains of 189, 731, 732 cells, 8238 in all
    PASS  giraffa_rpu.gds              top giraffa_rpu, bounding box 411.210 x 83.970 um equal to the die, 177 cells
    VIEWS CHECK PASS: .../views

The typical and fast lines match the slow ones, and every SDC passes the same
way. Each SDC timed at its own corner gave these worst slacks on the port
paths (with the port):

=============  ============================  ========================  =============================  ============================
SDC            Input setup (ps)              Input hold (ps)           Output setup (ps)              Output hold (ps)
=============  ============================  ========================  =============================  ============================
func slow      +71.5 (``m_axis_tready``)     +52.3 (``ahb_haddr[2]``)  +147.2 (``s_axis_tready``)     +69.0 (``m_axis_tdata[90]``)
func typical   +204.7 (``m_axis_tready``)    +33.0 (``ahb_haddr[2]``)  +263.6 (``s_axis_tready``)     +44.7 (``m_axis_tdata[68]``)
func fast      +278.3 (``m_axis_tready``)    +21.1 (``ahb_haddr[2]``)  +328.4 (``s_axis_tready``)     +30.1 (``m_axis_tdata[68]``)
shift slow     +6,469.5 (``m_axis_tready``)  +52.3 (``ahb_haddr[2]``)  +6,496.7 (``ahb_hrdata[1]``)   +79.0 (``m_axis_tdata[90]``)
shift typical  +6,602.2 (``m_axis_tready``)  +33.0 (``ahb_haddr[2]``)  +6,623.8 (``ahb_hrdata[28]``)  +50.7 (``m_axis_tdata[68]``)
shift fast     +6,674.9 (``m_axis_tready``)  +21.1 (``ahb_haddr[2]``)  +6,692.1 (``ahb_hrdata[28]``)  +33.5 (``m_axis_tdata[68]``)
=============  ============================  ========================  =============================  ============================

``make views-check-bad`` has ``flow/views_bad.py`` plant bad views next to the
built ones (in ``build/views-bad/``) and requires each to fail: an empty LEF
and slow SPEF, a typical Liberty and SPEF cut in half, a fast model that is the
slow one renamed, a slow functional SDC with a delay on a port that does not
exist, a slow shift SDC that is the fast one copied, a fast functional SDC that
is the slow one copied, a netlist with one buffer fewer and a second module, a
chain file short of one cell, and a GDS whose top cell is renamed. The
untouched slow model, fast SPEF and fast shift SDC must pass, and so must the
port timing of that SDC. The port timing at the slow corner fails on the missing
SPEF. The typical SPEF cut in half now reads with half its drivers annotated, so
its own line fails, and the functional port timing at that corner fails with it,
while the shift port timing there passes. In the same run it gave::

    FAIL  giraffa_rpu.lef                missing or empty
    FAIL  giraffa_rpu_typical.lib        does not read: [ERROR STA-0164] .../giraffa_rpu_typical.lib line 3569, syntax error
    FAIL  Liberty corners                clk insertion delay 322.2 ps slow, 322.2 ps fast
    FAIL  giraffa_rpu_slow.spef          missing or empty
    FAIL  giraffa_rpu_typical.spef       50.80% of 77422 drivers annotated (at least 99%)
    FAIL  giraffa_rpu_func_slow.sdc      1 warnings or errors, first: [WARNING STA-0366] port 's_axis_tuser' not found.
    FAIL  Arrivals func slow and fast    the files constrain different ports
    FAIL  Arrivals shift slow and fast   748 of 748 port delays are equal
    FAIL  Port timing func slow          no SPEF giraffa_rpu_slow.spef
    FAIL  Port timing func typical       outputs hold -2.1 ps at m_axis_tdata[15]
    FAIL  Port timing func fast          outputs hold -79.3 ps at m_axis_tdata[68]
    FAIL  Port timing shift slow         no SPEF giraffa_rpu_slow.spef
    PASS  Port timing shift typical      inputs setup +6601.0 ps (m_axis_tready), inputs hold +31.9 ps (hresetn), ...
    PASS  Port timing shift fast         inputs setup +6674.9 ps (m_axis_tready), inputs hold +21.1 ps (ahb_haddr[2]), ...
    FAIL  giraffa_rpu.v                modules spare_cells, giraffa_rpu, not giraffa_rpu alone, 76459 cells, the database has 76460
    FAIL  giraffa_rpu_scan_chains.txt  chain 5 lists 731 cells under a length of 732
    FAIL  giraffa_rpu.gds              top cells giraffa_rpu_spare, not giraffa_rpu alone
    VIEWS CHECK FAIL: .../views-bad

Committed views
~~~~~~~~~~~~~~~

The LEF abstract and the three Liberty models are committed in ``views/`` so
that the chip can be integrated without building the block. ``make
views-commit`` copies them from ``build/views/`` once ``views-check`` has
passed there, and is run after a full ``make signoff``. The sign-off check
``rebuilt`` (``[[rebuilt]]`` in ``signoff/giraffa_rpu.toml``) then holds the
committed files equal to the ones just built. The GDS, netlist, SPEF, SDC and
chain files are rebuilt by every run and are not committed.

Thread counts
-------------

The Makefile runs the stages from global route on, the views included, at
``ROUTE_THREADS`` (14, as release 1.1 was built), whatever ``NUM_CORES`` says.
``NUM_CORES`` sets the threads of synthesis to the clock tree and the jobs of
``signoff run``. Release 1.3 has no ECO level, so no other count is pinned.
Release 1.2's ECO stages ran at 12 threads (``ECO_THREADS`` at 6865c28, as its
committed views were built). Detailed routing and repair split their work by
thread, and ``rebuilt`` holds the committed views byte-equal to the rebuilt
ones, so the count is pinned rather than left to the machine. Whether another
count would give a different database was not settled: the one comparison made
(*Release 1.2*, ``runs/release_1.2.rst``, Release runs) also had the settings
clash described there. Release 1.1 at ae57225 predates the pin and was built and
repeated at ``NUM_CORES=14``.

Run time and memory
-------------------

In the record run of release 1.3 global route took 10.0 minutes and detailed
route 27.1 minutes on 14 threads, with a peak of 29.8 GB. The ECO, final stage
and GDS took 4.5 minutes and the views and their read-back 9.7 minutes. The
earlier stages were not run again for this layout: on the third layout, the
floorplan to placement took 9.1 minutes and the clock tree 7.8 minutes on 12
threads, and its netlist is the one that the first layout synthesized (2.5
minutes on 14 threads). In the
release 1.1 run (*Release 1.1*, ``runs/release_1.1.rst``) on 14 threads,
synthesis to placement took 8 minutes, the clock tree 6 minutes, global route
6.4 minutes and detailed route 29.6 minutes with a peak of 29.9 GB. The ECO,
final stage and GDS took 4.7 minutes, the views and their read-back 9.5 minutes,
the sign-off run 11.7 minutes and the project's own checks 10.5 minutes.
Release 1.0, with the chains in placement order, needed 64 minutes of detailed
routing on 10 threads and 49 on 12 (*Full pass of the committed RTL*,
``runs/backend/04_full_run.rst``). Detailed routing on 6 threads took 93 minutes
and 27.4 GB (``runs/backend/03_route_trial.rst``), so two routing runs do not
fit side by side in 48 GB.
