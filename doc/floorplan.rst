Floorplan, pins and power grid
==============================

Giraffa-RPU is laid out as one flat strip, five times as wide as it is tall,
with the six SRAM macros in a row along the north edge. The input stream enters
over the middle of the north edge and the output stream leaves under the middle
of the south edge, so the data flows from north to south through the centre of
the strip, where the operand network, the multiplier array and the reduction
trees sit between the two pose banks. The fabric side is small and stays at the
west end next to the AHB-Lite pins. Everything in this note is built by the
scripts in ``flow/``, which find their objects by name and master in the
database, and is checked by ``scripts/check_floorplan.tcl``.

Outline
-------

The core is sized from the synthesized netlist so that cells and macros fill
46% of it. The synthesis buffers are removed first, since placement buffers
for its own wires, and the flops are counted at the area of their scan
twins, because the flow swaps them right after the floorplan is made. The
height is rounded to whole rows of 0.27 um and the width is exactly five
times the height, which is then a whole number of 0.054 um sites as well.

With ``H`` the core height and ``A`` the area of cells and macros:

* ``5 H^2 = A / 0.46``
* ``H`` is rounded to a multiple of 0.27 um, and ``W = 5 H``.

The synthesis of the frozen RTL (commit 5793295, run record "RTL freeze")
gave these figures in the ``make signoff`` run from a fresh clone of c893f6d
(run record "Full pass of the committed RTL", section "From a fresh clone"),
as ``flow/floorplan.tcl`` printed them.

=================================  ===============================
Quantity                           Value
=================================  ===============================
Standard cells, scan flops         9,438.7 um2
Macros (2 x 1,556.1 + 4 x 702.2)   5,921.2 um2
Core, 303 rows                     409.05 x 81.81 um
Utilization at the floorplan       45.9%
Die, 1.08 um margin                411.21 x 83.97 um (34,529 um2)
=================================  ===============================

The outline then joined the limits, so it is held at these 303 rows
(``OUTLINE_ROWS`` in ``flow/floorplan.mk``) and a later netlist keeps the footprint
and the pins. The netlist of release 1.3 (9,526.6 um2 of cells) fills 46.16% of that
core at the floorplan, within the floorplan check's 0.5% of the 46% target. Sized
afresh it would have taken 304 rows.

The plan estimated 8,200 um2 of cells and a 392 x 78 um core. The frozen
netlist has 74,754 cells and 8,232 flops, so the strip came out 4% longer
and 5% taller than planned. The floorplan check reads 45.92% on
``2_floorplan.odb``, which also counts the 130 tie cells added after the
outline is sized.

The outline followed the netlist until the RTL was frozen. As the
specification requires, it then joined the locked limits, which bound the
die area to at most 34,600 um2 (``die_area_um2`` in sign-off). One more row
would give a 412.56 x 84.24 um die of 34,754 um2 and fail that goal, so the
outline is now fixed.

The 1.08 um margin between die and core holds the pins and keeps the first
row clear of the die edge.

Macro row
---------

The macros stand along the north edge of the core and are mirrored about its
centre. Each macro has all its pins on one edge on M4, so the west group is
placed MY and the east group R0, and every pin edge faces the centre.

================  ===============  ============  ======  ========
Instance          Macro            Size (um)     Orient  x (um)
================  ===============  ============  ======  ========
``u_obs_buf0``    fakeram_256x64   16.72 x 42.0  MY      1.08
``u_lm_bank0``    fakeram_256x64   16.72 x 42.0  MY      34.00
``u_pose_bank0``  fakeram7_64x256  33.25 x 46.8  MY      66.92
``u_pose_bank1``  fakeram7_64x256  33.25 x 46.8  R0      311.04
``u_lm_bank1``    fakeram_256x64   16.72 x 42.0  R0      360.49
``u_obs_buf1``    fakeram_256x64   16.72 x 42.0  R0      393.41
================  ===============  ============  ======  ========

The positions are those of the final database of the fresh-clone run,
and they follow from a few rules:

* The end macros sit flush with the west and east core edges, so no row
  is left between a macro and the edge.
* Every macro is surrounded by a keep-out of 1.08 um (four rows, twenty
  sites) in which the rows are cut. It leaves room for the router to reach
  the M4 pins and for the macro grid to join the M4 supply bars.
* Rows shorter than 14 um get no tap cell, so every channel between two
  macros is 14 um of rows plus two keep-outs, 16.2 um. The channel on the
  pin side of the observation and landmark macros holds their output
  registers and the hold buffers of their inputs.
* The macro pins lie on the M4 tracks only if the macro origin is a
  multiple of 48 nm, so each macro is lowered to the nearest such multiple
  under the core edge. Its top edge then ends less than 48 nm under the
  core's (42 nm in the final database).

The centre between the two pose banks is then
``409.05 - 2 x (16.72 + 16.72 + 33.25 + 2 x 16.2) = 210.87 um`` wide and
holds the full height of the core. The pose words, the widest and most
frequent reads, enter it straight from the pose banks' pin edges.

Bands
-----

Below the macro row the rows run the full width of the core.

