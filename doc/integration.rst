Giraffa-RPU integration notes
=============================

``giraffa_rpu`` is a hard block of 411.21 x 83.97 um in ASAP7 with six SRAM
macros along its north side. In the chip it lies between two abutted
neighbours. The tracker back end sits on the north long edge and feeds the
input stream, and the Hessian accumulator sits on the south long edge and takes
the output stream. AHB-Lite, both clocks, both resets and scan come to the west
edge from a distant fabric hub. The east edge has no pins. The compute clock
``clk`` runs at 1.0 GHz and the fabric clock ``hclk`` at 400 MHz, asynchronous
to it.

The hand-off views are those that ``make views`` writes to ``build/views/``:
the LEF abstract ``giraffa_rpu.lef``, the GDS, the scan-inserted netlist
``giraffa_rpu.v``, a Liberty model and a SPEF for each corner (``_slow``,
``_typical``, ``_fast``), an SDC for each mode and corner
(``giraffa_rpu_func_slow.sdc`` to ``giraffa_rpu_shift_fast.sdc``) and the
scan chain order ``giraffa_rpu_scan_chains.txt``. The LEF and the Liberty
models are also committed in ``views/``, and the sign-off holds them equal to
the built ones. What each view holds and how it is read back is described in
*Implementation flow* (``flow.rst``), section Hand-off views.

The views to integrate are those of release 1.3 (``views/`` and
``build/views/``), a new layout of the block from its RTL on the outline and
pins of releases 1.1 and 1.2. Its LEF is byte-equal to those of releases 1.1
and 1.2, and the ID register reads the same value as in release 1.2 (section
AHB-Lite window). Release 1.1's views stay in ``views/release_1.1/`` and
release 1.2's in ``views/release_1.2/``.

Unless a line names another source, the figures here come from the record run
of release 1.3 (*Release 1.3*, ``runs/release_1.3.rst``, flow of 3601b0b). Its
sign-off ended with ``SIGNOFF PASS giraffa_rpu: 29 passed; not applicable:
frozen, antenna, levels, faults, record``, and every project check that
``make signoff`` runs after it passed. A few figures were measured on the layout
of release 1.0 only, and each says so where it appears. SS is the slow corner
(0.63 V, 100 C), TT the typical one (0.70 V, 25 C) and FF the fast one (0.77 V,
0 C). Figures marked *estimate* rest on the abstract SRAM models (section What
rests on the SRAM models).

Outline and placement
---------------------

=================  ===========================================  ==================
Box                Corners (um)                                 Read from
=================  ===========================================  ==================
Macro ``SIZE``     (0, 0) to (411.21, 83.97)                    ``giraffa_rpu.lef``
Die                (0, 0) to (411.21, 83.97), 34,529.3 um2      ``6_final.odb``
Core               (1.08, 1.08) to (410.13, 82.89), 303 rows    ``6_final.odb``
=================  ===========================================  ==================

The LEF gives ``FOREIGN giraffa_rpu 0 0`` and no ``ORIGIN``, so the placement
origin is the lower-left corner of the die, which is also the database's
origin. The core is 409.05 x 81.81 um and stands 1.08 um inside the die on every
side. How it was sized is in *Floorplan, pins and power grid*
(``floorplan.rst``), section Outline.

The block must be placed R0 (N). The LEF states no ``SYMMETRY``. Besides the
pin sides, which follow the neighbours above, R0 is the only orientation that
keeps the pins on the platform's routing tracks. The pins sit on the M4 and M5
tracks (pitch 0.048 um, offset 0.012 um) and on the M6 and M7 tracks (pitch
0.064 um, offset 0.016 um), counted from the block's origin. After a mirror
about either axis, no origin puts both layers of an edge on their tracks at
once, because 411.21 and 83.97 um leave different remainders on the two
pitches. A quarter turn would put every pin on a layer of the wrong
direction. With R0 the origin must lie on a multiple of 0.192 um in x and in y
(the common multiple of the two pitches). Every pin then lands on the parent's
tracks, which the platform lays from the die origin with the same pitches and
offsets.

Pins
----

