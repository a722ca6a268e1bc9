Giraffa-RPU interface
=====================

Giraffa-RPU takes tables and observation batches on one 128-bit AXI4-Stream input,
sends one three-beat record per observation on a 128-bit AXI4-Stream output, and is
started and polled by a CPU through an AHB-Lite slave. The streams run on the compute
clock ``clk`` and the slave on the fabric clock ``hclk``. The two clocks are
asynchronous. This note gives everything that is seen at the ports and registers,
and it is the reference for the testbench and the driver.

Cycles are counted on ``clk`` unless ``hclk`` is named. A transfer on a stream takes
place in the cycle in which ``tvalid`` and ``tready`` are both high at the closing
rising edge, and we call that cycle its handshake cycle. All fields are little-endian
in bit order: a field given as 15:0 takes bits 15 down to 0, and the entry with the
lowest index takes the lowest bits.

Ports
-----

=================  =====  =====  ======  =============================================
Port               Dir    Width  Clock   Meaning
=================  =====  =====  ======  =============================================
``clk``            in     1              compute clock, 1.0 GHz
``rst_n``          in     1      clk     compute reset, synchronous, active low
``hclk``           in     1              fabric clock, 400 MHz
``hresetn``        in     1      hclk    fabric reset, synchronous, active low
``s_axis_tdata``   in     128    clk     input stream data
``s_axis_tvalid``  in     1      clk     input stream valid
``s_axis_tlast``   in     1      clk     last beat of a packet
``s_axis_tready``  out    1      clk     input stream ready
``m_axis_tdata``   out    128    clk     output record beat
``m_axis_tvalid``  out    1      clk     output stream valid
``m_axis_tlast``   out    1      clk     high on beat 2 of every record
``m_axis_tready``  in     1      clk     output stream ready
``ahb_hsel``       in     1      hclk    slave select
``ahb_haddr``      in     12     hclk    byte address in the 4 KB window
``ahb_htrans``     in     2      hclk    transfer type (NONSEQ and SEQ are taken)
``ahb_hwrite``     in     1      hclk    write when high
``ahb_hsize``      in     3      hclk    0 byte, 1 halfword, 2 word
``ahb_hwdata``     in     32     hclk    write data, in the data phase
``ahb_hready``     in     1      hclk    bus ready (address phase is taken when high)
``ahb_hreadyout``  out    1      hclk    always high (no wait states)
``ahb_hresp``      out    1      hclk    always low (OKAY)
``ahb_hrdata``     out    32     hclk    read data, in the data phase
``scan_en``        in     1              scan shift enable, low in functional use
``scan_in``        in     12     chain   chain 0 on ``hclk``, chains 1 to 11 on ``clk``
``scan_out``       out    12     chain   chain outputs, low while ``scan_en`` is low     
=================  =====  =====  ======  =============================================

The bounds and reset rules of this note are given for ``clk`` at 1.0 GHz and ``hclk`` at
400 MHz, and are not promised at other frequencies.

Both streams follow AXI4-Stream. ``s_axis_tkeep``, ``tstrb``, ``tid``, ``tdest`` and
``tuser`` are not present. Once ``s_axis_tvalid`` is high, the sender must hold the beat
until its handshake, and the block relies on this. It decodes a header, and the
``s_axis_tlast`` of a landmark or observation beat, in the cycle in which the beat waits
with ``s_axis_tready`` low, and takes the handshake that follows as that same beat.
``scan_en`` must be low in functional use. It only forces the clock gates open.

Input stream
------------

A packet is one header beat followed by payload beats. ``s_axis_tlast`` marks the
packet's last beat.

Header beat
~~~~~~~~~~~

=======  =========================================================================
Bits     Field
=======  =========================================================================
3:0      type: 1 pose table, 2 landmark table, 3 observation batch
7:4      zero
17:8     first index (pose 0 to 127, landmark 0 to 511)
         observation packets: bit 8 is the buffer (0 or 1), bits 17:9 are zero
31:18    zero
41:32    count of entries (pose and landmark 1 to 512, observation 1 to 256)
127:42   zero
=======  =========================================================================