========================  ===========  =============================================
Band                      Height (um)  Contents
========================  ===========  =============================================
Under the pose banks      33.9         Pose read pipelines, pose-read arbiter
Under the other macros    38.7         Sequencer, landmark and observation reads
West end, lower band      38.7         AHB-Lite registers, fabric side of crossings
Centre                    81.8         Decoder (north), operand network, multiplier
                                       array, reduction trees, reciprocal, packer
                                       (south)
========================  ===========  =============================================

The heights are measured from the core's bottom edge to the keep-out under
each macro.

Pin plan
--------

Pins are placed by ``flow/pins.tcl`` after the macros, fixed, on the track
grid of their layer. Each group alternates between two layers, so pins of one
layer are twice the listed pitch apart.

================================  ====  =====  ==================  ==========  ======
Group                             Pins  Edge   Span (um)           Pitch (um)  Layers
================================  ====  =====  ==================  ==========  ======
``s_axis_*``                      131   north  120.156 to 291.036  1.31        M5, M7
``m_axis_*``                      131   south  120.156 to 291.036  1.31        M5, M7
Scan, clocks, resets, AHB-Lite    115   west   2.076 to 37.788     0.31        M4, M6
================================  ====  =====  ==================  ==========  ======

The spans are those of the final database of the fresh-clone run. The
long-edge spans lie over and under the centre, and the west span lies
below the macro row. The stream pins keep 20 um clear of the pose banks,
whose pin edges carry 520 signals each. On the west edge the order from the
south is ``scan_out``, ``scan_in``, ``scan_en``, ``clk``, ``rst_n``,
``hclk``, ``hresetn`` and the AHB-Lite slave. The pins stop 2 um under the keep-out of
``u_obs_buf0``, because a pin beside the macro could only be reached through
the 1.08 um margin.

Power grid
----------

The grid is built by ``flow/pdn.tcl`` with pdngen. Rails follow the rows,
the intermediate straps on M5 and M6 spread the current over the core, and
the main straps on M8 and M9 carry it from the supply pins, which are the M9
straps themselves. Signals use M1 to M7 only.

======  ==========  ======  ============  =======  ===========  ==============
Layer   Direction   Width   VDD to VSS    Pitch    Offset       Tracks taken
======  ==========  ======  ============  =======  ===========  ==============
M1      rails       0.018   one row       0.54     row edges    rails only
M2      rails       0.018   one row       0.54     row edges    rails only
M5      vertical    0.12    0.072         5.4      0.3          7 of 112 (6%)
M6      horizontal  0.288   0.096         5.4      0.513        12 of 84 (14%)
M7      vertical    0.544   10.256        21.6     5.928        19 of 338 (6%)
M8      horizontal  1.6     3.8           10.8     2.7          no signals
M9      vertical    1.6     9.2           21.6     5.4          no signals
======  ==========  ======  ============  =======  ===========  ==============

Widths, spacings, pitches and offsets are in um, and offsets count from the
core origin. The choices behind the table:

* M5 keeps the platform's pitch of 5.4 um (20 rows), so every rail segment is
  fed by a via stack at most 2.7 um away.
* M6 keeps the platform's pitch of 5.4 um as well. At twice that pitch the
  flow's drop analysis gave 2.41% on VDD in the top rows of the centre,
  where the power density is highest, and at 5.4 um it gave 1.22% on the
  same database (run record "Grid drop on the first placement"). The grid
  then takes 14% of the M6 tracks in the wire-bound centre.
* M7 has one strap per net under each pair of M9 straps, centred on them.
  It only carries the via stack from M6 to M8, so it takes few tracks.
* M8 and M9 are wide because no signal uses them. Each M9 strap is a
  supply pin, and the straps of VDD and VSS alternate every 10.8 um, so the
  block can be fed from above all along its length.
* Over the macros the M5 straps cross the macros' horizontal M4 supply bars,
  and a macro grid for each SRAM adds the M4 to M5 vias.

The via arrays between M6 and M7 use a cut pitch of 0.078 um and those
between M8 and M9 0.114 um, since pdngen's default arrays break the cut
spacing rules there. The platform gives M8 and M9 no resistance, which stops
the flow's grid analysis, so ``flow/layer_rc.tcl`` sets them from the
extraction rules (8.4 and 8.9 mohm per um).

Scan chains
-----------

After the floorplan every DFFHQN is rebuilt as the SDFH of the same drive
under the same name, with SE on ``scan_en``. After global placement the flops
are stitched by location. Chain 0 holds the ``hclk`` flops, and chains 1 to
11 share the ``clk`` flops in equal slices from west to east. Inside a slice
the chain runs in 5.4 um bands of alternating direction. A flop's clock is
found by tracing its clock pin back through buffers and clock gates to the
port.

SDFH has only an inverted output, so every stage inverts the shifted data.
No chain ends on a flop that takes data from the other clock, such as the
first stage of an ``rpu_sync``. The order of every chain is written to
``scan_chains.txt`` in the results folder. Once the clock tree is built the
chains are stitched again by clock leaf, and the order that the layout keeps
is ``4_scan_chains.txt`` (*Scan and reset checks*, Order by clock leaf).