``flow/pins.tcl`` places the pins after the macros and fixes them. Each group
alternates between two layers pin by pin, so the pins of one layer are twice the
listed pitch apart. Positions are pin centres along the edge. Every pin touches
the die edge and is 0.192 um deep. M4 and M5 pins are 0.024 um wide, M6 and M7
pins 0.032 um. The LEF and the final database agree on all 379 pins (every
rectangle was compared).

The north edge (y = 83.97 um) faces the tracker back end. From west to east:

=================================  ====  ============  ===========  ==========  ======================
Group                              Pins  First x (um)  Last x (um)  Pitch (um)  Layers
=================================  ====  ============  ===========  ==========  ======================
``s_axis_tdata[0]`` to ``[63]``    64    120.156       202.960      1.314       even bits M5, odd M7
``s_axis_tvalid``                  1     204.300                                M5
``s_axis_tlast``                   1     205.584                                M7
``s_axis_tready`` (out)            1     206.940                                M5
``s_axis_tdata[64]`` to ``[127]``  64    208.208       291.036      1.315       even bits M7, odd M5
=================================  ====  ============  ===========  ==========  ======================

The south edge (y = 0) faces the Hessian accumulator. It repeats the north
edge's positions and layers with ``m_axis_*`` in place of ``s_axis_*``, so
``m_axis_tdata[0]`` lies at x = 120.156 um on M5 and ``m_axis_tready`` (in)
at x = 206.940 um on M5. Both spans are centred on the strip and keep 20 um
clear of the pose banks (*Floorplan, pins and power grid*, Pin plan). The step
between neighbouring pins varies from 1.268 to 1.364 um, since each pin snaps
to its layer's track.

The west edge (x = 0) takes the fabric hub's wires. From south to north, with
the layers alternating M4 and M6 from ``scan_out[0]`` on M4:

========================  ====  ============  ===========  ============
Group                     Pins  First y (um)  Last y (um)  First layer
========================  ====  ============  ===========  ============
``scan_out[0:11]``        12    2.076         5.520        M4
``scan_in[0:11]``         12    5.820         9.296        M4
``scan_en``               1     9.612                      M4
``clk``                   1     9.936                      M6
``rst_n``                 1     10.236                     M4
``hclk``                  1     10.512                     M6
``hresetn``               1     10.860                     M4
``ahb_haddr[0:11]``       12    11.152        14.604       M6
``ahb_hrdata[0:31]``      32    14.928        24.636       M6
``ahb_hready``            1     24.912                     M6
``ahb_hreadyout``         1     25.260                     M4
``ahb_hresp``             1     25.552                     M6
``ahb_hsel``              1     25.884                     M4
``ahb_hsize[0:2]``        3     26.192        26.832       M6
``ahb_htrans[0:1]``       2     27.132        27.408       M4
``ahb_hwdata[0:31]``      32    27.756        37.456       M4
``ahb_hwrite``            1     37.788                     M4
========================  ====  ============  ===========  ============

The 115 west pins have a mean pitch of 0.313 um, with steps from 0.268 to
0.356 um. They stop 2 um under the keep-out of ``u_obs_buf0``.

Routing over the block
----------------------

Signals inside the block use M2 to M7, and the layout has no signal wire on
M1, M8 or M9. M8 and M9 carry the block's own grid (``flow/pdn.tcl``):
horizontal M8 straps 1.6 um wide every 5.4 um, and vertical M9 straps 1.6 um
wide every 10.8 um, which are the supply pins. VDD and VSS
alternate on both layers.

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``
(``flow/views_abstract.tcl``), which adds one comment line at the top naming
the script. It obstructs every layer from M1 to M9, and the four
threshold-voltage layers, over the whole block, so the parent can route nothing
over it below the Pad layer, and wires between the west end and the far side of
the strip must go around it. The grid takes only 3.2 um of every 10.8 um on M8
and of every 21.6 um on M9, but the abstract does not offer the tracks between
the straps.

Each obstruction is the rectangle (0, 0) to (410.13, 83.97) um, so it ends at
the core's east edge and not at the die edge, because the writer bloats the
bounding box of the block's shapes. The GDS holds nothing east of
x = 410.13 um but the die area layer (235/0), so a parent wire in that
1.08 um strip would short nothing. We still ask the parent to treat the whole
outline as blocked.