A packet of any other type is taken at full rate and dropped. Bits marked zero are
ignored by the block.

Pose payload
~~~~~~~~~~~~

Each pose takes two beats. Beat A carries pose word bits 127:0 and beat B carries pose
word bits 215:128 in its bits 87:0 (bits 127:88 of beat B are ignored). Poses are
numbered first, first + 1 and so on. Pose p is written to bank p[0], row p[6:1].

==========  ===========  =============================
Word bits   Field        Format
==========  ===========  =============================
15:0        R[0][0]      Q1.14, 16-bit signed
31:16       R[0][1]      Q1.14
47:32       R[0][2]      Q1.14
63:48       R[1][0]      Q1.14
79:64       R[1][1]      Q1.14
95:80       R[1][2]      Q1.14
111:96      R[2][0]      Q1.14
127:112     R[2][1]      Q1.14
143:128     R[2][2]      Q1.14
167:144     t[0]         Q9.14, 24-bit signed
191:168     t[1]         Q9.14
215:192     t[2]         Q9.14
==========  ===========  =============================

Bits 255:216 of the 256-bit memory word are written as zero.

Landmark payload
~~~~~~~~~~~~~~~~

Each beat carries two entries: entry first + 2k in bits 63:0 of payload beat k and
entry first + 2k + 1 in bits 127:64. Landmark l is written to bank l[0], row l[8:1].

======  ================  ==============================
Bits    Field             Format
======  ================  ==============================
15:0    x_a               Q2.13, 16-bit signed
31:16   y_a               Q2.13
47:32   rho               unsigned Q4.12
54:48   anchor pose ID    0 to 127
63:55   zero              stored as zero
======  ================  ==============================

Observation payload
~~~~~~~~~~~~~~~~~~~

Entries are packed two to a beat as for landmarks. Observation j of the packet is
written to row j of the buffer named in the header, and the batch length is the number
of entries written.

======  ================  ==============================
Bits    Field             Format
======  ================  ==============================
8:0     landmark ID       0 to 511
15:9    target pose ID    0 to 127
31:16   x_m               Q2.13, 16-bit signed
47:32   y_m               Q2.13
63:48   zero              stored as zero
======  ================  ==============================

Counts and short packets
~~~~~~~~~~~~~~~~~~~~~~~~

* Entries beyond the count are taken from the stream and ignored.
* If a packet ends before count entries, only the received entries are written. For an
  observation packet the batch length is then the number received. The second half of
  a landmark or observation beat is an entry, so a beat always delivers two.
* A pose whose beat B is missing (``s_axis_tlast`` on beat A) is not written.
* An observation count above 256 is taken as 256. Pose and landmark indices wrap at
  128 and 512.
* An observation packet that writes no entry leaves its buffer empty. A start waiting
  on it is used up without a record, and last_records is left unchanged.

Input rate
~~~~~~~~~~

``s_axis_tready`` is registered. The block looks at a header while ``s_axis_tready`` is
still low and raises it in the next cycle when the packet may go ahead, so every packet
costs one extra cycle at its header. Pose payload and dropped packets are taken at one
beat a cycle. Landmark and observation payload is taken at one beat every two cycles,
because each beat writes two entries through the single port of a memory. These rates
are exact: a header is taken in the cycle after it is first offered when its packet may
go ahead, a pose or dropped beat in the cycle in which it is offered, and a landmark or
observation beat in the cycle after it is first offered and no sooner than two cycles
after the previous beat. A 256-entry observation packet therefore takes 258 cycles at an
always-valid sender, well inside the 1,280 cycles that a batch of 256 records takes to
run.

Batches
-------

Each observation buffer holds one batch and has its own start. A batch runs only when
both its start and its observation packet have arrived. The decoder keeps these states
for each buffer:

==========  ==================================================================
State       Meaning
==========  ==================================================================
empty       nothing to run (never loaded, or its batch has been run)
loading     an observation packet for the buffer is being taken
loaded      holds a complete batch that has not been run
armed       a start is waiting for a new observation packet for the buffer
started     a start is held for the buffer's current or incoming contents
running     the sequencer has taken the batch (in the issue cycle of its first record),
            and its last record has not left
