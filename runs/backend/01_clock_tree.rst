Clock tree on the placed strip
==============================

These runs took a copy of the placed database of "Placement with the grid
change" (setup WNS +29.3 ps at SS with ideal clocks) through the clock tree
stage in a variant of its own, on 6 cores. Each run used ``flow/cts.mk``,
``flow/cts_tree.tcl`` and ``flow/cts_repair.tcl`` as they stood at the time.
Latencies below come from ``scripts/clock_report.tcl`` on placement
parasitics with the clock wires estimated on M5, at the typical corner
unless noted.

The tree
--------

The compute clock has 8,038 register sinks, 6,277 of them behind the five
clock gates, which all sit at the bottom of the centre. The builder
splits ``clk`` into a tree for the gates and one for the 1,766 ungated
registers, and balances the two with delay buffers. Both clocks enter at
the west edge, so the root net of ``clk`` runs about 195 um to the root
buffer in the centre, with one repeater on the way. We use BUFx16f for the
root, BUFx12f and BUFx16f for the trunk, a buffer every 60 um and leaf
clusters of at most 24 sinks within 20 um. The builder's own estimate of the
clock wires is taken on M5 (19 ohm/um) in place of the platform's
51 ohm/um.

SRAM clock pins
---------------

The six macro clock pins are taken off ``clk`` before the tree is built and
hung on it afterwards. The first attempts hung them on the nearest ungated
leaf, and then on their own buffer fed from that leaf's parent. The east
macros are 60 to 110 um from the nearest register, and the rows end
43 um below their clock pins, which sit at the top of the core. They came
out far too late::

    clk, macro u_obs_store.u_obs_buf1.u_macro/clk at 454.6 ps (+184.5 ps from the mean)
    FAIL  clock pin slew at most 60.0 ps: worst 225.1 ps at u_decoder.pose_low_q[127]$_DFFE_PP_/CLK, 105 of 8221 over

Three macros had landed on one leaf, whose slew then broke the limit for
its registers. A BUFx12f in the row under each pin took the macros to
+80 ps. We then let the script walk up the branch until the macro's late
arrival at SS reached 20 ps ahead of the register mean. That placed every
macro within +40 ps, but the long macro wires now hung on trunk nets and
delayed the whole ungated tree. The ungated registers came out at about
388 ps at SS and the gated ones at about 340 ps, so the port registers,
most of which are ungated, sat off the mean::

    FAIL  clk port registers within 50.0 ps of the mean 351.7 ps: worst 50.1 ps at u_decoder.pose_low_q[118]$_DFFE_PP_/CLK, 1 of 624 over

The fix is a tap buffer beside the driver of the branch that feeds each
macro, so the trunk sees one buffer input and the long wire hangs on the
tap. The gated and ungated groups then lie within a few ps of each other
(means 332 to 357 ps at SS), as the builder balanced them before the macros
were added.

At global route the feed to ``u_obs_buf1``, about 300 um from its tap,
broke the Liberty slew limit at the input of the macro's buffer
("Global route on the tree database")::

    clock_buffer_u_obs_buf1/A             320.00  343.87  -23.87 (VIOLATED)

Each feed now gets a repeater every 60 um, the same spacing as the trunk,
and the walk-up measures every level with its repeaters in place. The
east macros take four repeaters each. The macros then come out 30 ps ahead
of the mean to 7 ps behind it at every corner::

    [INFO FLW-0953] u_obs_store.u_obs_buf1.u_macro/clk tapped from delaynet_5_clk with 4 repeaters, late arrival 343.2 ps.
    clk, macro u_obs_store.u_obs_buf1.u_macro/clk at 323.3 ps (-17.6 ps from the mean)

Results
-------

====================================  ======================  =====================  =====================
Figure                                Walk-up, no tap         Tap                    Tap and repeaters
====================================  ======================  =====================  =====================
clk skew, SS / TT / FF                105.1 / 88.1 / 78.9 ps  58.9 / 42.2 / 37.0 ps  58.9 / 43.1 / 38.1 ps
Port registers off the mean, SS       50.1 ps (FAIL)          13.6 ps                12.5 ps
Port registers off the mean, TT / FF  43.9 / 40.2 ps          11.7 / 10.1 ps         10.8 / 9.9 ps
Insertion delay (mean), SS / TT / FF  352 / 270 / 226 ps      342 / 261 / 217 ps     341 / 261 / 217 ps
Clock pin slew at TT                  not recorded            50.0 ps                50.0 ps
Macros against the mean, all corners  -18 to +39 ps           -31 to +36 ps          -30 to +7 ps
Setup WNS at SS after the tree        -41.4 ps                -41.4 ps               -41.4 ps
Hold WNS after the tree, SS / FF      -105.0 / -80.5 ps       -53.8 / -38.9 ps       -55.1 / -39.9 ps
Hold TNS after the tree, FF           -35.3 ns                -11.7 ns               -11.5 ns
Hold buffers inserted                 7,924                   6,250                  6,068
Setup WNS at SS after repair          +10.7 ps                +17.0 ps               +17.0 ps
Hold WNS at FF after repair           +11.1 ps                +10.6 ps               +9.6 ps
Stage time                            13.4 min                12.4 min               12.9 min
====================================  ======================  =====================  =====================

The clock gates delay their groups by one cell, and ``hclk`` has 183
registers at the west end with 4 ps of skew. The first leaf buffer tried
was BUFx4, which left 24 pins at 66.6 ps of slew at TT. BUFx6f leaves
brought the worst to 50.0 ps.

The repair after the tree reads ``constraints/flow.sdc`` again with the tree
built, so the port budgets count from the mean arrival, and it leaves
``scan_en`` free. Most of the hold buffers sit on the scan paths from one
flop's QN to the next flop's SI, which ``func.sdc`` alone would not time.
In the tap run before ``scan_en`` was buffered (6,255 hold buffers), 2,619
drove another hold buffer, and of the last buffers in each chain 3,215
drove an SI pin, 541 logic, 99 a D pin and 78 a macro input. Hold is repaired with a margin of 15 ps and setup with 10 ps.

The placement SDC holds ``scan_en`` at 0, so it reached the tree stage as
one net with 8,227 loads. The global route's repair then spent 25 minutes
on it without finishing, and the run was stopped. The repair after the tree
now runs ``repair_design`` on placement parasitics first, which gave
``scan_en`` 636 buffers. On the tree database in a session of its own the
same step took 38 s. The last two columns are runs with it.

Not checked here: the macro arrivals and the skew on extracted parasitics,
which the final report and sign-off give, and the shift mode, whose
10 ns period leaves a bar of 500 ps.
