Scan and reset checks
=====================

Giraffa-RPU has full scan with muxed-D scan flops and twelve chains, one clock
domain per chain. The scan ports stand in the RTL from the start, so their pins
are placed with the others, and the flow turns every flop into a scan flop and
stitches the chains by database edits. Two scripts of our own check what the
sign-off command does not: a scan shift simulation of the stitched netlist and a
four-state simulation of the RTL that shows no control output unknown after reset.

Scan architecture
-----------------

After the floorplan, ``flow/scan_swap.tcl`` rebuilds every DFFHQN as the SDFH of
the same drive under the same name, with SE on ``scan_en``. After global placement
``flow/scan_stitch.tcl`` orders and connects the chains by location and writes
their order to ``scan_chains.txt`` in the results folder. Once the clock tree is
built, ``flow/scan_restitch.tcl`` stitches them again by clock leaf (below) and
writes the order that the layout keeps to ``4_scan_chains.txt``; every later
check and the chain view read that file.

======================  ========  ======  =============
Chain                   Clock     Length  End to end
======================  ========  ======  =============
0                       ``hclk``  189     inverting
1, 4, 8                 ``clk``   731     inverting
2, 3, 5 to 7, 9 to 11   ``clk``   732     not inverting
======================  ========  ======  =============

The lengths are those of ``4_scan_chains.txt`` in the release 1.3 run (8,238
scan flops in all); they are the same as at placement. Chain 0 holds every
``hclk`` flop, and the ``clk`` flops are cut into eleven slices of equal length,
one a chain, so every chain stays well under the limit of about 1,000 flops. A
flop's clock is found by tracing its clock pin back through buffers and clock
gates to the port. The first stage of an ``rpu_sync`` is moved away from the end
of its chain, so that no chain ends on a flop that takes data from the other
clock.

The six ``hclk`` flops of the snapshot clear stand in the RTL from release 1.3,
so chain 0 holds them from the first stitch on. Release 1.2 (level
``giraffa_rpu_eco1``, *Implementation flow*, Functional ECO of release 1.2) had
added them by ECO to chain 0 of release 1.1, which then had 189 flops and still
inverted. There each new flop followed a register of ``u_ahb_regs`` on the same
leaf buffer (``clear_write_q`` after ``snap_valid_q``, ``settle_q[0]`` to
``settle_q[2]`` after ``snap_want_q``, ``snap_clear_q`` and ``want_clear_q``
after ``snap_req_q``), and the ``clk`` chains were left as they were.
``4_scan_chains.txt`` of that variant gives its order.

Order by clock leaf
~~~~~~~~~~~~~~~~~~~

At global placement there is no clock tree yet, so the first stitch sorts the
``clk`` flops from west to east, cuts them into eleven slices and runs through
each slice in 5.4 um bands. The tree builder then groups the flops into leaf
clusters of its own (up to 24 flops within 20 um), and in release 1.0, whose
layout kept the placement order, 4,910 of the 8,220 flop-to-flop links joined
two flops on different leaf buffers. At the fast corner such leaves differ by
tens of ps, so every one of those links needed hold delay: 5,789 of the 6,632
hold buffers of that layout sat on them (``make report-hold-census`` on the
release 1.0 database, ``runs/release_1.1.rst``).

