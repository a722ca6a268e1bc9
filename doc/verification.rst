Giraffa-RPU verification
========================

The top-level testbench drives ``giraffa_rpu`` only through
its ports and checks everything the interface specification defines there. It was
written from the specification and the interface specification, not from the RTL.
Every record that leaves ``m_axis`` is compared bit for bit with the reference model,
and the stream, AHB-Lite and reset rules are checked in every cycle.

The bench of the current release is ``tb/giraffa_rpu_tb.sv``, the locked bench of
release 1.1, with ``bench/giraffa_rpu_tb.patch`` applied by ``make bench-sources``
into ``build/bench/tb/``. The patch holds the bench changes of releases 1.2 and 1.3,
written from the interface specification. The bench is built by Verilator
(``--binary --timing``) and each run is chosen by a ``+test=`` plusarg, which may
name several tests separated by commas, run one after another from a fresh bench
state. ``design.json`` lists the runs, and sign-off runs them with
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

A reset of one cycle is driven on the falling edge of its clock. Driven at the rising
edge, a one-cycle pulse reached some flops of the flattened netlist that the mutant
check simulates one edge early, and that run failed with no mutant on.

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
Scan outputs                              ``scan_out`` low, as the chains are stitched only
                                          in the layout
AHB response                              ``ahb_hreadyout`` high and ``ahb_hresp`` low
Fabric reset                              ``ahb_hrdata`` is 0 while ``hresetn`` is low
STATUS read                               bits 15:9 zero. With compute_reset, busy, the
                                          pending bits and bits 3 to 6 and 16 to 31 read 0.
                                          Idle with no pending or running bit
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
``python3 model/gen_cases.py`` (seed 2718, about a minute). ``backpressure`` and
``lazy_ready`` use the vectors of ``workload``.

=================  ======  =======  =======  =========  =========  =====
Case               Beats   Records  Batches  Conflicts  Saturated  Depth
=================  ======  =======  =======  =========  =========  =====
workload           817     597      4        294        0          0
reset_compute      443     172      15       75         0          0
reset_compute_bp   226     80       3        36         0          0
reset_fabric       88      70       3        30         0          0
status_poll        68      32       2        14         0          0
order              336     167      30       78         8          7
corners            1160    340      5        141        125        21
ahb                113     14       2        3          0          0
packets            261     271      4        116        0          0
=================  ======  =======  =======  =========  =========  =====

The workload uses all 128 poses and 512 landmarks with random pose IDs. Most other
cases use 16 poses and 32 landmarks. ``corners`` uses every pose ID and landmarks at
both ends of the table (0 to 47 and 464 to 511). Its third batch runs on random
tables, a quarter of whose entries are random over the whole range of every field,
and its observations are drawn from 30,000 random candidates so that each saturation
event is the only one of its record, as the generator's ``flag_mix`` describes.
``packets`` adds poses 120 to 127 and landmarks 508 to 511.

Constructed records
~~~~~~~~~~~~~~~~~~~

Some rules of the arithmetic are almost never reached by random observations, so the
last two batches of ``corners`` (94 and 30 records, each on fresh tables) set the
values that matter to the LSB. Rotations in these records need not be orthonormal,
since the formats allow any Q1.14 entry.

* Z at the clamp and at each leading-one position. Both poses are identity
  rotations and rho is 0.25, so the target translation sets X, Y and Z exactly:
  Z = -2^22, -1, 0, 1, 255, 256 and 257, 2^b and 2^b - 1 for b = 9 to 22, and
  2^23 - 1. X and Y are chosen so that X' = rnd(X, 1) at lz = 1 and
  Y' = rnd(Y, 2) at lz = 0 are ties of both signs.
* N'[k][i] saturated as the only saturation of its record, for each of the six
  entries on each side.
* J_p[k][2] saturated as the only saturation, for both rows and both sides. The
  three products of the sum stay far inside Q13.18 and only their sum overflows.
* A mantissa carried past 32,767 and held there, once for each of the 18 entries,
  with no saturation flag.
* A negative entry exactly halfway between two mantissas at a block shift of 7 to
  12, once for each of the 18 entries.
* Negative product ties at the shifts of 9 (R_a x N') and 7 (N' x rho), for each of
  those 18 products of level 8, in records whose block shift is zero so that one LSB
  of a product shows in the mantissa.