==========  ==================================================================

A start for a buffer that is loading or loaded makes it started at once. A start for a
buffer that is empty or running makes it armed. An armed buffer becomes started in the
handshake cycle of the header of the next observation packet for it. A started buffer
becomes runnable in the cycle after the handshake of that packet's ``tlast`` beat, or in
the cycle after the start takes effect when the packet is already complete. A start for
a buffer that is already armed or started has no further effect, since starts are not
counted.

A runnable batch is taken by the sequencer, which issues one record every six cycles.
When both buffers are runnable, the one that became runnable first runs first, and
buffer 0 runs first when both became runnable in the same cycle. The next batch's first
record issues six cycles after the current batch's last record, so a boundary between
batches costs no slot.

Ordering rules
~~~~~~~~~~~~~~

Starts and packets are put in one order in the ``clk`` domain, at packet boundaries:

* A pose or landmark packet waits with ``s_axis_tready`` low at its header while either
  buffer is started or running. Armed buffers do not hold it back.
* An observation packet for buffer b waits with ``s_axis_tready`` low at its header
  while buffer b is started or running. It is written into buffer b while the other
  buffer runs. An observation packet for a loaded buffer that is not started replaces
  that batch.
* A start that takes effect during a table packet (from its header handshake to its
  ``tlast`` handshake, both included) is held and applied at the closing edge of the
  ``tlast`` handshake cycle.
* When a start and a header handshake fall in the same cycle, the packet comes first.

Tables therefore never change while a batch can read them, and a pose or landmark packet
written before a start is seen by every record of that batch.

Where requests meet
~~~~~~~~~~~~~~~~~~~

==============================================  =======================================
Case                                            Outcome
==============================================  =======================================
Start while a pose or landmark packet is taken  The start waits for that packet's
                                                ``tlast``, so the batch sees the new
                                                table.
Table packet while a batch is started or        The packet waits at its header until
running                                         every started or running batch is done.
Observation packet for b while b runs           The packet waits at its header until
                                                b's last record has left.
Observation packet for b while the other        The packet is written at once.
buffer runs
Start for b, then a table packet, then the      b is armed, the table packet goes
observation packet for b                        ahead, b is started at the observation
                                                header and runs after its ``tlast``.
Start for a buffer that is running              The buffer is armed. The running batch
                                                finishes, and the old contents are not
                                                run again.
Start for a buffer that is armed or started     No effect.
Start while the compute domain is in reset      Refused, and STATUS.refused is set.
Start and header handshake in one cycle         The packet comes first.
Both buffers runnable                           The one runnable first runs first
                                                (buffer 0 on a tie).
Anchor pose equal to target pose                One read serves both. The record is not
                                                a conflict.
Anchor and target in one pose bank              Counted in CONFLICTS. No slot is lost.
Counter increment in the cycle of a snapshot    The copy holds the value before that
                                                cycle, and the event shows in the next
                                                snapshot. After SNAPCLR the counter
                                                restarts at that increment.
SNAPSHOT or SNAPCLR while a snapshot request    The request in flight completes, then
is in flight                                    one more follows (see Requests).
AHB access while the compute domain is in       Taken as usual (see resets).
reset
Write followed at once by a read of the same    The read returns the value after the
register                                        write.
==============================================  =======================================

Output record
-------------

Every observation gives one record of three beats, and ``m_axis_tlast`` is high on beat 2.
Records leave in the order of their observations, batch after batch. The residual is in
Q2.13. A Jacobian entry is a 16-bit two's-complement mantissa with the value
mantissa x 2^(E - 25), where E is the record's block exponent.

Beat 0:

========  ==========  ========  ==========
Bits      Field       Bits      Field
========  ==========  ========  ==========
15:0      res_x       79:64     J_t[0][2]
31:16     res_y       95:80     J_r[0][0]
47:32     J_t[0][0]   111:96    J_r[0][1]
63:48     J_t[0][1]   127:112   J_r[0][2]
========  ==========  ========  ==========

Beat 1:

