Design review
=============

The plan was reviewed against the requirements before design work, by readers
who had no part in it, each working concrete cases through it. A second reading
of the plan added R13 to R17, and R18 records the schedule change after the
first synthesis. Rows R1 to R17 were fixed in the plan or the specification
before the RTL was written, except R10, which needs no change, and R18 was
fixed in the specification before the RTL was changed to it. The
last column names the testbench run (``tb/giraffa_rpu_tb.sv``, by its
``+test=`` plusarg) or the flow run that shows the fix. Test outcomes are kept in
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