* Each product of levels 1 and 2 that can saturate (d_i x R_t[i][j], t_a[i] x rho
  and t_t[i] x rho) cut alone on each side, 30 records in the last batch. With the
  records above and the random ones of the third batch (which cut u and v alone),
  every product that can saturate alone does so on both sides at least once. The
  product u x R_t[i][2] overflows only when u itself is cut, so it is never alone.

Runs
----

The review findings R1 to R17 are those of the design review. R13 to R17 are the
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
       buffer is then armed, table packets pass it, and its batch runs. Then twelve
       short batches, each followed by a SNAPSHOT request that a compute reset cuts
       0 to 11 ``clk`` cycles later. The copy must hold all four counters of before
       the reset or all zeros, never the older copy taken during the batch.
     - R1, R3, R15, R17
   * - ``status_reset`` (with ``reset_compute``)
     - START 3 into empty buffers, then ``rst_n`` low for 20 ``clk`` cycles from
       0, 1, 2 and 3 ``hclk`` cycles after the START's data phase, with STATUS read
       in every ``hclk`` cycle. Every read that shows compute_reset reads 0x80 or
       0x180, the first read shows busy, and STATUS then settles at 0x0 or 0x100,
       so no start survives.
     - R15
   * - ``word_cut`` (with ``reset_compute``)
     - A fresh batch in each case, with ``rst_n`` low for 1 to 3 ``clk`` edges 0 to
       23 cycles after its first record (72 cases), so that the reset meets every
       phase of the status word's handshake. The records before the reset leave and
       STATUS returns to 0. The ports cannot show a word taken while it changes, so
       the fault is seen by the bound crossing check below.
     - R15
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
   * - ``start_cut`` (with ``reset_fabric``)
     - Both buffers loaded, START 3, then ``hresetn`` low for one ``hclk`` cycle,
       first sampled low at D + 2 (D is the edge that ends the START's data phase)
       or at D + 1, in ten phases of ``clk`` against ``hclk`` (the first ``clk``
       edge 0.04 to 0.94 ns after D + 1, measured to 2 ps). At D + 2 all 14 records
       leave within 400 ``clk`` cycles and STATUS reads 0x00060000, at D + 1 no
       beat leaves and STATUS reads 0x00060060.
     - R1
   * - ``status_poll``
     - START followed by a STATUS read in every ``hclk`` cycle, for a loaded buffer
       and for an armed one. The first read shows the pending bit of the buffer,
       some read shows its running bit, and every read up to the last beat shows
       busy. Busy falls within 16 ``hclk`` and 12 ``clk`` cycles of it, with
       last_records equal to the batch length, and stays low.
     - R4, R16
   * - ``order``
     - A dropped packet of type 5. START while a pose packet is halfway: no record
       before its ``tlast``, and the batch sees the new poses. A landmark packet
       behind a running batch waits until its last record has left, and the batch
       sees the old landmarks. START of an empty buffer, then a partial pose packet,
       then its observation packet. START of a running buffer and its next
       observation packet, which waits for the running batch. Both buffers started
       by one write: buffer 0 runs first. A batch made runnable after the last
       issue of the one before takes the next slot of the phase counter, and a batch
       from an idle block issues two cycles after its ``tlast``. Eight pairs of
       batches in which the second becomes runnable in each cycle from 56 to 63
       cycles after the last issue of the first, each checked against the model's
       rule (next slot while that record is in flight, else at once). START of
       buffer 1 during a pose packet and of buffer 0 during a landmark packet, and
       of both buffers by one write during a pose packet (buffer 0 first).
     - R5, R6, R14
   * - ``corners``
     - Anchor equal to target, points just in front of and behind the target camera
       (depth flag), points far off-axis and far from the origin (saturation),
       targets 48, 90 and 150 times farther from the point than the anchor (X'
       shifted by 1 and 0, Z saturated), a 600 m baseline (dt saturated), a
       measurement at the edge of its range, pose IDs 0 and 127 and landmark 511.
       After a compute reset, 128 records on random tables with each saturation
       event alone, then the two batches of constructed records above. The four counters are read
       by snapshot after each batch, with repeated requests during the first, and
       after compute resets that cut a snapshot handshake and request it again (all
       zero). Last, a fabric reset of one ``hclk`` cycle 0 to 11 cycles after a
       SNAPSHOT request: the copy and its valid bit read 0 after it.
     - R9, R15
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

The workload run prints three figures, measured at the ports as the interface
specification (section Measured figures) defines them. T is the ``tlast`` handshake
cycle of the first observation packet, whose start was acknowledged before it ended,
and record n issues at I = T + 2 + S n. H is the handshake cycle of a record's beat 2.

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

All figures below are from the RTL as it stood at the time of the runs, with
``MULT_COUNT`` = 14.

``signoff run signoff/giraffa_rpu.toml --only lock,design,bench`` passes. The eleven
runs take 1.1 s of simulation in all, and the workload prints:

=====================  ========  ==========
Figure                 Value     Goal
=====================  ========  ==========
``record_cycles``      6.000     slot loss 0% (under 4%)
``schedule_cycles``    6         4 to 6
``latency_cycles``     61        at most 64
=====================  ========  ==========

Mutants
~~~~~~~

``signoff run signoff/giraffa_rpu.toml --only mutants`` was run on the default draw
and with ``--seed 2`` and ``--seed 3``, on the RTL and bench of release 1.3. Before
the new records and runs described above, the default draw caught 25 of 30 and 17 of
20. The ``--seed 3`` draw catches the fabric reset of the start request stuck off
(mutant 105) in ``start_cut``, where the earlier bench left it.

=============  ===============  =================
Draw           All (bar 26)     Control (bar 14)
=============  ===============  =================
default        27 of 30         17 of 20
``--seed 2``   27 of 30         19 of 20
``--seed 3``   29 of 30         19 of 20
=============  ===============  =================

We examined each survivor in the RTL, and in the mutated netlist where the mutation
sits on a Yosys cell. These change nothing that a port can show:

* ``rpu_sequencer``: Q of ``buffer_q[4]`` or ``residual_x_q[13]`` inverted. The
  mutated flop holds its own inverted output between advances, so it toggles in the
  five cycles between them and the two inversions cancel at every advance. A freeze
  stops the clock and keeps the parity.
* ``rpu_reduce``: bit 8 of the saturation events stuck at 0 in the OR chain after
  the terms of J_r[0][*]. Only those terms are cut, and a difference of two
  products of at most 2^28 cannot overflow. The saturating sums J_p[k][2] enter the
  chain later, and their records keep the flag.
* ``rpu_operand_network``: the hold path of ``delta_saturated_q`` stuck at 0. The
  flag is read in the cycle after it is written, before the hold path acts.
* ``rpu_recip``: the depth flag taken on the five wrong phases. Z stays in its term
  register from its write until the sequencer takes the flag, so every phase sees
  the same Z.
* ``rpu_pose_store``: the read enable stuck at 1. The extra reads repeat the last
  pose ID, and every word is used in the cycle that its own read lands.
* ``rpu_ahb_regs``: the snapshot acknowledge not reset by the compute handshake
  reset. The acknowledge can then rise only after the port enable has fallen, and
  both cross through two flops, so the fabric side always sees the compute reset
  first and ignores it. The status word taken on every cycle of a high request
  (the word is held while the request is high).
* ``rpu_reset_tree``: one leaf stuck at 1 in the release term. All leaves are
  copies of one register.
* ``rpu_mult``: the overflow test (``low_ones``) of the J_t class stuck at 0, and
  one bit of the positive limit of a level-8 class inverted. No product of level 8
  reaches the limits of Q13.18 (a J_t product is below 2^25).
* ``rpu_stream_decoder``: ``ready_hold`` without its port-enable term. It only
  keeps ``tready_q`` high while ``port_enable`` masks the port.

Earlier runs of the same draws also left the older-buffer choice of the decoder for
a start released by the ``tlast`` of a pose packet, a start of buffer 1 released that
way, the sequencer's ``waiting_q``, the snapshot registers after a fabric reset, the
packer's clamp and rounding, and saturation flags and rounding of single multipliers.
The last parts of ``order`` and ``corners`` and the constructed records were added
for them, and the runs above catch them all.

Coverage
~~~~~~~~

``signoff run signoff/giraffa_rpu.toml --only coverage`` gives 99.23% of lines (771
of 777) and 98.84% of branches (340 of 344). Not reached:

* ``rpu_stream_decoder.sv``, the ``default`` of the stream state case: no input
  leads to an unused state code.
* ``rpu_stream_decoder.sv``, the choice between two runnable buffers by which
  became runnable first. With one buffer running the other is the only one that
  can be runnable, so both are runnable only from an idle block, and then the
  sequencer takes the first at once. The second must become runnable in the next
  cycle, which depends on the start crossing and is not seen at the ports.
* The counters' saturation at 2^32 - 1, which no run of this length reaches.

Gate level
~~~~~~~~~~

``gatesim`` passes in the full sign-off run of ``runs/backend/04_full_run.rst`` (22
of 22 items): every bench run passes on the synthesized netlist and on the final
netlist, from three random starts and from all ones. On the final netlist the scan
ports are held as ``[[inserted]]`` says (``scan_en`` at 0), and each ``scan_out``
stays low there because the layout passes each chain's end to its port through an
AND2 with ``scan_en`` (``doc/dft.rst``). Before that gate was added, the workload
failed on the trial route's netlist with ``scan_out 111111101111 before the chains
are stitched`` (``runs/backend/03_route_trial.rst``).

Coverage runs in CI from commit fea34d0 on, as part of ``make signoff-design``.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

* A flipped bit in ``workload_expect.hex`` gives ``record 33 beat 1: expected
  ...fe50, seen ...fe5f``, and one conflict too many in ``status_poll_batches.hex``
  gives ``counter at 014 after both batches: expected 15, seen 14``.
* The constructed records fail with one constant bit of the packer's clamp
  inverted, and with one bit of a multiplier's rounding test stuck at 1 (a
  mantissa one LSB off in beat 2).