Halo and keep-outs
------------------

Inside the block the core stands 1.08 um inside the die, which holds the pins
and keeps the first row off the edge. Each SRAM has a keep-out of 1.08 um in
which the rows are cut (``flow/floorplan.tcl``, ``flow/macros.tcl``, and
*Floorplan, pins and power grid*, Macro row). No cell and no supply wire lies
within 1.05 um of the die edge.

The block asks the parent for no halo of its own. Two rules from our floorplan
carry over to the parent's rows and channels:

* A row shorter than 14 um gets no tap cell (``flow/taps.tcl``). A gap between
  this block and another macro therefore holds at least 14 um of rows, or no
  rows at all.
* The stream neighbours abut. A neighbour that puts its matching pins at the
  same x on the same layers joins them straight across the edge. Otherwise the
  parent leaves a channel along that edge for 131 wires on M5 and M7. The west
  edge needs a channel for 115 wires on M4 and M6 over y = 2.1 to 37.8 um.

Clocks
------

Each clock tree starts at its port on the west edge, ``clk`` at y = 9.936 um and
``hclk`` at y = 10.512 um, both on M6. The ``clk`` tree spans the whole strip,
and each SRAM clock pin is fed from it by its own branch with up to four
repeaters, as *Implementation flow* (``flow.rst``) describes under Stages. The
``hclk`` tree serves the 189 registers at the west end. The two clocks are
asynchronous, and the parent must not balance one against the other.

Insertion delay to the register clock pins, in ps, from the clock reports of the
record run (``clock_report_slow.txt``, ``_typical.txt`` and ``_fast.txt``) and
the sign-off's clocks items:

=====  ======  =====  =====  =====  =====  ===========  ==========
Clock  Corner  Mean   Min    Max    Skew   Port regs    From pin
=====  ======  =====  =====  =====  =====  ===========  ==========
clk    SS      308.0  285.8  333.4  47.6   17.9 of 50   289.5
clk    TT      237.5  218.6  261.5  42.9   16.1 of 50   226.2
clk    FF      198.6  181.1  222.0  40.8   16.4 of 50   191.1
hclk   SS      79.0   76.5   82.2   5.8    3.2 of 125   65.4
hclk   TT      59.1   56.5   62.4   5.9    3.2 of 125   50.0
hclk   FF      48.0   45.3   51.3   6.0    3.3 of 125   41.7
=====  ======  =====  =====  =====  =====  ===========  ==========

Each pin's arrival is the mean of its early and late arrival. "Port regs" gives
the worst distance of a port register (586 on ``clk``, 181 on ``hclk``) from the
mean, against the sign-off limit of 5% of the period. The clock pin slew is
at most 54.7 ps at TT (limit 60 ps). In ``shift`` the port registers of ``clk``
lie within 17.9 ps of the mean at SS.

The sign-off and the clock reports drive each clock port through a
``BUFx4_ASAP7_75t_L``, as *Clocking and constraints* (``constraints.rst``) sets
under Clocks, and their figures include that cell. The last column is the mean
from the pin itself with an ideal edge, in the conditions in which the
Liberty models are written. We measured it with ``scripts/clock_report.tcl``
on the final database and SPEF of this layout and the functional SDC less its
two ``set_driving_cell`` lines, one corner a session. With the ``BUFx4`` in,
the same script gives the report means of the first columns.

The port budgets count from the mean register arrival (*Clocking and
constraints*, Port budgets). For the neighbours to get the budget that was
signed off, the parent's tree must bring the ``clk`` edge to the block's pin
earlier than to the neighbours' registers by the mean from the pin, 289.5 ps at
SS, 226.2 ps at TT and 191.1 ps at FF. A real driver at the pin adds its slew to
this (the ``BUFx4`` adds 18.5 ps at SS, its own delay included). Balance on the
mean, not on the Liberty models' ``min_clock_tree_path`` and
``max_clock_tree_path`` (249.6 and 322.2 ps on ``clk`` at SS), which are
extremes without derates. ``hclk`` needs no close balance, since the fabric
hub has 1.25 ns on its side of every AHB-Lite path.

