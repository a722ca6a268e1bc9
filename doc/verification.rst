Giraffa-RPU verification
========================

The top-level testbench ``tb/giraffa_rpu_tb.sv`` drives ``giraffa_rpu`` only through
its ports and checks everything the interface specification defines there. It was
written from ``spec.rst`` and ``interface.rst``, not from the RTL. Every record that
leaves ``m_axis`` is compared bit for bit with the reference model, and the stream,
AHB-Lite and reset rules are checked in every cycle.

The bench is built by Verilator (``--binary --timing``) and each run is chosen by a
``+test=`` plusarg. ``design.json`` lists the runs, and sign-off runs them with
``signoff run signoff/giraffa_rpu.toml --only design,bench``. A run ends with
``BENCH PASS``, or with ``BENCH FAIL`` after the first eight errors. Every error line
gives the simulation time, the ``clk`` and ``hclk`` cycle, the expected and the seen
value.

Testbench
---------

The bench has these parts, each an ``always`` block on its own clock:

* A stream driver on ``s_axis``. It sends the packets of the run's vector file in
  order, as the run allows them, and holds each beat until its handshake. It can
  insert random idle cycles between beats, pause inside a packet, and drop the rest
  of a packet cut by a compute reset. It records the cycle of each packet's first
  offer, header handshake and ``tlast`` handshake.
* A receiver and scoreboard on ``m_axis``. ``m_axis_tready`` is always high, random,
  lazy (raised only in the cycle after ``tvalid`` is seen) or held low. Each beat is
  compared with the next expected beat, and ``tlast`` must mark beat 2 of each
  record. A beat beyond the batches that the run expects is an error.
* An AHB-Lite master with a queue of transfers, issued back to back. A transfer to
  another slave can hold ``ahb_hready`` low for some cycles while the next address
  phase waits on the bus, and the write data of that slave stays on ``ahb_hwdata``.
  Outside a write data phase ``ahb_hwdata``, ``ahb_haddr`` and ``ahb_hsel`` carry
  random values with ``ahb_htrans`` IDLE.

Checks in every cycle
~~~~~~~~~~~~~~~~~~~~~

========================================  ==================================================
Check                                     Rule
========================================  ==================================================
Ports in compute reset                    ``s_axis_tready`` and ``m_axis_tvalid`` low at
                                          every edge from the one after ``rst_n`` is
                                          sampled low up to edge R + 4
Output beat held                          ``m_axis_tvalid``, ``tdata`` and ``tlast`` stay
                                          while a beat waits for ``tready``
Output data                               every beat equal to the model's, in order
No stray beat                             no beat outside the batches that the run expects
Input header                              never taken in the cycle in which it is first
                                          offered
AHB response                              ``ahb_hreadyout`` high and ``ahb_hresp`` low
Fabric reset                              ``ahb_hrdata`` is 0 while ``hresetn`` is low
STATUS read                               bits 15:9 zero. With compute_reset, busy and bits
                                          3 to 6 and 16 to 31 read 0. Idle with no pending
                                          or running bit
Watchdog and waits                        every wait has a limit, and the run stops at
                                          100 us
========================================  ==================================================

Vectors
-------

``model/gen_cases.py`` builds each case with the reference model
``model/rpu_model.py`` and writes three files into ``tests/cases/``, whose first line
says that they are generated:

* ``CASE_stream.hex``: the input beats in the order the run sends them. The top digit
  is 8 for a beat, plus 1 on a ``tlast`` beat.
* ``CASE_expect.hex``: every expected output beat, record after record and batch
  after batch.
* ``CASE_batches.hex``: for each batch its record count and the model's counts of
  conflicts, saturated records and depth-flagged records, then its buffer.

``timeline.hex`` holds the model's schedule length S, its latency L from issue to
the handshake of beat 2, and its first issue after the ``tlast`` handshake, taken
from ``record_timeline`` of the model. The workload checks S against ``rpu_pkg::S``.

The generator follows the tables as the packets load them, so a batch is computed
with the tables that the ordering rules give it. The files are rebuilt by
``python3 model/gen_cases.py`` (seed 2718). ``backpressure`` and ``lazy_ready`` use
the vectors of ``workload``.

=================  ======  =======  =======  =========  =========  =====
Case               Beats   Records  Batches  Conflicts  Saturated  Depth
=================  ======  =======  =======  =========  =========  =====
workload           817     597      4        294        0          0
reset_compute      215     76       3        27         0          0
reset_compute_bp   226     80       3        36         0          0
reset_fabric       88      70       3        30         0          0
status_poll        68      32       2        14         0          0
order              174     77       6        34         0          0
corners            725     216      3        103        79         16
ahb                113     14       2        3          0          0
packets            261     271      4        116        0          0
=================  ======  =======  =======  =========  =========  =====