* The fabric-reset snapshot check fails when the DEPTH copy is reloaded in every
  cycle (``read 4 of 01c after a fabric reset 0 hclk cycles into a snapshot:
  0000000f``), and when a snapshot completes on the acknowledge alone.
* The cut snapshot check fails with one conflict added to the sweep batches in a
  copy of the vectors (``snapshot cut by a compute reset 6 cycles after its request
  reads 8 4 0 0, expected 8 5 0 0 or zeros``). Cuts of 0 to 5 cycles gave zeros and
  cuts of 6 to 11 the counts before the reset.
* The scan output check fails with ``scan_out`` tied to 1 in a copy of the RTL.
* The idle-start timing check of ``order`` fails with the sequencer's
  ``waiting_q`` held at 0 (``batch 19 runnable 60 cycles after the last issue
  before it: record left in cycle 3637, expected 3641``).

Faults in the project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/giraffa_rpu.toml`` has one ``[[fault]]`` row for each of our own checks,
marked ``release = true``, so ``signoff run --release`` plants them. Each row puts
the input of the check's bad case into a copy of the final build and runs the
check as ``make signoff`` does. The row passes when the check passes on a clean
copy and fails on the faulted one with the text under ``says``.

.. list-table::
   :header-rows: 1
   :widths: 22 42 18 18

   * - Row
     - Planted input
     - Command
     - Text on failure
   * - ``floorplan_bad_database``
     - The database of ``tests/cases/bad_floorplan.tcl`` as ``2_floorplan.odb`` and
       ``6_final.odb``, ``tests/cases/bad_floorplan.mk`` as ``flow/config.mk`` and no
       chain file (``tests/faults/bad_floorplan.sh``)
     - ``make check-floorplan`` on ``6_final.odb``
     - ``FAIL  core aspect ratio``
   * - ``clocks_1ps_limit``
     - Port registers held to 1 ps of the mean arrival
       (``tests/faults/clock_skew_1ps.patch`` on the Makefile)
     - ``make check-clocks``
     - ``FAIL  clk port registers within 1.0 ps``
   * - ``reset_valid_without_reset``
     - ``tests/cases/reset_sim_valid_without_reset.patch`` on the RTL
     - ``make check-reset-sim``
     - ``UNKNOWN m_axis_tvalid``
   * - ``scan_broken_link``
     - The broken link of ``tests/cases/scan_sim_broken_link.tcl`` written into
       ``6_final.odb`` (``tests/faults/scan_broken_link.tcl``)
     - ``make check-scan-sim``
     - ``FAIL  chain  5``