Port timing
-----------

The budgets are in *Clocking and constraints* (Port budgets). In ``func`` the
streams, ``rst_n`` and the scan ports have 400 ps in and out on ``clk``
(``scan_in[0]`` and ``scan_out[0]`` on ``hclk``), and AHB-Lite and ``hresetn``
have 1.25 ns on ``hclk``. Minimum delays are 0. Every input is driven by a
``BUFx2_ASAP7_75t_L``, and outputs carry 4 fF (10 fF on AHB-Lite). That leaves
570 ps inside the block on ``clk`` and 1175 ps on ``hclk``.

Liberty models
~~~~~~~~~~~~~~

The models ``giraffa_rpu_{slow,typical,fast}.lib`` are written from the
functional SDC without its driving cells and with plain budgets that have no
reference pin, so no budget enters an arc (*Implementation flow*, Hand-off
views). ``VDD`` and ``VSS`` are ``pg_pin`` groups with a ``voltage_map`` at the
corner's supply (0.63, 0.70 and 0.77 V), and the cell area is that of the die,
34,529.304 um2.

The table gives, for each interface, the worst arcs of the models over its
pins, rise and fall, in ps. Setup and hold are the constraints at the clock
pin. Clock to output is read at the budget's load plus the pin's own
capacitance from the model. The last two columns count from the mean register
arrival L of the models' own conditions (the "From pin" column above).
"Inside" is the larger of setup + L and clock to output - L,
against what the budget leaves inside. "Hold margin" is L - hold - 8 ps of hold
uncertainty. Each stream row covers both directions. The input stream's clock
to output is ``s_axis_tready``, and the output stream's setup and hold are
those of ``m_axis_tready``.

=====================  ======  =====  =====  ===============  =============  ===========
Interface              Corner  Setup  Hold   Clock to output  Inside         Hold margin
=====================  ======  =====  =====  ===============  =============  ===========
Input stream           SS      40.6   218.1  674.9            385.4 of 570   63.4
Input stream           TT      4.0    169.5  503.8            277.6 of 570   48.7
Input stream           FF      -13.8  144.2  408.0            216.9 of 570   38.9
Output stream          SS      145.3  194.3  625.0            434.8 of 570   87.2
Output stream          TT      95.5   153.5  466.7            321.7 of 570   64.7
Output stream          FF      67.2   137.1  378.2            258.3 of 570   46.0
AHB-Lite, ``hresetn``  SS      287.0  0.5    468.5            403.1 of 1175  56.9
AHB-Lite, ``hresetn``  TT      205.3  5.6    333.3            283.3 of 1175  36.4
AHB-Lite, ``hresetn``  FF      161.7  9.6    260.5            218.8 of 1175  24.1
``rst_n``              SS      -34.6  139.0                   254.9 of 570   142.5
``rst_n``              TT      -51.2  126.1                   175.0 of 570   92.1
``rst_n``              FF      -59.3  118.5                   131.8 of 570   64.6
``scan_in[11:1]``      SS      -14.1  202.6                   275.4 of 570   78.9
``scan_in[11:1]``      TT      -40.2  145.7                   186.0 of 570   72.5
``scan_in[11:1]``      FF      -54.7  121.4                   136.4 of 570   61.7
=====================  ======  =====  =====  ===============  =============  ===========

By these models every interface meets its budget at every corner. Two things
set them apart from the sign-off, and the parent must allow for both.

* The models carry no derate. On the layout of release 1.0, an OpenROAD
  session on that layout's final database and SPEF, with the functional SDC
  less its driving cells and every derate set to 1.0, gave that layout's model
  figures at SS to 0.1 ps: setup 22.6 ps at ``s_axis_tdata[1]``, hold
  243.0 ps at ``scan_in[6]``, and setup 146.0 ps and hold 230.1 ps at
  ``m_axis_tready``. With the SDC's 5% derates (10% on the SRAMs) these became
  49.2, 260.8, 179.5 and 247.4 ps. That layout's models gave a clock to output
  at SS within 3 ps of the session's nominal figures (622.1 against 622.3 ps at
  ``m_axis_tvalid``, 653.5 against 656.4 ps at ``s_axis_tready``), and the
  derated ones were 653.4 and 689.2 ps. The models of release 1.3 were not
  compared in this way. A parent that times the block by its models must add
  the OCV derates to the block's arcs and checks itself.