========  ==========  ========  ==========
Bits      Field       Bits      Field
========  ==========  ========  ==========
15:0      J_t[1][0]   79:64     J_r[1][1]
31:16     J_t[1][1]   95:80     J_r[1][2]
47:32     J_t[1][2]   111:96    J_p[0][0]
63:48     J_r[1][0]   127:112   J_p[0][1]
========  ==========  ========  ==========

Beat 2:

========  ======================================================
Bits      Field
========  ======================================================
15:0      J_p[0][2]
31:16     J_p[1][0]
47:32     J_p[1][1]
63:48     J_p[1][2]
68:64     E, block exponent
69        saturation flag
70        depth flag
71        buffer of the batch
79:72     observation index within the batch (row)
88:80     landmark ID
95:89     target pose ID
102:96    anchor pose ID
127:103   zero
========  ======================================================

The arithmetic, the flags and the block exponent are defined in the specification
(sections Arithmetic and Block exponent).

Back-pressure
~~~~~~~~~~~~~

The receiver may hold ``m_axis_tready`` low at any time. The record path freezes on a
registered copy of (``m_axis_tvalid`` and not ``m_axis_tready``), so it stops only while
a beat is actually waiting, and a two-beat buffer at the output takes the beats made in
the cycle of registration. No beat is lost, repeated or reordered, and records do not
depend on the pattern of ``m_axis_tready``. While the record path is frozen, the input
stream keeps loading the other buffer and the tables as the ordering rules allow.

Measured figures
~~~~~~~~~~~~~~~~

The sequencer issues a record by reading its observation, and the issue cycle I of a
record is that read's cycle. Its phase counter runs while any record is in flight and
rests when the output is empty, and frozen cycles are not counted. A record is in
flight up to and including the handshake cycle of its beat 2. I is found at the ports
as follows:

* A batch whose start took effect before the handshake of its ``tlast`` beat (cycle T)
  becomes runnable in T + 1. If no record is in flight in cycle T + 2, its first
  record issues at I = T + 2, and otherwise at the first cycle after T + 1 that is a
  multiple of six cycles after the previous record's issue.
* Each later record of a batch issues six cycles after the one before it.
* The first record of a batch that is runnable before the current batch's last record
  issues follows that record by six cycles.

A testbench that writes START and waits until STATUS.pending for that buffer reads 0
before it ends the observation packet has its start in effect before T.

======================  ===================================================  ========
Figure                  Measured as                                          Expected
======================  ===================================================  ========
``latency_cycles``      largest H - I over the records of a run without      61
                        back-pressure, where H is the handshake cycle of
                        the record's beat 2
``record_cycles``       (H_N - H_1) / (N - 1) over the N records of a        6.0
                        sustained run, with ``m_axis_tready`` high and the
                        next batch runnable before the last record of the
                        current one issues
``schedule_cycles``     S, the schedule length of the design                 6
======================  ===================================================  ========

AHB-Lite registers
------------------

The slave decodes a 4 KB window. It has no wait states and answers OKAY to every
transfer. A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY are ignored.

=======  ===========  ======  ==========================================================
Offset   Name         Access  Contents
=======  ===========  ======  ==========================================================
0x000    ID           RO      0x52505532 ("RPU2")
0x004    START        WO      bit 0 starts buffer 0, bit 1 starts buffer 1. Reads 0.
0x008    STATUS       RO/W1C  status word (below). Writing 1 to bit 8 clears refused.
0x00C    SNAPSHOT     WO/RO   a write of any value requests a snapshot. Bit 0 reads 1
                              when RECORDS, CONFLICTS, SATURATED and DEPTH hold the
                              copy taken for the last SNAPSHOT or SNAPCLR write. Bits
                              31:1 read 0.
0x010    RECORDS      RO      snapshot: records sent since the compute reset or the
                              last SNAPCLR copy edge
0x014    CONFLICTS    RO      snapshot: records whose anchor and target are different
                              poses in one pose bank
0x018    SATURATED    RO      snapshot: records with the saturation flag
0x01C    DEPTH        RO      snapshot: records with the depth flag
0x020    SNAPCLR      WO      a write of any value requests a snapshot that also clears
                              the counters. Reads 0.