The build folder is over 3 GB, so a copy holds a built file of over 1 MB only when
the run reads it or a row lists it under ``needs``. The rows list
``2_floorplan.odb``, ``6_final.odb``, ``6_final.spef`` and ``4_scan_chains.txt``.

``--only`` and ``--release`` cannot be combined, and ``--only faults`` alone leaves
the release rows out. We tried the rows with ``signoff run --only faults -j 1`` on a
copy of the configuration without the ``release`` lines, against the build of the
full run (``runs/backend/04_full_run.rst``). All four items passed in 655 s, one
command at a time:

==============================  ==========  ================================
Row                             Clean copy  Faulted copy
==============================  ==========  ================================
``floorplan_bad_database``      13 s        1 s, exit 2
``clocks_1ps_limit``            160 s       173 s, exit 2, three corners
``reset_valid_without_reset``   5 s         5 s, exit 2
``scan_broken_link``            148 s       2 s to edit, 137 s, exit 2
==============================  ==========  ================================

No ``--release`` run has planted them yet.

Random start values
~~~~~~~~~~~~~~~~~~~

Sign-off runs the RTL from zeros. ``make check-random-start`` runs every test of
the bench under Verilator from random flop and memory values
(``--x-initial unique``, ``+verilator+rand+reset+2``) with the assertions on, for
seeds 5, 6 and 7 (``RANDOM_START_SEEDS``). It is a CI step.