* The models' setup and hold are those of an ideal input edge, since the
  driving cells are stripped, but the sign-off drives every input through a
  ``BUFx2`` and its hold at the inputs counts on it. On release 1.0, with an
  ideal driver and the derates, the same session gave hold at FF of -7.4 ps on
  ``scan_in[11:1]`` and -0.5 ps on ``m_axis_tready``, against +3.6 and +9.0 ps
  with the driver, and every other input kept at least 12.6 ps. In release 1.3
  the hold at FF with the driver is 13.8 ps on ``s_axis_tdata[32]``, 27.3 ps on
  ``m_axis_tready`` and 34.5 ps on ``scan_in[11:1]`` (Flat sign-off), and the
  ideal driver has not been tried. The parent must therefore drive every input
  no faster than a ``BUFx2``. A neighbour that drives a stream input from a
  strong register straight across the abutted edge needs a hold buffer.

The models have one clock-to-output value per output, so they do not show
output hold. They are written from ``func.sdc`` only, so ``shift`` is timed by
the ``giraffa_rpu_shift_*.sdc`` files (see Scan).

View SDCs
~~~~~~~~~

``giraffa_rpu_func_slow.sdc``, ``_func_typical.sdc`` and ``_func_fast.sdc``,
and the same three for ``shift``, are the mode SDCs written flat for each
corner, with their clocks, drivers, loads, derates and exceptions. Each port
delay is a plain number from the ideal clock edge at the port. An input delay
is the budget plus the mean register arrival of its clock at that corner
(``BUFx4`` driver included), and an output delay is the budget minus it. In
``func`` these arrivals are the means under Clocks, 308.01, 237.48 and
198.60 ps on ``clk`` and 79.03, 59.11 and 48.00 ps on ``hclk`` at SS, TT and
FF. ``shift`` has the same on ``hclk`` and 309.94, 240.02 and 202.01 ps on
``clk``. The ``clk`` inputs thus have 708.01 ps maximum and 308.01 ps minimum
delay in ``giraffa_rpu_func_slow.sdc``, and 598.60 and 198.60 ps in
``giraffa_rpu_func_fast.sdc``.

Each file must be timed at its own corner, with that corner's libraries and
SPEF. At another corner every port moves by the difference in arrival, up to
109.4 ps on ``clk``.

The sign-off does not count from the mean but from the arrival of one
reference register, late for setup and early for hold. Against the sign-off,
the view SDCs therefore show every input better, and every output worse, by
the distance of that arrival from the mean. It is 25.5, 19.1 and 15.7 ps on
``clk`` at SS, TT and FF, and 8.1, 5.9 and 4.6 ps on ``hclk``. Worst port
slack in ``func``, in ps, as view SDC of the corner / sign-off:

=============  ===================  =============  =============  =============
Check          Port                 SS             TT             FF
=============  ===================  =============  =============  =============
Input setup    ``m_axis_tready``    71.5 / 46.0    204.7 / 185.7  278.3 / 262.7
Input hold     AHB-Lite             52.3 / 44.2    33.0 / 26.9    21.1 / 16.3
Output setup   ``s_axis_tready``    147.2 / 172.7  263.6 / 282.6  328.4 / 344.1
Output hold    ``m_axis_tdata``     69.0 / 94.4    44.7 / 63.8    30.1 / 45.8
=============  ===================  =============  =============  =============

The input hold row is that of ``ahb_haddr[2]``, the lowest input hold in every
view SDC. In the sign-off the ``clk`` inputs have less hold than these, but the
view SDCs raise them by more than the ``hclk`` inputs. The ``shift`` SDCs differ
from the sign-off in the same way.