=======  ===========  ======  ==========================================================

Release 1.1 and earlier read ID as 0x52505531 ("RPU1"), have no SNAPCLR and no hold-off
after a fabric reset, and restart a snapshot written while one is under way, so its copy
is taken after the last write. A driver tells the releases apart by ID before it uses
SNAPCLR.

Access rules:

* Reads always return the whole 32-bit word on ``ahb_hrdata``, whatever the size.
* Byte and halfword writes update only their byte lanes, chosen by ``ahb_haddr[1:0]``
  and ``ahb_hsize``. START acts only when byte lane 0 is written, and the refused bit
  is cleared only when byte lane 1 is written. A SNAPSHOT or SNAPCLR write of any size
  and to any byte of its word counts.
* A size above word is taken as a word.
* Addresses 0x024 to 0xFFF read 0 and ignore writes. Writes to RO registers are ignored.
* A write is applied at the end of its data phase, so a read whose data phase follows
  it returns the new value. A read of STATUS right after a START write shows busy.

STATUS
~~~~~~

=======  ==============  ==============================================================
Bits     Field           Meaning
=======  ==============  ==============================================================
0        busy            a start is pending, or a batch is armed, started or running
1        pending0        a start of buffer 0 is not yet acknowledged by the compute side,
                         and reads 0 within 12 ``hclk`` plus 16 ``clk`` cycles of the end
                         of the START's data phase
2        pending1        the same for buffer 1
3        running0        the batch in buffer 0 runs
4        running1        the batch in buffer 1 runs
5        loaded0         buffer 0 holds a complete batch that the sequencer has not
                         taken, started or not
6        loaded1         the same for buffer 1
7        compute_reset   the compute domain is in reset
8        refused         a start was refused or dropped by a compute reset (W1C)
15:9     zero
31:16    last_records    records of the last finished batch (low 16 bits)
=======  ==============  ==============================================================

Software starts a batch by writing START and then polls busy. From the data phase
after the START write, busy reads 1 until the last beat of that batch's last record has
left ``m_axis``, and when busy reads 0 all other fields of STATUS are up to date (after a
fabric reset, once bits 3 to 6 and 16 to 31 have been refreshed), with last_records
counting that batch. Bits 3 to 6 and 16 to 31 follow the compute domain within
12 ``hclk`` cycles plus 12 ``clk`` cycles. Bits 0 and 7 follow it within 4 ``hclk``
cycles, except that busy stays high until bits 3 to 6 and 16 to 31 have been refreshed.

Counters and snapshot
~~~~~~~~~~~~~~~~~~~~~

RECORDS, CONFLICTS, SATURATED and DEPTH count records in the ``clk`` domain. A record
whose beat 2 has its handshake in cycle H is counted at the edge that ends cycle H + 1.
Each counter saturates at 2^32 - 1. ``rst_n`` clears the counters, and so does SNAPCLR,
at the edge at which it copies them. The CPU reads the counters through a snapshot:

#. Write any value to SNAPSHOT for a copy, or to SNAPCLR for a copy that also clears
   the counters. Bit 0 of SNAPSHOT reads 0 from the data phase after the write.
#. Poll SNAPSHOT until bit 0 reads 1. The four counters were copied at one ``clk`` edge,
   the copy edge, after the write.
#. Read RECORDS, CONFLICTS, SATURATED and DEPTH.

At the copy edge C each copy holds the counter's value from before C, so a record
counted at C is not in the copy. After a SNAPSHOT the counters run on. After a SNAPCLR
each counter holds 1 after C if it counts a record at C, and 0 otherwise. A saturated
counter is copied as 2^32 - 1 and restarts in the same way. A counter never clears at
an edge at which no copy is taken, and no record is counted twice. As long as no
counter saturates, every record is counted once, either in one copy or in the counters
that run on. Software that reads each SNAPCLR copy before it writes SNAPSHOT or SNAPCLR
again then gets the counts of every interval, and their sum is the number of records
since the compute reset.

Requests
~~~~~~~~