``flow/scan_restitch.tcl`` runs in the tree stage before any repair. It groups
the flops of each clock by the buffer that drives their clock pin, visits the
groups in columns of 20 um (``SCAN_RESTITCH_COLUMN``) from west to east, up one
column and down the next, and inside a group follows a nearest-neighbour walk
from the flop nearest the end of the group before. The ``clk`` sequence is cut
into eleven equal slices as before. Each chain keeps its ``scan_in`` net (the
port or its buffer) and its ``scan_out`` gate, and the buffers that the
placement repair had put on old links and that now drive nothing are removed.
A link then crosses leaves only where the walk passes from one group to the
next. On the release 1.3 layout 366 of the 8,226 links cross leaves between its
368 leaf buffers, against 4,903 after the stitch at placement (``FLW-0990`` and
``FLW-0998`` in the tree stage's log). Release 1.1 had 372 such links for 373
leaf buffers.

In ``shift``, ``scan_en`` is 1 and both clocks run at 10 ns. Every SDFH then takes
SI, and the five clock gates (sequencer, operands, array, reduction, packer) are
held open through their SE pins, so the flops behind them shift with the rest.

Inversion and lockup latches
----------------------------

SDFH has only an inverted output, and the stitch connects each QN straight to the
next SI. Every stage therefore inverts, and a chain inverts end to end when its
length plus the inverters on its links is odd. The final database has no
inverter on any link, so the parity follows the length (table above). On the
release 1.3 run this was read from the chain view, in which the SI polarity
alternates from each flop to the next in every chain. Buffers and hold cells
that later steps put on a link change nothing, and an inverter there is counted
by the shift simulation.

Scan outputs
------------

The RTL ties every ``scan_out`` low. The stitch joins the last QN of each chain
to its port through an AND2 whose other input is the flops' scan enable
(``scan_out_gate_*``), so in the layout too each ``scan_out`` is low whenever
``scan_en`` is low, and follows its chain in ``shift``. The bench's check that
``scan_out`` stays low therefore holds on the final netlist as well as on the
RTL, and the ports do not toggle in functional use. The floorplan check and the
shift simulation follow a chain through that gate on its A input.

No chain crosses a clock, so the design has no lockup latch. A ``clk`` chain
can still pass from a leaf on the ungated tree to one behind a clock gate where
its walk moves to the next leaf group. Shift hold on those links rests on the
balance of the clock tree and the hold repair, and is judged by the sign-off
timing in ``shift``.

Scan shift simulation
---------------------

``make check-scan-sim`` simulates the netlist of one database with the chains
stitched. ``VARIANT`` (default ``base``) and ``SCAN_SIM_STAGE`` (default
``6_final``) choose the database, for example ``SCAN_SIM_STAGE=3_place``.
``scripts/scan_sim/run.sh`` does the following:

#. Yosys reads the slow Liberty of the LVT, SLVT and RVT cells of the kit and
   writes their models into the build folder.
#. OpenROAD (``scripts/scan_sim/netlist.tcl``) reads the database and the chain
   order. For every flop it walks back from SI through buffers and inverters to
   the flop or port that drives it, checks that this is the one before it in the
   chain file, and counts the inverting stages of the chain. It writes the
   netlist without the taps, fillers and decaps, and a model of each ICG cell
   used, since read_liberty leaves out the clock gates' state tables.
#. Verilator (``--binary --timing``) builds ``scripts/scan_sim/scan_tb.sv`` with
   the netlist, the cell models and the SRAM models of ``tb/models``.
#. The testbench holds ``scan_en`` at 1, runs both clocks at 10 ns, and drives
   into every ``scan_in`` a 32-bit marker of the chain number followed by
   alternating bits over the length of the longest chain. Each ``scan_out`` must
   show the same bits, inverted where the chain inverts, with a latency of exactly
   the chain length in clock cycles.

A chain passes when every bit matches and the trace found every link where the
chain file puts it. Otherwise the line says how many bits were wrong and which
latency and polarity, within 8 cycles of the expected latency, would have matched.
The run ends in ``SCAN SIM PASS`` and exits non-zero on any failed chain or on a
tool, file or time-out that stops it.

Note that the alternating bits alone cannot show a chain that is one stage
short, because one stage fewer also flips the polarity. The marker shows it.
Verilator simulates two states, so an undriven SI reads 0 in the simulation. The
trace reports such a pin as a fault.

We chose Verilator because the shift of the whole netlist runs in under a second,
against 7 min 18 s in Icarus (12 s to compile). Its C++ is compiled without
optimization, which took the build from about 6 minutes to 2.

Reset simulation
----------------

``make check-reset-sim`` runs ``scripts/reset_sim/reset_tb.sv`` on the RTL in
Icarus (``iverilog -g2012``), with the SRAM models of ``tb/models`` and the
behavioural ICG model ``scripts/reset_sim/icg_model.v``. Every flop and memory
word starts unknown. Both clocks run at their functional periods (1.0 and 2.5 ns),
``scan_en`` is 0, the streams are idle and ``m_axis_tready`` is high.

The sequence is:

#. Both resets from power-up for 20 ``clk`` cycles, then released.
#. A STATUS read in the first ``hclk`` cycle after the release, and an ID and a
   STATUS read 40 cycles later.
#. ``rst_n`` alone for about 10 ``clk`` cycles, with a STATUS read during it, one
   in the first cycle after it and one 40 ``hclk`` cycles later.
#. ``hresetn`` alone for 4 ``hclk`` cycles, with a STATUS read in the first cycle
   after it, and an ID and a STATUS read 40 cycles later.

From the first release to the end, ``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tlast`` and ``scan_out`` are sampled at every falling edge of ``clk``,
and ``ahb_hreadyout`` and ``ahb_hresp`` at every falling edge of ``hclk``.
``ahb_hrdata`` is sampled in the data phase of every read. Any unknown bit fails
the run, as does an ID other than 0x52505532 (releases 1.2 and 1.3; ``+id=``
gives another, such as 0x52505531 for release 1.1) or an assertion of the RTL.
The run ends in ``RESET SIM PASS``, and exits non-zero on a failure or when
Icarus cannot compile or run the design.

Results
-------

Both checks ran in the release 1.3 run (*Release 1.3*,
``runs/release_1.3.rst``).

Scan shift simulation on ``6_final.odb`` of variant ``base``:

==================  ==============================================================
Item                Result
==================  ==============================================================
Trace               12 chains, every link as in ``4_scan_chains.txt``, no inverter
                    on any link
Shift               12 of 12 chains pass, 764 bits each at a latency of 189, 731
                    or 732 cycles
==================  ==============================================================

The log ends with::

    PASS  chain  1   731 flops,     inverting, 764 bits out at latency 731
    PASS  chain  2   732 flops, not inverting, 764 bits out at latency 732
    ...
    PASS  chain 11   732 flops, not inverting, 764 bits out at latency 732
    SCAN SIM PASS: 12 chains

``make check-scan-sim-bad`` sources ``tests/cases/scan_sim_broken_link.tcl`` into
the netlist step. It connects the SI of the 301st flop of chain 5 to the SI net of
the 300th, so the chain skips one stage. On the final database of the
release 1.1 layout (``make signoff SIGNOFF_ARGS=--record`` on e978979, *Scan
chains by clock leaf*, ``runs/backend/06_chains_by_leaf.rst``) it gave
(1 min 23 s)::

    TRACE chain 5: SI of u_reduce.term\[0\].value_q\[17\]$_DFFE_PP_ comes from u_reduce.term\[0\].value_q\[5\]$_DFFE_PP_, not u_reduce.term\[0\].value_q\[9\]$_DFFE_PP_
    FAIL  chain  5   732 flops, 17 of 764 bits wrong, trace faults, the pattern leaves at latency 731    , inverted
    SCAN SIM FAIL: 1 of 12 chains

and the other eleven chains pass.

The reset simulation of the RTL of release 1.3 passed with 1,867 samples and 9
register reads, none unknown, the same counts as on the frozen RTL of
release 1.1. STATUS read 0x080 (compute_reset) in the first cycle after both
resets and around the compute reset, and 0 otherwise. The log gives::

    STATUS 00000080 in the first cycle after both resets
    STATUS 00000000 40 hclk cycles after both resets
    STATUS 00000080 during the compute reset
    STATUS 00000080 in the first cycle after the compute reset
    STATUS 00000000 40 hclk cycles after the compute reset
    STATUS 00000000 in the first cycle after the fabric reset
    STATUS 00000000 40 hclk cycles after the fabric reset
    RESET SIM PASS: 1867 samples and 9 register reads, none unknown

``make check-reset-sim-bad`` applies
``tests/cases/reset_sim_valid_without_reset.patch`` to a copy of the RTL, which
removes the reset of the packer's output valid. On such a copy of the RTL of
c893f6d, ``scripts/reset_sim/run.sh`` in a scratch folder failed with 363 of 1,867
samples unknown, the first being::

    UNKNOWN m_axis_tvalid = x at 28.0 ns (after both resets)

Open items
----------

* Both simulations use zero delay, so neither judges shift hold or the reset
  timing.
* The reset simulation and its bad case are CI steps. The scan shift simulation
  reads ``6_final.odb``, which CI does not build, so only ``make signoff`` runs
  it.