The sign-off's figures are binding, so take the port margins from the table
under Flat sign-off and not from a view SDC. The lowest input hold at FF is
13.8 ps on ``s_axis_tdata[32]``, not 21.1 ps, so the driver rule under Port
timing still applies. Where a view SDC gives an output less slack than the
sign-off, the difference is the SDC's pessimism and needs no fix. To get the
sign-off's own figures, time the block with ``constraints/func.sdc`` or
``shift.sdc``, which name the reference registers through their clock pins.

Flat sign-off
~~~~~~~~~~~~~

The binding figures are the sign-off's own slacks of the flat layout against the
budgets, with derates and drivers, read from ``timing/func/{SS,TT,FF}/sta.tsv``
of the record run. Worst slack in ps:

========================  ========  ========  ========  =======  =======  =======
Ports                     Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
========================  ========  ========  ========  =======  =======  =======
``s_axis_*`` in           179.0     294.6     356.2     42.2     25.7     13.8
``s_axis_tready``         172.7     282.6     344.1     228.9    163.9    128.2
``m_axis_*`` out          227.0     324.2     378.9     94.4     63.8     45.8
``m_axis_tready``         46.0      185.7     262.7     63.7     45.0     27.3
``rst_n``                 255.1     350.7     402.6     98.4     59.2     37.5
AHB-Lite in, ``hresetn``  789.2     895.6     952.7     44.2     26.9     16.3
AHB-Lite out              754.8     879.5     946.5     127.3    88.0     65.2
``scan_in[11:1]``         236.4     340.7     398.3     40.2     42.9     34.5
========================  ========  ========  ========  =======  =======  =======

``m_axis_tready`` is the tightest input, with 46.0 ps at SS to
``u_packer.m_axis_tdata[71]``, so the Hessian accumulator should drive it
straight from a register. The worst hold at a port, 13.8 ps at FF, is the path
from ``s_axis_tdata[32]``. The worst hold of the block, 5.4 ps at FF, lies
inside it, at the write data pin ``wd_in[47]`` of ``u_obs_buf1`` from
``u_decoder.landmark_wr_data[47]``, and is an estimate (section What rests on
the SRAM models). Between registers the worst hold is 11.1 ps at FF, on the
scan link from ``u_ahb_regs.u_sync_start_req.q`` to
``u_landmark_store.out_q[0][2]``.

Resets
------

Both resets are synchronous and active low, and each may be asserted alone at
any time. What each does at the ports is specified in *Giraffa-RPU interface*
(``interface.rst``), section Resets. In short:

===========  ======  =======================================  ===================================
Reset        Clock   Alone, it                                Ports
===========  ======  =======================================  ===================================
``rst_n``    clk     Clears batches, counters and table       ``s_axis_tready`` and
                     control. The tables and batches must     ``m_axis_tvalid`` are low from the
                     be sent again. The fabric side stays     cycle after the first low sample.
                     up, shows STATUS.compute_reset and       The first handshake is at edge
                     refuses STARTs.                          R + 5.
``hresetn``  hclk    Clears the pending bits, refused and     While it is low, ``ahb_hreadyout``
                     the snapshot. Running batches finish     is high, ``ahb_hresp`` OKAY and
                     and records keep leaving.                ``ahb_hrdata`` 0. The first
                                                              transfer after it is taken.
===========  ======  =======================================  ===================================

Here R is the first ``clk`` edge that samples ``rst_n`` high. At power-up:

#. Start both clocks, since the resets act only on clock edges, and hold
   ``scan_en`` low.
#. Hold ``rst_n`` and ``hresetn`` low together. From an unknown state ``rst_n``
   needs at least five ``clk`` edges, one for each of the entry register, the
   two tree stages and the leaf copies, and one for the registers behind them
   (``rtl/rpu_reset_tree.sv``). ``hresetn`` drives the fabric registers
   directly, so one ``hclk`` edge resets them. The reset simulation held both
   for 20 ``clk`` cycles (``RESET SIM PASS`` in the record run), and the
   parent should hold them at least that long.
#. Release them in either order. Software polls STATUS until compute_reset
   reads 0 before its first START, since a START while the compute side is in
   reset is refused.