On the frozen bench, seed 6 stopped the ``order`` test at 1 ns, before the
reset had acted::

    %Error: rpu_stream_decoder.sv:513: Assertion failed in giraffa_rpu_tb.dut.u_decoder: decoder: finish for a buffer that is not running

The design's assertions all lie in the compute domain, and each is already off
while its module's reset is asserted. The bench now also holds them off with
``$assertoff`` from power-up until the first ``rst_n`` pulse ends, and turns
them on with ``$asserton``. With that, 33 of 33 runs pass for seeds 5 to 7, and
11 of 11 for seed 6 alone.

We first tried the same arming inside the four RTL modules. Every form that
synthesis could read moved the netlist, although the flop has no load (74,767,
74,923 and 75,142 cells against 74,754), and the form that hid it from synthesis
behind ``ifdef SYNTHESIS`` fails the ``design`` check, which allows a tool
switch around assertions only. The RTL therefore stays as frozen, and a bench
that starts the design from random values must hold the assertions off until
the first compute reset ends, as this one does.

``make check-random-start-bad`` shows that a protocol error after reset still
fires. ``tests/cases/decoder_withdrawn_beat.sv`` drives the decoder alone with
the same assertion control, and offers a pose header that it withdraws after
one waiting cycle, which AXI4-Stream forbids. The run must stop with::

    %Error: rpu_stream_decoder.sv:509: Assertion failed in decoder_withdrawn_beat.dut: decoder: a waiting beat was withdrawn before its handshake

and the same stimulus with the header held until its handshake must finish
clean.

Open items
~~~~~~~~~~

* Six mutants survive in the default draw, each examined above as changing
  nothing that a port can show.
* The random-start runs cover three seeds in CI. A bench of another level that
  starts this RTL from random values must hold the assertions off until the
  first compute reset ends, as ours does.

Snapshot and clear
------------------

SNAPCLR came in release 1.2. Its bench changes, written from the interface
specification by an author who did not write the RTL change, are part of
``bench/giraffa_rpu_tb.patch`` and add one run.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it does
     - Review rows
   * - ``snapclr``
     - The register map: 0x020 reads 0 at every size, 0x024 to 0xFFC read 0 and
       ignore writes (no snapshot starts), and SNAPCLR works on every byte lane,
       halfword and double word. Then 42 SNAPCLR writes during the 597-record
       workload, their gaps stepped through 0 to 23 ``hclk`` cycles so the copy
       edges meet every phase of the six-cycle slot, and a final SNAPSHOT. The
       workload again with each overlap of the specification's table, in flight
       and queued writes (SSC, CCS, SCS, CSS), and a second write swept 2 to 17
       cycles after the first. SNAPCLR cut by ``hresetn`` 1 to 5 edges after its
       data phase, a queued SNAPCLR cut behind a SNAPSHOT, SNAPCLR during
       ``hresetn`` and in the first cycle after it. SNAPCLR cut by ``rst_n`` 0, 5
       and 10 cycles after the write and queued cases cut 3 and 12 cycles after,
       SNAPCLR while compute_reset reads 1 and in the first cycle after it, and a
       batch after the reset checked against the model.
     - E1 to E5, E8 to E10

