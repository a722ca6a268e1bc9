Design review
=============

The plan was reviewed against the requirements before design work, by readers
who had no part in it, each working concrete cases through it. A second reading
of the plan added R13 to R17, and R18 records the schedule change after the
first synthesis. Rows R1 to R17 were fixed in the plan or the specification
before the RTL was written, except R10, which needs no change, and R18 was
fixed in the specification before the RTL was changed to it. The
last column names the testbench run (by its ``+test=`` plusarg) or the flow run that shows the fix. Test outcomes are kept in
``runs/`` and the README, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A toggled batch start replays after a reset of one domain, because the
       reset clears one toggle copy and the other side sees an edge.
     - high
     - Four-phase request and acknowledge. The ``clk`` side acts only on a rising
       request, and its previous-request flop resets to 1. A fabric reset only
       lowers the request.
     - ``reset_compute``, ``reset_fabric``
   * - R2
     - ``rst_n`` during back-pressure does not reach the packer behind its closed
       clock gate, so a stale beat leaves after reset.
     - high
     - Each clock-gate enable is ORed with its group's reset.
     - ``reset_compute_bp``; four-state reset simulation
   * - R3
     - A pipelined fabric reset loses the first AHB transfer after ``hresetn``.
     - high
     - The fabric domain takes ``hresetn`` directly. The stream ports are held low
       by the compute reset tree.
     - ``reset_fabric``, ``reset_compute``
   * - R4
     - A status poll right after START reads idle while the start is crossing.
     - medium
     - A pending bit in the ``hclk`` domain, cleared by the acknowledge, and busy
       as its own synchronized level (R16).
     - ``status_poll``
   * - R5
     - A start during a table packet lets batch reads meet table writes on a
       single-port bank.
     - high
     - Starts and table packets are ordered in the ``clk`` domain at packet
       boundaries.
     - ``order``
   * - R6
     - Batch boundaries drain the pipeline, costing 4% to 17% of the slots.
     - high
     - A start per observation buffer. The next runnable batch issues five cycles
       after the current batch's last record.
     - ``workload`` (``record_cycles``)
   * - R7
     - Output back-pressure has nowhere to go while records are in flight.
     - high
     - A registered freeze of the whole record path with a two-beat skid buffer,
       SRAM output registers holding their words.
     - ``backpressure``
   * - R8
     - Sizing to the nearest 50,000 cells could pick an idle multiplier count.
     - medium
     - Only 14, 15, 16, 19 or 20 multipliers, nearest 50,000 cells among those.
     - first synthesis record in ``runs/``
   * - R9
     - The conflict counter counts about half the records on random IDs and
       could be read as lost slots.
     - medium
     - Defined as a count of serialized same-bank pairs. Throughput is shown by
       ``record_cycles``.
     - ``corners``, ``workload``
   * - R10
     - The cell ceiling of the limits does not protect the outline.
     - medium
     - No change. The outline joins the limits at RTL freeze, and the project's
       floorplan check holds the utilization.
     - floorplan check in CI
   * - R11
     - The scan ports had no functional-mode budget.
     - medium
     - Every port not named otherwise has 400 ps against its own clock in
       ``func``.
     - ``signoff run --early`` on the placed database
   * - R12
     - The latency table left out level 8's issue cycles.
     - low
     - The specification's timeline has level 8 over four issue cycles and
       reaches the last beat at cycle 60 of 64.
     - ``workload`` (``latency_cycles``)
   * - R13
     - Freezing on a low ``m_axis_tready`` alone deadlocks with a receiver that
       waits for ``tvalid`` before raising ``tready``, which AXI4-Stream allows.
     - high
     - The freeze is a registered copy of ``tvalid`` and not ``tready``, so the
       pipeline runs until a beat is waiting.
     - ``lazy_ready``
   * - R14
     - A start given before its observation packet, with a table packet ahead
       of that packet on the stream, deadlocks: the table waits for the batch and
       the batch waits for the packet.
     - high
     - Such a start is held armed without blocking table packets, and counts as
       started from the header of the buffer's new observation packet.
     - ``order``
   * - R15
     - After a reset of one domain alone the status can read busy forever, and a
       start request ignored by the reset is never acknowledged.
     - high
     - The status word is refreshed continuously by a four-phase handshake, and
       the acknowledge follows the synchronized request level even when the
       request is ignored.
     - ``reset_compute``, ``reset_fabric``
   * - R16
     - The acknowledge can clear the pending bit before busy has crossed, so a
       poll reads idle for one or two ``hclk`` cycles.
     - medium
     - Busy crosses as its own level through a two-flop synchronizer, set one
       ``clk`` cycle before the acknowledge.
     - ``status_poll``
   * - R17
     - The entry register reopens the stream ports while later stages of the
       reset tree are still asserted, so beats accepted after reset are wiped.
     - high
     - The ports are enabled only when the entry register and every stage of the
       tree up to the last leaf have released.
     - ``reset_compute``
   * - R18
     - After the first synthesis the array went to 14 multipliers and a six-cycle
       schedule (R8). The five pose reads of a record could then meet in one bank
       if two fell on the same phase modulo 6, and level 8 could push the last
       beat past cycle 64.
     - high
     - The specification's read table puts the pose reads on phases 3, 0, 5, 4
       and 2, and level 8 issues by cycle 52, so the last beat leaves at cycle
       61. The change was checked against the cases of R5, R6, R7 and R12 again.
     - ``workload`` (``record_cycles`` 6.000, ``latency_cycles`` 61),
       ``backpressure``, ``order``