AHB-Lite window
---------------

The slave decodes a 4 KB window. ``ahb_haddr`` carries the 12-bit byte address
within it, and the parent's decoder drives ``ahb_hsel`` for a 4 KB region of its
map. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high, so ``ahb_hready`` must be the bus's HREADY. The slave has no wait
states and answers OKAY, so ``ahb_hreadyout`` is always high and ``ahb_hresp``
always low. The register map and the access rules are in *Giraffa-RPU
interface*, section AHB-Lite registers. The ID register at offset 0x000 reads
0x52505532 ("RPU2") in releases 1.2 and 1.3 and 0x52505531 in releases 1.0 and
1.1, and serves as the first read at bring-up. Release 1.2 adds SNAPCLR at
offset 0x020, a snapshot that also clears the four counters at its copy edge, so
a driver can read counts per interval and never meets a saturated counter in
normal work. A driver checks the ID before it writes SNAPCLR, since on release
1.1 that offset is unmapped and the counters are never cleared.

Scan
----

Scan is full and muxed-D, with twelve chains of one clock each. In ``shift``,
``scan_en`` is high, both clocks run at 10 ns (100 MHz), and the five clock
gates are held open through their test enable. Every ``scan_out`` leaves
through an AND2 with ``scan_en``, so it is low in functional use. The scheme is
described in *Scan and reset checks* (``dft.rst``), section Scan architecture.

=========================  ======  =====  =============
Chain                      Clock   Flops  End to end
=========================  ======  =====  =============
0                          hclk    189    inverting
1, 4, 8                    clk     731    inverting
2, 3, 5 to 7, 9 to 11      clk     732    not inverting
=========================  ======  =====  =============

The order of every chain is the view ``giraffa_rpu_scan_chains.txt``, which
``flow/views_scan.tcl`` writes from ``4_scan_chains.txt`` after following each
link through the final database. Below a comment header it has one line a chain
(number, length, ``scan_in`` and ``scan_out`` ports, clock, polarity at
``scan_out``), each followed by one line a flop in shift order from ``scan_in``
(instance as in the netlist, cell, polarity at its SI, where ``+`` is the bit
shifted in and ``-`` its inverse). The 12 chains hold all 8,238 registers. The
shift simulation of the final database in the record run passed
(``SCAN SIM PASS: 12 chains``, 764 bits on each chain at a latency of its
length).

The chains are ordered by clock leaf. Once the clock tree is built,
``flow/scan_restitch.tcl`` groups the flops of each clock by the leaf buffer
that drives their clock pins and stitches the chains again, one group after
the other, so a link crosses from one leaf buffer to another only between
groups (*Scan and reset checks*, section Order by clock leaf). The ports and
polarities are those of every earlier release, and the lengths those of
release 1.2. Chain 0 holds the six ``hclk`` flops of the snapshot clear, so it
is six flops longer than in releases 1.0 and 1.1. The order follows this
layout's clock leaves, so test patterns must be generated from the chain file
of release 1.3.

In ``shift`` every port has 3.0 ns in and out against its own clock and
outputs carry 10 fF. The flat sign-off gave at least 6.64 ns of setup slack
on the scan inputs and 6.54 ns on the scan outputs at SS. Hold at the scan
inputs is 34.5 ps at FF on ``scan_in[5]``, the same path as in ``func``, so the
driver rule under Port timing holds for the tester's path too. Inside the
block the lowest ``shift`` hold is that of ``func`` at FF, 5.4 ps at the SRAM
pin and 11.1 ps between registers, on the paths named under Flat sign-off.

Power grid and IR drop
----------------------

The supply pins are the block's M9 straps:

====  ======  ===============  =================  ==========  ==========  ===============
Net   Straps  First x (um)     Last x (um)        Pitch (um)  Width (um)  y (um)
====  ======  ===============  =================  ==========  ==========  ===============
VSS   19      5.68 to 7.28     394.48 to 396.08   21.6        1.6         1.071 to 82.899
VDD   19      16.48 to 18.08   405.28 to 406.88   21.6        1.6         1.071 to 82.899
====  ======  ===============  =================  ==========  ==========  ===============