The fabric side has at most one snapshot request in flight and at most one queued. A
request is in flight from the ``hclk`` edge at which it is raised until its acknowledge
is seen low again. A SNAPSHOT or SNAPCLR write while no request is in flight or queued
raises a request at the ``hclk`` edge after the one that ends its data phase. A write while a
request is in flight sets the queued request, or joins it if it is set, and the queued
request clears if any write that joined it was SNAPCLR. The queued request is raised
when the one in flight ends. Every write is therefore followed by a copy edge that
comes after it. The request in flight is never cut by a write, and completes at its
own copy edge with its own clear.

The copy edge falls within 5 ``clk`` cycles after the request is raised. With no
request in flight, bit 0 reads 1 within 8 ``hclk`` cycles after the end of the write's
data phase, and within 16 for a write that was queued. Bit 0 reads 1 only after the
copy of the last request, and the registers then hold that copy. While bit 0 reads 0,
each of the four registers returns the previous copy or the copy of a request that has
completed, and the four need not come from one copy.

===========================================  ==========================================
Writes, in order                             Copy that software reads
===========================================  ==========================================
SNAPSHOT, then SNAPCLR while it is in        All counts up to the second copy edge,
flight                                       where the counters are cleared. Nothing
                                             is lost.
SNAPCLR, then SNAPSHOT while it is in        The counts between the two copy edges.
flight                                       The counts up to the first edge, which
                                             were cleared there, are lost.
SNAPCLR, then SNAPCLR while it is in flight  The counts between the two copy edges.
                                             The counts up to the first edge are lost,
                                             and the counters are cleared again.
===========================================  ==========================================

Lost counts
~~~~~~~~~~~

Software loses counts only in these cases:

* A SNAPSHOT or SNAPCLR written while a SNAPCLR is in flight, as in the table.
* A counter that has reached 2^32 - 1 counts no further records until the next SNAPCLR
  copy edge or compute reset, so a copy of 2^32 - 1 can be short.
* A compute reset, which clears the counters whatever the snapshot state.
* A fabric reset after a SNAPCLR request has been raised and before software has read
  all four registers of its copy. The counters are cleared exactly when the request was
  raised at an ``hclk`` edge before the one at which ``hresetn`` is sampled low. A
  request that was only queued is never raised, and then the counters are not cleared.

Resets and snapshots
~~~~~~~~~~~~~~~~~~~~

A snapshot whose acknowledge reaches the fabric side before STATUS.compute_reset reads 1
completes with the copy taken before the reset. A snapshot that is in flight when
compute_reset reads 1, or that is written while it reads 1, is requested again after
compute_reset reads 0. It completes with the counts since the reset, and a SNAPCLR
clears them at that copy edge. ``rst_n`` does not change the held copy words, so the four
registers always hold one whole copy once bit 0 reads 1.

A SNAPSHOT or SNAPCLR written while ``hresetn`` is low is ignored, like every other
transfer. After a fabric reset, bit 0 and the four registers read 0 until the next
snapshot completes. The fabric side raises no snapshot request at the six ``hclk`` edges
that follow the first edge at which ``hresetn`` is sampled high, so that the acknowledge
of a request cut by the reset has reached it and fallen first. A write during these six
edges joins the request that waits for them, as a queued request does. The bounds above
then count from the seventh of those edges. A write in the first cycle after either
reset ends is taken as usual, and its copy edge comes after it.

CONFLICTS counts records whose anchor and target pose IDs differ and have the same
bit 0, so both pose reads of the record go to one bank. These pairs are read at fixed
offsets that differ modulo six, so they are serialized and no slot is lost. On
uniformly random pose IDs about half of the records count (63 of 128). The throughput is
shown by ``record_cycles``, not by this counter.

Clock-domain crossings
----------------------

The crossings are seen by software only through the register behaviour above, but the
testbench can check the following.

