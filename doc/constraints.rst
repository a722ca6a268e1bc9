Clocking and constraints
========================

``giraffa_rpu`` has two clocks with no phase relation, the compute clock ``clk``
and the fabric clock ``hclk``, and two modes, functional (``func``) and scan shift
(``shift``). Each mode has its own SDC in ``constraints/``, written in ps and fF
(the units of the ASAP7 Liberty) and laid out by clock and then by interface.
The flow closes timing on ``func.sdc``, and sign-off reads both.

Clocks
------

=========  ======  ===========  ============  =================  =================
Clock      Edge    ``func``     ``shift``     Setup uncertainty  Hold uncertainty
=========  ======  ===========  ============  =================  =================
``clk``    west    1000 ps      10000 ps      30 ps              8 ps
``hclk``   west    2500 ps      10000 ps      75 ps              8 ps
=========  ======  ===========  ============  =================  =================

Both clocks are driven by a BUFx4_ASAP7_75t_L. Before the clock tree exists the
clocks are ideal. The flow reads ``func.sdc`` a second time after clock tree
synthesis with ``::clock_tree_built`` set to 1. Both files then propagate the
clocks themselves, so the port budgets below count from the built tree in every
later step and at sign-off.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's registers and
not from the clock port. The SDC sources the procedures that sign-off provides
for this and takes the clock words from ``at_mean_arrival``. Before the tree this
is the bare ``-clock`` option. After it, a ``-reference_pin`` is added at the
register whose latency lies nearest the mean at every corner. The outside of the
block thus sees a budget that does not move with the insertion delay of our tree.

In ``func`` the budgets are:

=======================================  =====  =======  ===========
Ports                                    Clock  In, out  Output load
=======================================  =====  =======  ===========
``s_axis_*``, ``m_axis_*``, ``rst_n``    clk    400 ps   4 fF
``ahb_*``, ``hresetn``                   hclk   1250 ps  10 fF
``scan_in[0]``, ``scan_out[0]``          hclk   400 ps   4 fF
``scan_in[11:1]``, ``scan_out[11:1]``    clk    400 ps   4 fF
=======================================  =====  =======  ===========

The minimum delays are 0 on every port. Every input except the clocks is driven
by a BUFx2_ASAP7_75t_L. The resets are synchronous, so ``rst_n`` and ``hresetn``
are ordinary inputs of their own clocks.

What is left inside the block follows from the period, the budget and the setup
uncertainty:

- Stream ports: 1000 - 400 - 30 = 570 ps from the port to the first register, or
  from the last register to the port, less the register's own setup or
  clock-to-output time. The neighbours abut the block, so the outside part is short.
- AHB-Lite: 2500 - 1250 - 75 = 1175 ps. The fabric hub is far away and takes half
  the period.
- Scan ports in ``func``: the SI pins of the scan flops stay timed with ``scan_en``
  low, so each chain's ports carry 400 ps against that chain's clock. This leaves
  570 ps on the ``clk`` chains and 2025 ps on chain 0.

In ``shift`` every port has 3000 ps in and out (30% of the 10 ns shift period)
against its own clock, and every output carries 10 fF. This leaves 6970 ps inside
on ``clk`` and 6925 ps on ``hclk``.

Derates
-------

Cells and nets are derated by 5% early and late in both modes. The SRAM macros
(fakeram7_64x256 and fakeram_256x64) have a typical Liberty view only, so their
cell delays are derated by 10% each way at every corner. Any timing figure through
a macro rests on that typical view and is an estimate.

Exceptions
----------

The SDC has only the exceptions below. Each one carries its reason in a comment
directly above it.

============================================  =====  ===============================================
Constraint                                    Mode   Reason
============================================  =====  ===============================================
``set_case_analysis 0 scan_en``               func   The scan muxes select D and every clock gate
                                                     follows its functional enable.
``set_case_analysis 1 scan_en``               shift  The scan muxes select SI and every clock gate is
                                                     held open.
``set_max_delay 1000 -ignore_clock_latency``  both   From ``clk`` to ``hclk`` and back. The clocks are
                                                     unrelated, so each crossing is held by a bound on
                                                     its delay (derived below).
``set_false_path -hold``                      both   From ``clk`` to ``hclk`` and back. A hold check
                                                     between unrelated edges has no meaning, and the
                                                     synchronizers take whatever lands.
============================================  =====  ===============================================

We use no clock groups. A clock group or a full false path removes the crossing
paths from timing altogether, so a crossing wire that the placer stretches along
the 392 um strip would never be seen. The maximum delay keeps each of them
measured.

Crossing bound
~~~~~~~~~~~~~~

Every crossing is one of three kinds, all inside ``u_ahb_regs``:

- A single control level into the first flop of a two-flop ``rpu_sync``. These are
  the start request and acknowledge, the status word request and acknowledge, the
  snapshot request and acknowledge, and the busy flag.
- The registered compute reset state (``port_enable`` of ``u_reset_tree``), which
  also enters an ``rpu_sync``, so the fabric side can refuse starts while the
  compute side is in reset.
- A word that its sender holds constant while a synchronized request is in flight.
  These are the start command, the status word, the counter snapshot and the
  snapshot's clear bit, which the compute side samples on the rising edge of the
  synchronized snapshot request. A reset of the sending side can cut a request
  short, so none of these words is reset, and the status word also holds through
  the compute reset.

The sign-off configuration lists each of them with its scheme.

The receiving side acts on a request no earlier than two of its own clock edges
after the request reaches the first stage, and it only then captures the held word.
The word must therefore settle within two receiving periods of the request's
arrival. We bound every crossing by one period of the faster clock, 1000 ps, in
both directions. This is at most one receiving period for either clock (1000 ps for
``clk`` and 2500 ps for ``hclk``), so every bit of a held word is settled at least
one receiving period before it is captured. The same bound keeps the delay through
each synchronizer's first stage short, which leaves the first stage a full period
to resolve. The bound is measured from the launching clock pin without latency
(``-ignore_clock_latency``), so it does not depend on how the two trees are built.
The ``shift`` SDC keeps the same bound, because the functional crossings stay in the
netlist and are timed in that mode too.

Scan
----

The scan ports are in the RTL from the start, with ``scan_out`` tied low and
``scan_in`` unread, so the pins are placed with the rest. The flow swaps the flops
for scan flops after the floorplan and stitches the chains after global placement.
Chain 0 holds the ``hclk`` registers and chains 1 to 11 the ``clk`` registers, so
no chain crosses a clock and no lockup latch is needed. Before stitching, no path
runs through the scan ports and their budgets bind nothing.

Note that in ``shift`` the clock gates have SE held at 1. OpenSTA then passes no
clock edge through an ICG cell, so a plain OpenSTA session reports every register
behind the five gates as unconstrained in that mode. Sign-off times those
registers itself, and its ``constrained`` check is the one we go by.

Checks
------

CI holds both files to the specification's limits on every landing with the
sign-off early run on the globally placed database. It covers the periods,
uncertainties, derates, drivers, loads and port budgets as written, every
unconstrained endpoint and unbounded crossing, and a reason and a matching path
for every exception. The early run times ideal clocks, so the reference pins,
the port budgets against the built tree and the register skew at the ports are
judged only by the full sign-off run.