VDD and VSS alternate every 10.8 um. The straps match ``flow/pdn.tcl`` and the
LEF's VDD and VSS pins. Below them run the M8 straps along the strip, M7 straps
under each M9 strap, and the M5 and M6 straps at 5.4 um down to the M1 and M2
rails (*Floorplan, pins and power grid*, Power grid). The straps stop 1.07 um
short of the north and south die edges, and M9 is obstructed everywhere else, so
the chip grid lands on them from above, through V9 from the Pad layer.

The specification allows 3% static drop per rail at SS (0.63 V), that is
18.9 mV, and the chip's drop up to the block's straps adds to the block's own.
Neither ``signoff/giraffa_rpu.toml`` nor ``signoff/giraffa_rpu.limits.toml``
sets ``power.sources``, so the record run fed each net over its block pins on
their highest layer, that is every one of its 19 M9 straps as an ideal source
along its whole length, at SS and 0.63 V. The analysis counted each SRAM with
3 mW added to its model's power (``power.macro_mw`` in the limits file), so the
block's figures are estimates.

====  ================  =================================  ==================
Rail  Block (estimate)  Worst point (um)                   Left for chip grid
====  ================  =================================  ==================
VDD   2.28% (14.3 mV)   ``u_obs_buf0`` at (9.44, 62.02)    0.73% (4.6 mV)
VSS   1.12% (7.06 mV)   ``u_obs_buf1`` at (401.77, 61.63)  1.88% (11.84 mV)
====  ================  =================================  ==================

The chip grid may therefore drop at most 4.6 mV on VDD and 11.84 mV on VSS from
its supply to any point of any of the block's straps at SS, at the block's
workload current of about 108 mA a rail (67.91 mW at 0.63 V). Because the
block's analysis took the straps as ideal over their whole length, the drop
along the straps themselves falls to the chip's share, and the chip grid must
land along each strap rather than near one end only.

Power
-----

On the workload (``test=workload``, mode ``func``, SS, 4,978.5 ns and
338.1 nJ), with activity from the final netlist simulated without cell delays,
so glitches are left out:

==========================  =====  ===========================================
Part                        mW     Note
==========================  =====  ===========================================
Total                       67.9   estimate
SRAMs                       35.1   estimate: 17.1 from the kit's models at the
                                   workload's activity, 18.0 added at 3 mW
                                   for each of the six
Clock network               4.8
Registers                   10.8
Combinational logic         17.3
Leakage, within the above   1.8
==========================  =====  ===========================================

What rests on the SRAM models
-----------------------------

The SRAMs are the kit's abstract macros (``fakeram7_64x256`` and
``fakeram_256x64``) with a typical Liberty view only. It is read at every
corner, and their timing carries a 10% derate each way (*Clocking and
constraints*, Derates). These figures rest on them and are estimates:

* The SRAM power, and with it the total power, the supply current and both IR
  drops above.
* The timing of every path into or out of an SRAM inside the block, including
  the SRAMs' minimum period (0.843 ns of slack at every corner) and the worst
  hold of the block (5.4 ps at FF, under Flat sign-off).

No port path passes through an SRAM. A copy of the record run's ``func``
session found no path from an input to an SRAM or from an SRAM to an output at
SS, TT or FF, so the port figures do not rest on the SRAM models. The SRAM
clock pins do load the ``clk`` tree with the typical model's pin capacitance at
every corner, and we have not separated that share out of the insertion
delays.

Not covered
-----------

* The Liberty models were compared with the flat layout on release 1.0 only,
  at SS, on three inputs (``s_axis_tdata[1]``, ``scan_in[6]``,
  ``m_axis_tready``) and two outputs (``m_axis_tvalid``, ``s_axis_tready``).
  On release 1.3 neither that comparison nor the input hold with an ideal
  driver has been measured.
* No parent flow has read the LEF, no abutment with the neighbours' pins has
  been tried, and there is no chip-level timing or IR run.
* Output hold and ``shift`` are not in the Liberty models, only in the flat
  figures.
* The view SDCs were timed only for the worst input and output slack, each
  file at its own corner (``make views-check``).