Release 1.2: copy-and-clear snapshot
------------------------------------

The SNAPCLR change (``doc/interface.rst``, Counters and snapshot) was reviewed
before its RTL patch by a reader who had no part in it and had only the
requirements, the specification and the changed interface text. The reader
worked the overlap, reset and same-cycle cases through the text and found the
faults below. Each was fixed in the interface text before the patch was
written, and E8 also in the design. The last column names the testbench run
``snapclr``, the saturation harness (``tests/cases/saturation_harness.sv``) or
the sign-off check that covers it. Cases that held are not listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - "Under way" covered the whole chain of requests, so a SNAPCLR written after
       the second copy edge of an overlap could be merged into a request already
       raised. It then got no copy edge after it, and the next SNAPCLR copy
       counted the same interval again.
     - high
     - At most one request in flight and one queued. A write while one is in
       flight sets or joins the queued request, which clears if any joined write
       was SNAPCLR, so every write is followed by its own copy edge.
     - ``snapclr``: overlaps SSC, CCS, SCS, CSS and a second write swept 2 to 17
       ``hclk`` cycles after the first
   * - E2
     - A compute reset after the copy edge but before the fabric side sees the
       acknowledge has two outcomes, since the acknowledge and the reset cross
       through separate synchronizers. The text allowed one.
     - medium
     - Both are stated (the copy before the reset, or the counts since the
       reset), and ``rst_n`` leaves the held copy words alone, so the four
       registers never mix two copies.
     - ``snapclr``: SNAPCLR cut by ``rst_n`` 0, 5 and 10 cycles after the write,
       and queued requests cut 3 and 12 cycles after
   * - E3
     - No bound on when the copy is taken or bit 0 rises, so a stuck snapshot
       could not fail a test, and the loss on a fabric reset had no boundary.
     - medium
     - Request raised at the ``hclk`` edge after the data phase, copy edge within
       5 ``clk`` cycles, bit 0 within 8 ``hclk`` cycles (16 when queued). The
       counters clear on a fabric reset exactly when the request had been raised.
     - ``snapclr``: every poll against the bounds, SNAPCLR cut by ``hresetn`` 1
       to 5 edges after the write
   * - E4
     - The integration notes and the reset simulation still gave ID 0x52505531.
     - medium
     - Both name 0x52505532 for release 1.2, and the reset simulation takes the
       ID of the level it runs on.
     - ``ahb`` and ``reset_fabric`` read ID at every size; four-state reset
       simulation of the patched RTL
   * - E5
     - A fabric reset after bit 0 reads 1 but before software has read all four
       copy registers loses a SNAPCLR interval, and was not listed.
     - medium
     - Listed under Lost counts.
     - ``snapclr``: copy registers and bit 0 read 0 after every fabric reset
   * - E6
     - A saturated counter loses the records after it reaches 2^32 - 1, which the
       text did not list, and the sum rule claimed every record.
     - low
     - Listed under Lost counts, and the sum rule holds only while no counter
       saturates.
     - Saturation harness: counters loaded at 2^32 - 3, five events, SNAPCLR with
       and without an event at the copy edge
   * - E7
     - The clear bit, a new crossing, was missing from the specification's and
       the constraints' lists of crossings.
     - low
     - Added to both, and to the sign-off configuration as a held word
       qualified by the snapshot request.
     - ``signoff`` crossings check
   * - E8
     - After a fabric reset the fabric side could raise a new request while the
       acknowledge of a request cut by the reset was still on its way, and take
       that stale acknowledge with an old copy. The clear at the new copy edge
       was then lost.
     - low
     - The fabric side raises no snapshot request at the six ``hclk`` edges that
       follow the end of ``hresetn``, which covers a cut acknowledge's way back
       through both synchronizers and the 1.0 ns crossing bound.
     - ``snapclr``: SNAPCLR in the first cycle after ``hresetn``, with no copy
       before the seventh edge
   * - E9
     - The register table said RECORDS counts since the compute reset, and that
       bit 0 reads 1 when "the four counters" hold the copy.
     - low
     - RECORDS and the others count since the compute reset or the last SNAPCLR
       copy edge, and bit 0 speaks of the four copy registers.
     - ``snapclr``: successive copies against the model's counts
   * - E10
     - Bits 31:1 of SNAPSHOT, the copy registers after a fabric reset, and reads
       while bit 0 reads 0 had no stated value.
     - low
     - All three are stated.
     - ``snapclr``: every poll checks bits 31:1, reads after each fabric reset