The bench cannot see the copy edge, so it keeps every copy edge and clear edge that
the reads so far allow. Each copy must equal the records counted from the last
clear up to, and not including, one edge inside its window, and the window ends
where bit 0 reads 1 or at the bound of the Requests section. That one rule checks
that no record is counted twice or lost and that no counter clears without a copy.
The 42 copies and the final SNAPSHOT add up to the model's counts (597 records, 294
conflicts, 0 saturated, 0 depth). Every poll checks bits 31:1 of SNAPSHOT and the
bounds of bit 0, and every fabric reset is followed by reads of bit 0 and the four
copy registers.

Where the ports cannot decide an outcome, the bench accepts each outcome that the
specification allows: whether a SNAPCLR cut by ``rst_n`` returns the counts before
the reset or zeros (both were seen), and whether the copy edge of a write falls at
one edge or the next inside its window. The restart at the copy edge to 0 or 1 is
exact only in the saturation harness, which reads the counters.

No bench run reaches 2^32 records, so ``tests/cases/saturation_harness.sv``
(``make check-saturation``) drives ``rpu_ahb_regs`` alone and loads its four
counters with 2^32 - 3 by hierarchical assignment. After five events two SNAPSHOTs
read 2^32 - 1, SNAPCLR copies 2^32 - 1 and the counter restarts at 0, and sixteen
more SNAPCLRs with one event 0 to 15 cycles later check the restart at 0 or 1
against whether the event fell before, at or after the copy edge. On a module whose
SNAPCLR never clears (``tests/cases/saturation_without_clear.patch``) it fails with
``SATURATION FAIL SNAPCLR at the limit did not clear records_q to 0``
(``make check-saturation-bad``).

The RTL's assertion on the clear bit (it may change only while no request is in
flight) fires in ``snapclr`` when the bit follows the queued clear in every cycle
(``tests/cases/clear_moves.patch``, ``make check-clear-assert-bad``), with
``registers: the snapshot clear bit moved while a request is in flight``.

Register crossings
------------------

The sign-off bench may not reach inside the design, so two assertions on the
register module's crossings stand in ``tests/cases/regs_crossing_check.sv``, which
binds into ``rpu_ahb_regs`` and reports through the bench. The random-start runs
(``make check-random-start``) build it in for every run.

* The start command must not change at an ``hclk`` edge at which the start request
  or its synchronized acknowledge was high.
* Every status word that the fabric side takes outside compute_reset must equal the
  word that the compute side offered when that request rose. It counts the words
  taken after a compute reset had lowered their request (22 in ``word_cut``).

``make check-regs-bad`` runs ``status_reset``, ``start_cut`` and ``word_cut`` with
the check on the release 1.2 register module (``tests/cases/regs_release_1_2.patch``)
and passes only if they fail with ``reads 00000087 in compute reset`` (STATUS showed
busy and both pending bits beside compute_reset), ``0 of 42 beats left`` (the START
was lost in the five phases from 0.54 ns on), ``registers: start command moved`` and
``registers: status word 000001 taken, 100001 offered`` (15 of the 72 cases).

The status-word check decides what a take is from the module's own handshake
signals, and compares with the latest word offered, which holds only while no new
request rises before the fabric side takes a cut one. That was so in every run but
is not proved. The ``word_cut`` sweep cannot see the request's phase at the ports,
and the ``start_cut`` phases step by 0.1 ns around the 0.5 ns boundary.

In the record run of release 1.3 (``runs/release_1.3.rst``) the twelve runs pass
on the RTL and on the synthesized and final netlists from three random starts and
from all ones (``gatesim`` 24 of 24). Coverage is 99.25% of lines (794 of 800) and
98.86% of branches (347 of 351), missing only the decoder lines listed above and the
counters' saturation, which the harness covers. Mutants: 27 of 30 and 17 of 20 in
the default draw. The six survivors are those examined above, none in the logic of
SNAPCLR or of the mends. ``snapclr`` cuts SNAPCLR by compute resets, but the
acknowledge left set by survivor 107 is still ignored until compute_reset reads 0,
and the repeated request gives the same zero copy, so no port shows it.