The workload uses all 128 poses and 512 landmarks with random pose IDs. Most other
cases use 16 poses and 32 landmarks. ``corners`` uses every pose ID and landmarks at
both ends of the table (0 to 47 and 464 to 511), and its last batch runs on random
tables, a quarter of whose entries are random over the whole range of every field.
Its observations are drawn from 8,000 random candidates, as the generator's
``flag_mix`` describes.
``packets`` adds poses 120 to 127 and landmarks 508 to 511.

Runs
----

The review findings R1 to R17 are those of ``design_review.rst``. R13 to R17 are the
five cases of its second reading: a receiver that waits for ``tvalid``, a start
before its observation packet behind a table packet, status after a reset of one
domain and a start request high when ``rst_n`` falls, a poll right after START, and
stream ports held while any stage of the reset tree is asserted.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - What it shows
     - Findings
   * - ``workload``
     - Four batches of 256, 97, 180 and 64 records on random pose IDs, each next
       batch started and loaded while the one before runs. Every beat leaves in
       exactly the cycle that the model's timeline gives (beat 2 at I + L, with
       I = T + 2 + S n), and every input packet takes exactly the cycles of the
       input rate (258 for a 256-entry observation packet). Prints the figures
       below. It is also the power workload.
     - R6, R9, R12
   * - ``backpressure``
     - The same workload with ``m_axis_tready`` high 60% of the time and 20% idle
       cycles on ``s_axis``. Every record is checked.
     - R7
   * - ``lazy_ready``
     - The same workload with a receiver that raises ``tready`` only after it sees
       ``tvalid``. It must finish.
     - R13
   * - ``reset_compute``
     - ``rst_n`` alone after ten records and one beat of a batch. No beat leaves
       after it. A pose header is offered in the first cycle after the reset and
       waits for ``tready``. STATUS leaves busy within 40 ``hclk`` cycles. Fresh
       tables and a batch then run. A START whose request is high when ``rst_n``
       falls, with a landmark packet cut halfway, never runs. A START in the first
       cycles of a compute reset is refused, and a fabric reset clears refused. The
       buffer is then armed, table packets pass it, and its batch runs. Counters are
       checked after each reset.
     - R1, R3, R15, R17
   * - ``reset_compute_bp``
     - ``rst_n`` alone while a beat has waited 30 cycles with ``tready`` low (beat 0
       of a record), and again at beat 1 of a record with a pose packet waiting at
       its header behind the batch. No stale beat leaves, the cut packet is sent
       again, and a third batch runs whole under random back-pressure.
     - R2, R17
   * - ``reset_fabric``
     - ``hresetn`` alone three times. The first, mid-batch, has a stray START write
       on the bus during the reset (ignored), an ID read in the first cycle after it
       and STATUS reads that must show busy from the fifth cycle on. The second
       cuts a snapshot handshake and writes START in the first cycle after the
       reset, and that batch runs. The third, idle, arms a buffer by a START in the
       first cycle. SNAPSHOT reads 0 after each reset. The compute side
       finishes every batch, and no batch runs twice.
     - R1, R3, R15
   * - ``status_poll``
     - START followed by a STATUS read in every ``hclk`` cycle, for a loaded buffer
       and for an armed one. The first read shows the pending bit of the buffer,
       some read shows its running bit, and every read up to the last beat shows
       busy. Busy falls
       within 16 ``hclk`` and 12 ``clk`` cycles of it, with last_records equal to the
       batch length, and stays low.
     - R4, R16
   * - ``order``
     - A dropped packet of type 5. START while a pose packet is halfway: no record
       before its ``tlast``, and the batch sees the new poses. A landmark packet
       behind a running batch waits until its last record has left, and the batch
       sees the old landmarks. START of an empty buffer, then a partial pose packet,
       then its observation packet. START of a running buffer and its next
       observation packet, which waits for the running batch. Both buffers started
       by one write: buffer 0 runs first.
     - R5, R14
   * - ``corners``
     - Anchor equal to target, points just in front of and behind the target camera
       (depth flag), points far off-axis and far from the origin (saturation),
       targets 48, 90 and 150 times farther from the point than the anchor (X'
       shifted by 1 and 0, Z saturated), a 600 m baseline (dt saturated), a
       measurement at the edge of its range, pose IDs 0 and 127 and landmark 511.
       After a compute reset, 128 records on random tables, chosen so that each
       saturation event is the only one of its record in turn, between records
       that saturate nothing. The four counters are read by snapshot after each
       batch, with repeated requests during the first, and after compute resets that
       cut a snapshot handshake and request it again (all zero).
     - R9
   * - ``ahb``
     - ID at every size, reads of START, of a fresh SNAPSHOT and of eleven unmapped
       addresses (0). Writes that must not start (RO, unmapped, wrong byte lanes,
       another slave, IDLE, BUSY, a START address phase held by another slave's wait
       states with that slave's data on the bus). A byte START on lane 0 and a second
       START queued with it give one batch. SNAPSHOT read right after its request.
       START while ``rst_n`` is held is refused, STATUS.refused is cleared only by a
       1 on lane 1, and a START of double-word size works. STATUS.compute_reset is
       traced by back-to-back reads across both edges of the reset. An incrementing
       burst of SEQ reads.
     - R3, R4
   * - ``packets``
     - Pose and landmark packets that wrap past the end of their table, with the
       header's zero fields filled. A landmark packet with more entries than its
       count and one with fewer. A pose packet whose last pose lacks its second
       beat. Packets of types 0, 4 and 15. A loaded buffer replaced before its
       start, observation counts of 1023 (six entries sent) and 300 (256 taken), and
       a START twice for an armed buffer whose next packet has no entry: no record,
       and busy falls. Random idle cycles on ``s_axis`` throughout.
     - R14

Figures
-------

The workload run prints three figures, measured at the ports as ``interface.rst``
defines them. T is the ``tlast`` handshake cycle of the first observation packet,
whose start was acknowledged before it ended, and record n issues at
I = T + 2 + S n. H is the handshake cycle of a record's beat 2.

======================  ==================================================  ========
Line                    Measured as                                         Goal
======================  ==================================================  ========
``record_cycles``       (H of the last record - H of the first) / 596       slot loss
                                                                            under 4%
``schedule_cycles``     ``rpu_pkg::S``                                      4 to 6
``latency_cycles``      largest H - I                                       at most 64
======================  ==================================================  ========

Every run also prints ``FIGURE cycles``, its length in ``clk`` cycles.

Results
-------

We ran the bench on the RTL with ``MULT_COUNT`` = 14 (S = 6). The specification's
timeline for that schedule ends at cycle 61, but ``model/rpu_model.py`` still gives
S = 5 and L = 60, so ``timeline.hex`` holds 5 and 60 and the workload run fails on
its first timing check::

    ERROR workload ...: the model schedules a record every 5 cycles, rpu_pkg::S is 6

The other ten runs pass. With ``timeline.hex`` set by hand to 6, 61 and 2 in a
scratch copy (the values of the specification), all eleven runs pass, and they pass
again under five ``$urandom`` seeds. The workload then prints:

=====================  ========  ==========
Figure                 Value     Goal
=====================  ========  ==========
``record_cycles``      6.000     slot loss 0% (under 4%)
``schedule_cycles``    6         4 to 6
``latency_cycles``     61        at most 64
=====================  ========  ==========

On the same scratch copy, ``signoff run --only design,bench,coverage,mutants`` gave:

==========================  ==========================================
Check                       Result
==========================  ==========================================
design                      14 of 14 items
bench                       11 runs pass, 0.43 s of simulation in all
coverage, lines             99.07% (747 of 754)
coverage, branches          98.48% (323 of 328)
mutants, all                26 of 30 caught (86.7%, bar 85%)
mutants, control            17 of 20 caught (85%, bar 70%)
==========================  ==========================================

The surviving mutants are these. None made any run fail under three seeds.

* ``rpu_mult``: bit 13 of the zero test of operand A stuck at 0 in multiplier 11.
  It changes a product only when A is exactly 2^13 and the product is a rounding tie.
* ``rpu_sequencer``: one bit each of two record pipeline registers (``buffer_q[4]``
  and ``residual_y_q[30]``) inverted. Neither shows at the ports in any run.
* ``rpu_reduce``: bit 8 of the sum saturation events stuck at 0. The search for
  records with a single saturation finds none for a Jacobian sum.
* ``rpu_recip``: the depth flag captured on the wrong phases, ``rpu_pose_store``: a
  read enable stuck at 1 (pose IDs are held, so a repeated read returns the same
  word), and ``rpu_ahb_regs``: the snapshot acknowledge not reset by its handshake
  reset.

Each check was seen to fail on a bad input. A flipped bit in ``workload_expect.hex``
gives ``record 33 beat 1: expected ...fe50, seen ...fe5f``, and one conflict too many
in ``status_poll_batches.hex`` gives ``counter at 014 after both batches: expected
15, seen 14``. A scratch stand-in of the block, written only to debug the bench,
failed the input rate check, the STATUS lane rules and the batch order until it was
corrected.

Open items:

* The model's timeline (S and L) must follow the specification's six-cycle schedule
  before the workload run can pass.
* With random initial values (``+verilator+rand+reset+2``) an assertion in
  ``rpu_stream_decoder.sv`` fires at 1 ns, before the reset has acted. Sign-off
  runs the RTL from zeros, so it does not show there.
* Not reached by any run: the counters' saturation at 2^32 - 1, and three
  branches of the decoder (``rpu_stream_decoder.sv`` lines 188, 201 and 393 to 397).
  Lines 393 to 397 choose between two runnable batches, which the ordering rules
  seem to allow only when both become runnable in one cycle (covered by
  ``order``).
* Gate-level runs (``gatesim``) have not been run yet.