* Start. The fabric side holds a command word (bits for buffers 0 and 1) and raises a
  request, which crosses through a two-flop synchronizer. The compute side acts only on
  a rising request, takes the command word, and raises its acknowledge, which follows
  the synchronized request level. The fabric side then lowers the request and waits for
  the acknowledge to fall before the next request. STARTs written while a request is in
  flight are queued by buffer. A START for a buffer whose pending bit is set is merged
  with the pending start, so back-to-back STARTs of one buffer give one start. The
  command word has no reset and changes only when a request is raised, after the
  acknowledge of the last one has fallen, so a fabric reset never moves it while the
  compute side may sample it. With no
  start request in flight, the request rises at the ``hclk`` edge after the one that ends
  the START's data phase, and the start acts in the ``clk`` domain within 2 ``hclk`` plus
  4 ``clk`` cycles of the end of that data phase, or within 12 ``hclk`` plus 12 ``clk``
  cycles behind a request in flight.
* Busy. The compute side raises its busy level one ``clk`` cycle before it raises the
  acknowledge, and busy covers every start that has been acknowledged and not yet run
  out. Pending bits on the fabric side cover the time before the acknowledge.
* Status. The compute side sends bits 3 to 6 and 16 to 31, with its busy level, as one
  word held under a four-phase handshake, and refreshes it without pause. The word
  holds through a compute reset and is loaded again only after it, so a request that
  the reset cuts short never carries a changing word.
* Snapshot. The fabric side raises a request with a clear bit, the compute side copies
  the counters at the edge at which it sees the request rise, clears them there if the
  clear bit is set, and acknowledges, and the fabric side copies the held words. The
  clear bit is set when the request rises and changes only when the next request
  rises, after the acknowledge of this one has fallen, so it is stable whenever the
  compute side samples it. A fabric reset does not clear it. After a fabric reset the
  fabric side waits six ``hclk`` cycles before it raises a snapshot request, so that the
  acknowledge of a request that the reset cut has arrived and fallen.

Resets
------

Both resets are synchronous and active low. Each can be asserted alone at any time.

Compute reset
~~~~~~~~~~~~~

``rst_n`` is registered at entry and fanned out to the compute domain through a
pipelined tree of three stages. Once the block has been reset, ``rst_n`` sampled low at
a single ``clk`` edge acts in full.

* ``s_axis_tready`` and ``m_axis_tvalid`` are low from the first cycle after an edge at
  which ``rst_n`` is sampled low. After ``rst_n`` is first sampled high at edge R, they
  stay low until edge R + 4 and may be high after it, so the first handshake after the
  reset can take place at edge R + 5, and a header that waits from edge R + 4 or earlier
  is taken there when its packet may go ahead. A beat offered in the first cycle after
  reset waits for ``s_axis_tready``.
* A packet cut by the reset is lost, and the sender must start again with a header.
  A record cut by the reset is lost.
* Every batch state, counter and table control state is cleared. Both buffers are
  empty. The memories keep their contents, but these are not trusted, so the tables and
  batches must be sent again.
* The fabric side stays up. STATUS.compute_reset reads 1 within 4 ``hclk`` cycles of the
  reset and returns to 0 within 4 ``hclk`` cycles of edge R + 4. While it reads 1, a
  START write is refused and sets STATUS.refused, and a start that had not been
  acknowledged is dropped and sets STATUS.refused too. A request already high when the
  compute side leaves reset is ignored, so no start from before the reset runs after it.
* All registers stay readable. Busy, the pending bits, bits 3 to 6 and bits 16 to 31
  read 0 while compute_reset reads 1. A snapshot waits for the end of the reset.

Fabric reset
~~~~~~~~~~~~

``hresetn`` drives the fabric-side registers directly, so a transfer in the first cycle
after ``hresetn`` is sampled high is taken. A transfer may start in that cycle, not
before.

* While ``hresetn`` is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is low,
  ``ahb_hrdata`` is 0 and transfers are ignored.
* After it, the pending bits, refused and the snapshot are cleared, and bits 3 to 6 and
  16 to 31 of STATUS read 0 until the first refresh, within 12 ``hclk`` cycles plus
  12 ``clk`` cycles.
* The compute side carries on. Started and running batches finish, records keep leaving
  and the counters keep counting. Its handshakes return to idle.
* A START written shortly before ``hresetn`` takes effect at most once: it runs if its
  request was raised at an ``hclk`` edge before the one at which ``hresetn`` is sampled
  low, and is lost otherwise.
