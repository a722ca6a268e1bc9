// Self-checking top-level testbench of giraffa_rpu.
module giraffa_rpu_tb;

  localparam int CHAINS = 12;
  localparam int SCHEDULE = rpu_pkg::S;
  localparam int STREAM_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 8192;
  localparam int BATCH_DEPTH = 64;
  localparam int PACKET_DEPTH = 64;
  localparam int READ_DEPTH = 32768;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_START = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h00C;
  localparam logic [11:0] ADDR_RECORDS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5250_5531;

  localparam int BUSY = 0;
  localparam int COMPUTE_RESET = 7;
  localparam int REFUSED = 8;

  // CLOCKS AND RESETS
  real clk_period = 1.0;
  real hclk_period = 2.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // ASSERTION CONTROL
  // Every assertion of the design lies in the compute domain. They stay off from
  // power-up until its first reset ends, so that start values, which are random
  // in some simulations, are never judged. Inside the design each check is also
  // off while its own reset is asserted.
  initial begin
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  // The fabric clock starts at an odd offset so that its edges never meet those of clk.
  initial begin
    #(0.37);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // PORTS
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  giraffa_rpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS
  string test = "workload";
  int errors = 0;
  longint cycle = 0;
  longint hcycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  task automatic finish_bench();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in test %s)", errors, test);
    $finish;
  endtask

  function automatic void fail(string what);
    errors++;
    $display("ERROR %s at %0.3f ns, clk cycle %0d, hclk cycle %0d: %s", test, $realtime, cycle,
             hcycle, what);
    if (errors >= 8) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH FAIL (%0d errors in test %s)", errors, test);
      $finish;
    end
  endfunction

  initial begin
    #(100000.0);
    fail("watchdog: the run did not finish in 100 us");
    finish_bench();
  end

  // VECTORS
  logic [131:0] stream_mem[STREAM_DEPTH];
  logic [127:0] expect_mem[EXPECT_DEPTH];
  logic [159:0] batch_mem[BATCH_DEPTH];
  int batch_first[BATCH_DEPTH];             // first expected beat of each batch
  int batch_count = 0;

  function automatic int batch_records(int batch);
    return int'(batch_mem[batch][31:0]);
  endfunction

  function automatic int batch_end(int batch);
    return batch_first[batch] + 3 * batch_records(batch);
  endfunction

  // The model's timeline: schedule length, latency from issue to the beat 2
  // handshake, and the first issue after the tlast handshake.
  logic [31:0] timeline[3];
  int model_latency;
  int model_first_issue;

  // Bit 131 of a stream line marks a beat, and a batch line with no records ends the list.
  task automatic load_case(string name);
    int total;
    timeline[0] = 0;
    $readmemh("tests/cases/timeline.hex", timeline);
    model_latency = int'(timeline[1]);
    model_first_issue = int'(timeline[2]);
    for (int i = 0; i < STREAM_DEPTH; i++) stream_mem[i] = '0;
    for (int i = 0; i < BATCH_DEPTH; i++) batch_mem[i] = '0;
    $readmemh({"tests/cases/", name, "_stream.hex"}, stream_mem);
    $readmemh({"tests/cases/", name, "_expect.hex"}, expect_mem);
    $readmemh({"tests/cases/", name, "_batches.hex"}, batch_mem);
    total = 0;
    batch_count = 0;
    while (batch_count < BATCH_DEPTH && batch_records(batch_count) > 0) begin
      batch_first[batch_count] = total;
      total += 3 * batch_records(batch_count);
      batch_count++;
    end
    if (batch_count == 0 || !stream_mem[0][131]) begin
      fail({"cannot read the vectors of case ", name});
      finish_bench();
    end
  endtask

  // INPUT STREAM DRIVER
  // Packets are sent in file order. The run allows them one by one, and the driver
  // keeps each beat on the port until its handshake.
  int packets_allowed = 0;
  int packets_done = 0;
  int stream_pointer = 0;
  int pause_after = -1;                     // hold tvalid low after this many beats of a packet
  int beats_in_packet = 0;
  int gap_percent = 0;
  bit abort_packet = 0;
  bit rate_check = 0;
  longint packet_offer[PACKET_DEPTH];
  longint packet_header[PACKET_DEPTH];
  longint packet_tlast[PACKET_DEPTH];

  function automatic int packet_cycles(logic [127:0] header);
    int count;
    count = int'(header[41:32]);
    case (header[3:0])
      4'd1: return 2 + 2 * count;
      4'd2, 4'd3: return 2 + 2 * ((count + 1) / 2);
      default: return -1;
    endcase
  endfunction

  always @(posedge clk) begin
    automatic bit hold = 0;
    automatic int expected_cycles;
    if (s_axis_tvalid && s_axis_tready) begin
      if (beats_in_packet == 0) begin
        packet_header[packets_done] = cycle;
        if (cycle == packet_offer[packets_done])
          fail($sformatf("header of input packet %0d taken in the cycle it was first offered",
                         packets_done));
      end
      beats_in_packet++;
      stream_pointer++;
      if (s_axis_tlast) begin
        packet_tlast[packets_done] = cycle;
        if (rate_check) begin
          expected_cycles = packet_cycles(stream_mem[stream_pointer - beats_in_packet][127:0]);
          if (expected_cycles > 0 && cycle - packet_offer[packets_done] + 1 != expected_cycles)
            fail($sformatf("input packet %0d took %0d cycles from its offer to its tlast, expected %0d",
                           packets_done, cycle - packet_offer[packets_done] + 1, expected_cycles));
        end
        packets_done++;
        beats_in_packet = 0;
      end
    end else if (s_axis_tvalid) begin
      hold = 1;
    end

    if (abort_packet) begin
      // A compute reset cuts the packet, so skip to the next header.
      if (beats_in_packet != 0 || hold) begin
        while (!stream_mem[stream_pointer][128]) stream_pointer++;
        stream_pointer++;
        packets_done++;
        beats_in_packet = 0;
      end
      abort_packet = 0;
      hold = 0;
      s_axis_tvalid <= 1'b0;
    end else if (hold) begin
      s_axis_tvalid <= 1'b1;
    end else if (packets_done < packets_allowed && beats_in_packet != pause_after
                 && !($urandom_range(99) < gap_percent)) begin
      if (!stream_mem[stream_pointer][131]) begin
        fail($sformatf("stream vectors end at beat %0d", stream_pointer));
        finish_bench();
      end
      if (beats_in_packet == 0)
        packet_offer[packets_done] = cycle + 1;
      s_axis_tdata <= stream_mem[stream_pointer][127:0];
      s_axis_tlast <= stream_mem[stream_pointer][128];
      s_axis_tvalid <= 1'b1;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= {4{$urandom}};
      s_axis_tlast <= 1'($urandom);
    end
  end

  // OUTPUT STREAM RECEIVER AND SCOREBOARD
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LAZY, READY_HOLD} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 60;
  int expect_pointer = 0;
  int expect_limit = 0;
  longint beat_cycle[EXPECT_DEPTH];
  real beat_time[EXPECT_DEPTH];
  logic [127:0] last_data;
  logic last_tlast;
  bit last_waiting = 0;
  bit checks_on = 0;
  logic [4:0] rst_history = '0;             // rst_n as sampled at the last five edges

  always @(posedge clk) begin
    automatic bit reset_seen;
    reset_seen = ~&rst_history;
    if (checks_on) begin
      // Ports held low from the first cycle of reset to edge R + 4
      if (reset_seen && s_axis_tready)
        fail("s_axis_tready high while the compute reset tree is in reset");
      if (reset_seen && m_axis_tvalid)
        fail("m_axis_tvalid high while the compute reset tree is in reset");

      // Chains are stitched only in the layout
      if (scan_out !== '0)
        fail($sformatf("scan_out %b before the chains are stitched", scan_out));

      // A waiting beat holds
      if (last_waiting && !reset_seen) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before its handshake");
        else if (m_axis_tdata != last_data || m_axis_tlast != last_tlast)
          fail($sformatf("m_axis beat changed before its handshake: %h then %h",
                         last_data, m_axis_tdata));
      end

      if (m_axis_tvalid && m_axis_tready && !reset_seen) begin
        if (expect_pointer >= expect_limit) begin
          fail($sformatf("unexpected m_axis beat %h (tlast %0d) after %0d expected beats",
                         m_axis_tdata, m_axis_tlast, expect_pointer));
        end else begin
          if (m_axis_tdata !== expect_mem[expect_pointer])
            fail($sformatf("record %0d beat %0d: expected %h, seen %h", expect_pointer / 3,
                           expect_pointer % 3, expect_mem[expect_pointer], m_axis_tdata));
          if (m_axis_tlast !== (expect_pointer % 3 == 2))
            fail($sformatf("record %0d beat %0d: tlast %0d", expect_pointer / 3,
                           expect_pointer % 3, m_axis_tlast));
          beat_cycle[expect_pointer] = cycle;
          beat_time[expect_pointer] = $realtime;
          expect_pointer++;
        end
      end
    end
    last_waiting = m_axis_tvalid && !m_axis_tready;
    last_data = m_axis_tdata;
    last_tlast = m_axis_tlast;
    rst_history <= {rst_history[3:0], rst_n};

    case (ready_mode)
      READY_ALWAYS: m_axis_tready <= 1'b1;
      READY_RANDOM: m_axis_tready <= ($urandom_range(99) < ready_percent);
      READY_LAZY: m_axis_tready <= m_axis_tvalid && !m_axis_tready;
      default: m_axis_tready <= 1'b0;
    endcase
  end

  // AHB-LITE MASTER
  // Transfers are queued and issued back to back. A transfer to another slave
  // (select low) can hold ahb_hready low for some cycles of its data phase, while
  // the next address phase waits on the bus.
  typedef struct {
    logic [11:0] addr;
    logic write;
    logic [2:0] size;
    logic [1:0] trans;
    logic select;
    logic [31:0] wdata;
    int waits;
    int tag;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit address_valid = 0;
  bit data_valid = 0;
  bit data_ours = 0;
  logic other_ready = 1'b1;
  int other_waits = 0;
  int ahb_done = 0;
  logic [31:0] read_data[READ_DEPTH];
  real read_time[READ_DEPTH];
  logic [11:0] read_addr[READ_DEPTH];
  bit ahb_checks_on = 0;
  logic [1:0] hresetn_history = '0;
  logic [31:0] reset_write_data = 32'h0;
  bit reset_write = 0;                      // drive a write while hresetn is low

  assign ahb_hready = data_ours ? ahb_hreadyout : other_ready;

  function automatic void check_status(logic [31:0] status);
    if (status[15:9] != 0)
      fail($sformatf("STATUS %h has bits 15:9 set", status));
    if (status[COMPUTE_RESET] && (status[BUSY] || status[6:3] != 0 || status[31:16] != 0))
      fail($sformatf("STATUS %h shows busy, batch or record bits in compute reset", status));
    if (!status[BUSY] && (status[2:1] != 0 || status[4:3] != 0))
      fail($sformatf("STATUS %h reads idle with a pending or running bit", status));
  endfunction

  always @(posedge hclk) begin
    automatic logic [31:0] data;
    if (ahb_checks_on) begin
      if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout low");
      if (ahb_hresp !== 1'b0)
        fail("ahb_hresp high");
      if (hresetn_history == 2'b00 && !hresetn && ahb_hrdata !== 32'h0)
        fail($sformatf("ahb_hrdata %h during the fabric reset", ahb_hrdata));
    end
    hresetn_history <= {hresetn_history[0], hresetn};

    if (!hresetn) begin
      // Transfers on the bus when the reset comes are dropped
      ahb_done += int'(address_valid) + int'(data_valid);
      address_valid = 0;
      data_valid = 0;
      data_ours <= 1'b0;
      other_ready <= 1'b1;
      other_waits = 0;
      ahb_hsel <= reset_write;
      ahb_htrans <= reset_write ? 2'b10 : 2'b00;
      ahb_hwrite <= reset_write;
      ahb_haddr <= ADDR_START;
      ahb_hsize <= 3'd2;
      ahb_hwdata <= reset_write_data;
    end else if (ahb_hready) begin
      // Data phase ends
      if (data_valid && data_phase.select && !data_phase.write) begin
        data = ahb_hrdata;
        read_data[data_phase.tag] = data;
        read_time[data_phase.tag] = $realtime;
        read_addr[data_phase.tag] = data_phase.addr;
        if (data_phase.addr[11:2] == ADDR_STATUS[11:2])
          check_status(data);
      end
      if (data_valid)
        ahb_done++;

      // Address phase becomes the data phase
      data_valid = address_valid;
      data_phase = address_phase;
      data_ours <= address_valid && address_phase.select;
      if (address_valid && !address_phase.select && address_phase.waits > 0) begin
        other_waits = address_phase.waits;
        other_ready <= 1'b0;
      end else begin
        other_ready <= 1'b1;
      end
      ahb_hwdata <= (address_valid && address_phase.write) ? address_phase.wdata : $urandom;

      // Next address phase
      address_valid = ahb_queue.size() > 0;
      if (address_valid)
        address_phase = ahb_queue.pop_front();
      ahb_hsel <= address_valid ? address_phase.select : 1'($urandom);
      ahb_htrans <= address_valid ? address_phase.trans : 2'b00;
      ahb_haddr <= address_valid ? address_phase.addr : 12'($urandom);
      ahb_hwrite <= address_valid ? address_phase.write : 1'($urandom);
      ahb_hsize <= address_valid ? address_phase.size : 3'd2;
    end else begin
      // Another slave inserts wait states
      other_waits--;
      if (other_waits <= 0)
        other_ready <= 1'b1;
    end
  end

  int ahb_tags = 0;

  function automatic int ahb_push(logic [11:0] addr, logic write, logic [31:0] wdata,
                                  logic [2:0] size = 3'd2, logic select = 1'b1,
                                  logic [1:0] trans = 2'b10, int waits = 0);
    ahb_request_t request;
    request.addr = addr;
    request.write = write;
    request.wdata = wdata;
    request.size = size;
    request.select = select;
    request.trans = trans;
    request.waits = waits;
    request.tag = ahb_tags;
    if (ahb_tags >= READ_DEPTH) begin
      fail("too many AHB transfers for the read log");
      $finish;
    end
    ahb_tags++;
    ahb_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic ahb_wait();
    longint limit;
    limit = hcycle + 4000;
    while (ahb_done < ahb_tags) begin
      @(posedge hclk);
      if (hcycle > limit) begin
        fail("AHB transfers did not complete");
        finish_bench();
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2);
    void'(ahb_push(addr, 1'b1, data, size));
    ahb_wait();
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2);
    int tag;
    tag = ahb_push(addr, 1'b0, 32'h0, size);
    ahb_wait();
    data = read_data[tag];
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] value, logic [2:0] size = 3'd2);
    logic [31:0] data;
    ahb_read(addr, data, size);
    if (data !== value)
      fail($sformatf("read of %h (size %0d): expected %h, seen %h", addr, size, value, data));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  // Poll STATUS until the masked bits read the value.
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int hclk_limit, string what);
    logic [31:0] status;
    longint limit;
    limit = hcycle + hclk_limit;
    forever begin
      read_status(status);
      if ((status & mask) == value)
        break;
      if (hcycle > limit) begin
        fail($sformatf("%s: STATUS %h after %0d hclk cycles", what, status, hclk_limit));
        finish_bench();
      end
    end
  endtask

  task automatic start(logic [1:0] buffers);
    ahb_write(ADDR_START, {30'h0, buffers});
  endtask

  task automatic start_acknowledged(logic [1:0] buffers);
    start(buffers);
    wait_status({29'h0, buffers, 1'b0}, 32'h0, 200, "start not acknowledged");
  endtask

  // COUNTERS
  task automatic wait_snapshot();
    logic [31:0] data;
    longint limit;
    limit = hcycle + 400;
    forever begin
      ahb_read(ADDR_SNAPSHOT, data);
      if (data[31:1] != 0)
        fail($sformatf("SNAPSHOT reads %h", data));
      if (data[0])
        break;
      if (hcycle > limit) begin
        fail("snapshot not valid after 400 hclk cycles");
        finish_bench();
      end
    end
  endtask

  int counted_from = 0;                     // first batch counted since the last compute reset

  task automatic check_counters(int batches_done, string when, bit restart = 0, bit request = 1);
    logic [31:0] data;
    logic [31:0] expected[4];
    logic [11:0] addr;
    for (int k = 0; k < 4; k++) expected[k] = 0;
    for (int b = counted_from; b < batches_done; b++)
      for (int k = 0; k < 4; k++) expected[k] += batch_mem[b][32*k +: 32];
    if (request)
      ahb_write(ADDR_SNAPSHOT, $urandom);
    if (restart) begin
      ahb_write(ADDR_SNAPSHOT, $urandom, 3'd1);
      for (int gap = 1; gap < 12; gap += 3) begin
        hclk_cycles(gap);
        ahb_write(ADDR_SNAPSHOT, $urandom, 3'd0);
      end
    end
    wait_snapshot();
    for (int k = 0; k < 4; k++) begin
      addr = ADDR_RECORDS + 12'(4 * k);
      ahb_read(addr, data);
      if (data !== expected[k])
        fail($sformatf("counter at %h %s: expected %0d, seen %0d", addr, when, expected[k], data));
    end
  endtask

  // RUN HELPERS
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic send(int count);
    packets_allowed += count;
  endtask

  task automatic wait_packets(int count, int cycle_limit = 20000);
    longint limit;
    limit = cycle + cycle_limit;
    while (packets_done < count) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("input packet %0d not taken after %0d cycles", packets_done, cycle_limit));
        finish_bench();
      end
    end
  endtask

  // Allow the beats of batches first..last on m_axis.
  task automatic expect_batches(int first, int last);
    if (expect_pointer < batch_first[first])
      expect_pointer = batch_first[first];
    expect_limit = batch_end(last);
  endtask

  task automatic wait_beats(int pointer, int cycle_limit = 20000);
    longint limit;
    limit = cycle + cycle_limit;
    while (expect_pointer < pointer) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("m_axis stalled: %0d of %0d expected beats after %0d cycles",
                       expect_pointer, pointer, cycle_limit));
        finish_bench();
      end
    end
  endtask

  task automatic wait_batch(int batch);
    wait_beats(batch_end(batch));
  endtask

  // No beat may leave for a while.
  task automatic expect_quiet(int count);
    expect_limit = expect_pointer;
    clk_cycles(count);
  endtask

  task automatic wait_idle(int batch, string what);
    logic [31:0] status;
    wait_status(32'h1, 32'h0, 200, what);
    read_status(status);
    if (status[6:1] != 0 || status[31:16] != 16'(batch_records(batch)))
      fail($sformatf("%s: STATUS %h when idle, expected last_records %0d", what, status,
                     batch_records(batch)));
  endtask

  task automatic reset_all();
    rst_n <= 1'b0;
    hresetn <= 1'b0;
    clk_cycles(12);
    checks_on = 1;
    ahb_checks_on = 1;
    @(posedge hclk);
    hresetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    clk_cycles(8);
  endtask

  // Compute reset alone, for a number of cycles. The beats of a cut batch stop,
  // and a cut input packet is dropped by the driver.
  task automatic compute_reset(int count);
    @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    abort_packet = 1;
    clk_cycles(2);
    expect_limit = expect_pointer;
    clk_cycles(count);
    rst_n <= 1'b1;
  endtask

  // Transfers queued between these two are issued from the first cycle after the reset.
  task automatic fabric_reset_begin();
    @(posedge hclk);
    hresetn <= 1'b0;
    @(posedge hclk);
  endtask

  task automatic fabric_reset_end(int count);
    hclk_cycles(count);
    reset_write = 0;
    @(posedge hclk);
    hresetn <= 1'b1;
  endtask

  // TIMING FIGURES
  // With m_axis_tready high and every next batch runnable before the last record of
  // the current one issues, record n of the run issues at T + 2 + S n, where T is the
  // tlast handshake of the first observation packet.
  task automatic timing_figures(longint tlast_cycle, int records);
    longint issue;
    longint latency;
    longint worst;
    int misses;
    real spacing;
    worst = 0;
    misses = 0;
    if (timeline[0] != SCHEDULE)
      fail($sformatf("the model schedules a record every %0d cycles, rpu_pkg::S is %0d",
                     timeline[0], SCHEDULE));
    for (int n = 0; n < records; n++) begin
      issue = tlast_cycle + model_first_issue + longint'(SCHEDULE) * n;
      latency = beat_cycle[3 * n + 2] - issue;
      if (latency > worst)
        worst = latency;
      for (int beat = 0; beat < 3; beat++)
        if (beat_cycle[3 * n + beat] != issue + model_latency - 2 + beat && misses < 4) begin
          misses++;
          fail($sformatf("record %0d beat %0d left in cycle %0d, expected %0d", n, beat,
                         beat_cycle[3 * n + beat], issue + model_latency - 2 + beat));
        end
    end
    spacing = real'(beat_cycle[3 * records - 1] - beat_cycle[2]) / real'(records - 1);
    $display("FIGURE record_cycles %0.3f", spacing);
    $display("FIGURE schedule_cycles %0d", SCHEDULE);
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // RUNS

  // Sustained workload: four batches of mixed length, each next batch started and
  // loaded while the one before it runs.
  task automatic run_workload();
    longint first_tlast;
    load_case("workload");
    reset_all();
    rate_check = (ready_mode == READY_ALWAYS);
    send(2);
    start_acknowledged(2'b11);
    wait_packets(2);
    expect_batches(0, 3);
    send(2);
    wait_batch(0);
    start_acknowledged(2'b01);
    send(1);
    wait_batch(1);
    start_acknowledged(2'b10);
    send(1);
    wait_batch(3);
    expect_quiet(200);
    wait_idle(3, "workload end");
    check_counters(4, "after the workload");
    if (ready_mode == READY_ALWAYS) begin
      first_tlast = packet_tlast[2];
      timing_figures(first_tlast, batch_end(3) / 3);
    end
  endtask

  // Compute reset alone: mid-batch, with a start request in flight, and right after a START.
  task automatic run_reset_compute();
    logic [31:0] status;
    load_case("reset_compute");
    reset_all();

    // Batch 0 cut after ten records and one beat
    send(2);
    start_acknowledged(2'b01);
    send(1);
    expect_batches(0, 0);
    wait_beats(31);
    compute_reset(8);
    send(1);                                // pose header in the first cycle after reset
    wait_status(32'h81, 32'h0, 40, "busy or compute_reset after a compute reset");

    // Fresh tables and batch 1
    send(2);
    wait_packets(6);
    start(2'b01);
    expect_batches(1, 1);
    wait_batch(1);
    wait_idle(1, "batch 1");
    counted_from = 1;
    check_counters(2, "after batch 1");

    // START high when rst_n falls, with a landmark packet halfway: neither survives
    send(1);
    wait_packets(7);
    wait_status(32'h40, 32'h40, 100, "buffer 1 not loaded");
    pause_after = 9;
    send(1);
    while (beats_in_packet < 9) @(posedge clk);
    void'(ahb_push(ADDR_START, 1'b1, 32'h2));
    while (ahb_done < ahb_tags) @(posedge clk);
    compute_reset(20);
    pause_after = -1;
    expect_quiet(300);
    wait_status(32'h81, 32'h0, 40, "busy after a start cut by a compute reset");
    ahb_write(ADDR_STATUS, 32'h100);

    // START in the first cycles of a compute reset: dropped and refused
    @(posedge clk);
    rst_n <= 1'b0;
    hclk_cycles(2);
    start(2'b10);
    hclk_cycles(12);
    read_status(status);
    if (!status[REFUSED] || !status[COMPUTE_RESET])
      fail($sformatf("START early in a compute reset: STATUS %h, expected refused", status));
    @(posedge clk);
    rst_n <= 1'b1;
    expect_quiet(200);
    wait_status(32'h1FF, 32'h100, 40, "STATUS after a refused start");
    fabric_reset_begin();
    fabric_reset_end(2);
    wait_status(32'h1FF, 32'h0, 40, "refused kept through a fabric reset");
    counted_from = 2;
    check_counters(2, "after two compute resets");

    // Buffer 1 armed, tables, then its observation packet
    start_acknowledged(2'b10);
    send(3);
    expect_batches(2, 2);
    wait_batch(2);
    wait_packets(11);
    wait_idle(2, "batch 2");
    check_counters(3, "after batch 2");

    // SNAPSHOT requests cut by a compute reset one clk cycle later each time. The copy
    // must be taken after the request: all four counters before the reset, or all zero
    // after it, and never the older copy of the snapshot taken mid-batch.
    for (int batch = 3; batch < batch_count; batch++)
      snapshot_cut(batch, batch - 3, 11 + 3 * (batch - 3));
  endtask

  task automatic snapshot_cut(int batch, int delay, int packets_before);
    logic [31:0] older;
    logic [31:0] data[4];
    logic [31:0] expected[4];
    bit kept;
    bit cleared;
    send(3);
    wait_packets(packets_before + 3);
    start(2'b01);
    expect_batches(batch, batch);
    wait_beats(batch_first[batch] + 3);
    ahb_write(ADDR_SNAPSHOT, $urandom);
    wait_snapshot();
    ahb_read(ADDR_RECORDS, older);
    wait_batch(batch);
    wait_idle(batch, "batch before a cut snapshot");
    for (int k = 0; k < 4; k++) expected[k] = 0;
    for (int b = counted_from; b <= batch; b++)
      for (int k = 0; k < 4; k++) expected[k] += batch_mem[b][32*k +: 32];
    if (older >= expected[0])
      fail($sformatf("RECORDS mid-batch %0d, expected fewer than %0d", older, expected[0]));

    ahb_write(ADDR_SNAPSHOT, $urandom);
    clk_cycles(delay);
    rst_n <= 1'b0;
    clk_cycles(16);
    rst_n <= 1'b1;
    counted_from = batch + 1;
    wait_snapshot();
    kept = 1;
    cleared = 1;
    for (int k = 0; k < 4; k++) begin
      ahb_read(ADDR_RECORDS + 12'(4 * k), data[k]);
      kept &= data[k] == expected[k];
      cleared &= data[k] == 0;
    end
    if (!kept && !cleared)
      fail($sformatf("snapshot cut by a compute reset %0d cycles after its request reads %0d %0d %0d %0d, expected %0d %0d %0d %0d or zeros (older copy %0d)",
                     delay, data[0], data[1], data[2], data[3], expected[0], expected[1],
                     expected[2], expected[3], older));
    wait_status(32'h81, 32'h0, 40, "compute_reset after a cut snapshot");
  endtask

  // Compute reset under back-pressure: a beat waits with the packer frozen.
  task automatic run_reset_compute_bp();
    load_case("reset_compute_bp");
    reset_all();
    ready_mode = READY_RANDOM;

    // Batch 0: reset while beat 0 of record 6 waits
    send(2);
    start_acknowledged(2'b01);
    send(1);
    expect_batches(0, 0);
    wait_beats(18);
    ready_mode = READY_HOLD;
    clk_cycles(30);
    compute_reset(6);
    clk_cycles(10);
    ready_mode = READY_RANDOM;
    expect_quiet(200);
    wait_status(32'h81, 32'h0, 40, "busy after a compute reset under back-pressure");

    // Batch 1: reset while beat 1 of record 8 waits
    send(3);
    wait_packets(6);
    start_acknowledged(2'b10);
    expect_batches(1, 1);
    send(1);
    wait_beats(batch_first[1] + 25);
    ready_mode = READY_HOLD;
    clk_cycles(40);
    if (packets_done != 6)
      fail("a pose packet was taken while a batch ran");
    compute_reset(4);
    ready_mode = READY_ALWAYS;
    expect_quiet(200);
    wait_status(32'h81, 32'h0, 40, "busy after a second compute reset");

    // Batch 2 runs whole, after the cut pose packet is sent again
    ready_mode = READY_RANDOM;
    send(3);
    wait_packets(10);
    start(2'b01);
    expect_batches(2, 2);
    wait_batch(2);
    wait_idle(2, "batch 2");
    counted_from = 2;
    check_counters(3, "after batch 2");
  endtask


  // Fabric reset alone, three times: a read and a START in the first cycle after it.
  task automatic run_reset_fabric();
    int first_tag;
    int low;
    int high;
    logic [31:0] data;
    load_case("reset_fabric");
    reset_all();
    send(2);
    start_acknowledged(2'b01);
    send(1);
    expect_batches(0, 1);
    send(1);
    wait_packets(4);
    ahb_write(ADDR_SNAPSHOT, 32'h0);
    wait_beats(24);
    expect_read(ADDR_SNAPSHOT, 32'h1);

    // A stray START of the running buffer during the reset, then ID and STATUS
    reset_write = 1;
    reset_write_data = 32'h1;
    fabric_reset_begin();
    first_tag = ahb_push(ADDR_ID, 1'b0, 32'h0);
    for (int k = 0; k < 30; k++) void'(ahb_push(ADDR_STATUS, 1'b0, 32'h0));
    fabric_reset_end(4);
    ahb_wait();
    if (read_data[first_tag] !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after the fabric reset: %h", read_data[first_tag]));
    for (int k = 4; k < 30; k++)
      if (!read_data[first_tag + 1 + k][BUSY])
        fail($sformatf("STATUS %h reads idle %0d hclk cycles after a fabric reset, batch running",
                       read_data[first_tag + 1 + k], k + 1));
    expect_read(ADDR_SNAPSHOT, 32'h0);

    // START of the loaded buffer 1 in the first cycle after a reset that cuts a
    // snapshot, then a new snapshot while records leave
    wait_beats(60);
    ahb_write(ADDR_SNAPSHOT, 32'h0);
    fabric_reset_begin();
    void'(ahb_push(ADDR_START, 1'b1, 32'h2));
    low = expect_pointer / 3;
    void'(ahb_push(ADDR_SNAPSHOT, 1'b1, 32'h0));
    first_tag = ahb_push(ADDR_SNAPSHOT, 1'b0, 32'h0);
    fabric_reset_end(2);
    ahb_wait();
    if (read_data[first_tag] !== 32'h0)
      fail($sformatf("SNAPSHOT reads %h right after its request", read_data[first_tag]));
    wait_snapshot();
    high = expect_pointer / 3;
    ahb_read(ADDR_RECORDS, data);
    if (data < low || data > high)
      fail($sformatf("RECORDS snapshot %0d, expected %0d to %0d records", data, low, high));
    wait_batch(1);
    expect_quiet(300);
    wait_idle(1, "after batch 1");

    // Idle reset, then START of the empty buffer 0 in the first cycle
    fabric_reset_begin();
    void'(ahb_push(ADDR_START, 1'b1, 32'h1));
    fabric_reset_end(3);
    ahb_wait();
    wait_status(32'h3, 32'h1, 100, "buffer 0 not armed");
    expect_batches(2, 2);
    send(1);
    wait_batch(2);
    expect_quiet(300);
    wait_idle(2, "after batch 2");
    check_counters(3, "after three fabric resets");
  endtask

  // STATUS read in every cycle from the START on. Every read up to the last beat
  // of the batch shows busy, and busy falls soon after it with STATUS up to date.
  task automatic poll_busy(logic [1:0] buffers, int batch, bit armed);
    int first_tag;
    int idle_at;
    real last_beat;
    logic [1:0] running_seen;
    first_tag = ahb_push(ADDR_START, 1'b1, {30'h0, buffers});
    for (int k = 0; k < 160; k++) void'(ahb_push(ADDR_STATUS, 1'b0, 32'h0));
    if (armed) begin
      hclk_cycles(12);
      send(1);
    end
    ahb_wait();
    if (expect_pointer < batch_end(batch)) begin
      fail($sformatf("batch %0d not done after 160 STATUS reads", batch));
      finish_bench();
    end
    last_beat = beat_time[batch_end(batch) - 1];
    if (read_data[first_tag + 1][2:1] != buffers)
      fail($sformatf("STATUS %h right after START: pending bits differ from %b",
                     read_data[first_tag + 1], buffers));
    running_seen = 0;
    for (int k = first_tag + 1; k < ahb_tags; k++)
      running_seen |= read_data[k][4:3];
    if (running_seen != buffers)
      fail($sformatf("running bits seen during the batch: %b, expected %b", running_seen, buffers));
    idle_at = -1;
    for (int k = first_tag + 1; k < ahb_tags; k++) begin
      if (read_time[k] <= last_beat && !read_data[k][BUSY])
        fail($sformatf("STATUS read %0d after START reads %h, %0.1f ns before the last beat",
                       k - first_tag, read_data[k], last_beat - read_time[k]));
      if (idle_at < 0 && !read_data[k][BUSY])
        idle_at = k;
      if (idle_at >= 0 && read_data[k][BUSY])
        fail($sformatf("STATUS read %0d reads busy again after idle", k - first_tag));
    end
    if (idle_at < 0) begin
      fail("busy did not fall after the last beat");
    end else begin
      if (read_time[idle_at] > last_beat + 16 * hclk_period + 12 * clk_period)
        fail($sformatf("busy fell %0.1f ns after the last beat", read_time[idle_at] - last_beat));
      if (read_data[idle_at][6:1] != 0 || read_data[idle_at][31:16] != 16'(batch_records(batch)))
        fail($sformatf("first idle STATUS %h, expected last_records %0d", read_data[idle_at],
                       batch_records(batch)));
    end
  endtask

  task automatic run_status_poll();
    load_case("status_poll");
    reset_all();
    send(3);
    wait_packets(3);
    wait_status(32'h7F, 32'h20, 100, "buffer 0 not loaded");
    expect_batches(0, 1);
    poll_busy(2'b01, 0, 0);
    poll_busy(2'b10, 1, 1);
    expect_quiet(100);
    check_counters(2, "after both batches");
  endtask

  // Starts, table packets and observation packets meeting in the decoder.
  task automatic run_order();
    load_case("order");
    reset_all();

    // Tables, a dropped packet and buffer 0
    send(4);
    wait_packets(4);

    // START while a pose packet is halfway: the batch sees the new poses
    pause_after = 5;
    send(1);
    while (beats_in_packet < 5) @(posedge clk);
    start_acknowledged(2'b01);
    expect_batches(0, 0);
    clk_cycles(100);
    if (expect_pointer != 0)
      fail("a batch ran before the pose packet that was being taken ended");
    pause_after = -1;
    wait_packets(5);
    wait_batch(0);

    // Landmark packet behind a running batch: the batch sees the old landmarks
    send(1);
    wait_packets(6);
    start_acknowledged(2'b10);
    expect_batches(1, 1);
    send(1);
    wait_batch(1);
    wait_packets(7);
    if (packet_header[6] <= beat_cycle[batch_end(1) - 1])
      fail($sformatf("landmark header taken in cycle %0d, before the last record left in %0d",
                     packet_header[6], beat_cycle[batch_end(1) - 1]));

    // START of the empty buffer 0, then a pose packet, then its observation packet
    start_acknowledged(2'b01);
    expect_batches(2, 2);
    send(2);
    wait_packets(9);

    // START of the running buffer 0 and its next observation packet: both wait
    wait_beats(batch_first[2] + 12);
    start_acknowledged(2'b01);
    send(1);
    expect_batches(2, 3);
    wait_batch(2);
    wait_packets(10);
    if (packet_header[9] <= beat_cycle[batch_end(2) - 1])
      fail($sformatf("observation header taken in cycle %0d, before the running batch ended in %0d",
                     packet_header[9], beat_cycle[batch_end(2) - 1]));
    wait_batch(3);
    expect_quiet(100);
    wait_idle(3, "after batch 3");

    // Both buffers loaded, one START for both: buffer 0 runs first
    send(2);
    wait_packets(12);
    wait_status(32'h7F, 32'h60, 100, "both buffers not loaded");
    start(2'b11);
    expect_batches(4, 5);
    wait_batch(5);
    expect_quiet(200);
    wait_idle(5, "after batch 5");
    check_counters(6, "after six batches");

    // Batch 7 becomes runnable after the last issue of batch 6 and before its last
    // beat, so it takes the next slot of the running phase counter
    send(1);
    wait_packets(13);
    start_acknowledged(2'b01);
    expect_batches(6, 7);
    send(1);
    wait_packets(14);
    wait_beats(batch_first[6] + 7);
    start(2'b10);
    wait_batch(7);
    if ((beat_cycle[batch_first[7] + 2] - beat_cycle[batch_end(6) - 1]) % SCHEDULE != 0)
      fail($sformatf("batch 7 left its first record %0d cycles after the last of batch 6, not a multiple of %0d",
                     beat_cycle[batch_first[7] + 2] - beat_cycle[batch_end(6) - 1], SCHEDULE));
    expect_quiet(100);
    wait_idle(7, "after batch 7");

    // From an idle block the first record issues two cycles after the tlast handshake
    for (int batch = 8; batch < 10; batch++) begin
      start_acknowledged(batch == 8 ? 2'b01 : 2'b10);
      expect_batches(batch, batch);
      send(1);
      wait_batch(batch);
      if (beat_cycle[batch_first[batch] + 2] != packet_tlast[batch + 6] + model_first_issue + model_latency)
        fail($sformatf("batch %0d from idle: first record left in cycle %0d, expected %0d", batch,
                       beat_cycle[batch_first[batch] + 2],
                       packet_tlast[batch + 6] + model_first_issue + model_latency));
      expect_quiet(100);
      wait_idle(batch, "after a batch from idle");
    end

    // A one-record batch made runnable in each cycle around the last beat of a
    // three-record batch: in flight it waits for the next slot, after it it issues at once
    for (int step = 0; step < 8; step++) begin
      int first;
      longint last_issue;
      longint aim;
      first = 10 + 2 * step;
      start_acknowledged(2'b01);
      expect_batches(first, first + 1);
      send(1);
      wait_packets(17 + 2 * step);
      last_issue = packet_tlast[16 + 2 * step] + model_first_issue
                 + longint'(SCHEDULE) * (batch_records(first) - 1);
      start_acknowledged(2'b10);
      aim = last_issue + model_latency - 6 + step - 4;
      while (cycle < aim) @(posedge clk);
      send(1);
      wait_batch(first + 1);
      if (beat_cycle[batch_first[first] + 2] != packet_tlast[16 + 2 * step] + model_first_issue + model_latency)
        fail($sformatf("batch %0d from idle: first record left in cycle %0d, expected %0d", first,
                       beat_cycle[batch_first[first] + 2],
                       packet_tlast[16 + 2 * step] + model_first_issue + model_latency));
      last_issue = beat_cycle[batch_end(first) - 1] - model_latency;
      if (beat_cycle[batch_end(first + 1) - 1]
          != next_issue(last_issue, packet_tlast[17 + 2 * step]) + model_latency)
        fail($sformatf("batch %0d runnable %0d cycles after the last issue before it: record left in cycle %0d, expected %0d",
                       first + 1, packet_tlast[17 + 2 * step] + 1 - last_issue,
                       beat_cycle[batch_end(first + 1) - 1],
                       next_issue(last_issue, packet_tlast[17 + 2 * step]) + model_latency));
      expect_quiet(80);
      wait_idle(first + 1, "after a batch at the end of another");
    end

    // START of buffer 1 while a pose packet is halfway, then of buffer 0 while a
    // landmark packet is halfway: no record before the tlast, and the new table
    for (int batch = 26; batch < 28; batch++) begin
      send(1);
      wait_packets(7 + batch + (batch - 26));
      wait_status(batch == 26 ? 32'h40 : 32'h20, batch == 26 ? 32'h40 : 32'h20, 100,
                  "buffer not loaded before a table packet");
      pause_after = 3;
      send(1);
      while (beats_in_packet < 3) @(posedge clk);
      start_acknowledged(batch == 26 ? 2'b10 : 2'b01);
      expect_batches(batch, batch);
      clk_cycles(100);
      if (expect_pointer != batch_first[batch])
        fail($sformatf("batch %0d ran before the table packet that was being taken ended", batch));
      pause_after = -1;
      wait_packets(8 + batch + (batch - 26));
      wait_batch(batch);
      expect_quiet(80);
      wait_idle(batch, "after a start held by a table packet");
    end

    // Both buffers started by one write during a pose packet: both become runnable
    // at its tlast, and buffer 0 runs first
    send(2);
    wait_packets(38);
    wait_status(32'h60, 32'h60, 100, "both buffers not loaded");
    pause_after = 3;
    send(1);
    while (beats_in_packet < 3) @(posedge clk);
    start_acknowledged(2'b11);
    expect_batches(28, 29);
    clk_cycles(100);
    if (expect_pointer != batch_first[28])
      fail("a batch ran before the pose packet that was being taken ended");
    pause_after = -1;
    wait_packets(39);
    wait_batch(29);
    expect_quiet(80);
    wait_idle(29, "after both buffers");
    check_counters(30, "after the last batch");
  endtask

  // Issue cycle of a batch's first record from the last issue before it and its tlast
  // handshake: the next slot while that record is in flight, else at once.
  function automatic longint next_issue(longint last_issue, longint tlast_cycle);
    longint earliest;
    longint issue;
    earliest = tlast_cycle + model_first_issue;
    issue = last_issue + SCHEDULE;
    if (earliest > issue) begin
      if (earliest <= last_issue + model_latency)
        issue += (earliest - issue + SCHEDULE - 1) / SCHEDULE * SCHEDULE;
      else
        issue = earliest;
    end
    return issue;
  endfunction

  // Corner records and the counters after each batch and after a compute reset.
  task automatic run_corners();
    load_case("corners");
    reset_all();
    send(4);
    start_acknowledged(2'b01);
    expect_batches(0, 0);
    wait_batch(0);
    wait_idle(0, "batch 0");
    check_counters(1, "after batch 0 and a restarted snapshot", 1);

    send(1);
    wait_packets(5);
    start(2'b10);
    expect_batches(1, 1);
    wait_batch(1);
    wait_idle(1, "batch 1");
    check_counters(2, "after batch 1");

    // Compute resets that cut a snapshot handshake. The snapshot requested again in
    // the reset completes after it, with cleared counters.
    counted_from = 2;
    for (int delay = 2; delay <= 8; delay += 6) begin
      ahb_write(ADDR_SNAPSHOT, 32'h0);
      clk_cycles(delay);
      rst_n <= 1'b0;
      hclk_cycles(6);
      ahb_write(ADDR_SNAPSHOT, 32'h0);
      hclk_cycles(6);
      expect_read(ADDR_SNAPSHOT, 32'h0);
      @(posedge clk);
      rst_n <= 1'b1;
      check_counters(2, "after a compute reset", 0, 0);
    end
    wait_status(32'h80, 32'h0, 40, "compute_reset stuck");

    send(4);
    wait_packets(9);
    start(2'b01);
    expect_batches(2, 2);
    wait_batch(2);
    wait_idle(2, "batch 2");
    check_counters(3, "after batch 2");

    // Constructed records: Z at the clamp and at every leading-one position, a
    // Jacobian sum as the only saturation, and a mantissa carry in every entry
    start(2'b10);
    send(3);
    expect_batches(3, 3);
    wait_batch(3);
    wait_packets(12);
    wait_idle(3, "batch 3");
    check_counters(4, "after batch 3");

    // Each product of levels 1 and 2 that can saturate, cut alone on each side
    start(2'b01);
    send(3);
    expect_batches(4, 4);
    wait_batch(4);
    wait_packets(15);
    wait_idle(4, "batch 4");
    check_counters(5, "after batch 4");

    // Fabric resets of one hclk cycle at each point of a snapshot handshake. The copy
    // and its valid bit read zero after the reset until a new snapshot completes.
    // hresetn changes on the falling edge here, because a one-cycle pulse driven at
    // the rising edge reaches some flops of a flattened netlist one edge early.
    for (int delay = 0; delay < 12; delay++) begin
      int first_tag;
      ahb_write(ADDR_SNAPSHOT, $urandom);
      hclk_cycles(delay);
      @(negedge hclk);
      hresetn <= 1'b0;
      first_tag = ahb_tags;
      for (int k = 0; k < 15; k++) void'(ahb_push(ADDR_SNAPSHOT + 12'(4 * (k % 5)), 1'b0, 32'h0));
      @(negedge hclk);
      hresetn <= 1'b1;
      ahb_wait();
      for (int k = 0; k < 15; k++)
        if (read_data[first_tag + k] !== 32'h0)
          fail($sformatf("read %0d of %h after a fabric reset %0d hclk cycles into a snapshot: %h",
                         k, read_addr[first_tag + k], delay, read_data[first_tag + k]));
    end
    check_counters(5, "after fabric resets");
  endtask

  // STATUS.compute_reset follows rst_n within 4 hclk cycles of the edge that samples it
  // low, or of edge R + 4 after it.
  task automatic status_trace(logic value, string what);
    int first_tag;
    real deadline;
    deadline = $realtime + (value ? 1 : 5) * clk_period + 5 * hclk_period;
    first_tag = ahb_tags;
    for (int k = 0; k < 16; k++) void'(ahb_push(ADDR_STATUS, 1'b0, 32'h0));
    ahb_wait();
    for (int k = first_tag; k < ahb_tags; k++)
      if (read_time[k] > deadline && read_data[k][COMPUTE_RESET] != value)
        fail($sformatf("STATUS %h %0.1f ns after the %s", read_data[k],
                       read_time[k] - deadline + 5 * hclk_period, what));
  endtask

  // Register access rules.
  task automatic run_ahb();
    int tag;
    int first_tag;
    logic [31:0] status;
    load_case("ahb");
    reset_all();

    // ID at every size, then write-only and unmapped addresses, back to back
    first_tag = ahb_push(ADDR_ID, 1'b0, 0);
    for (int a = 0; a < 4; a++) void'(ahb_push(12'(a), 1'b0, 0, 3'd0));
    void'(ahb_push(12'h002, 1'b0, 0, 3'd1));
    void'(ahb_push(12'h000, 1'b0, 0, 3'd1));
    void'(ahb_push(ADDR_START, 1'b0, 0));
    void'(ahb_push(ADDR_SNAPSHOT, 1'b0, 0));
    void'(ahb_push(ADDR_STATUS, 1'b0, 0));
    void'(ahb_push(12'h020, 1'b0, 0));
    void'(ahb_push(12'h024, 1'b0, 0));
    void'(ahb_push(12'h03C, 1'b0, 0));
    void'(ahb_push(12'h100, 1'b0, 0));
    void'(ahb_push(12'h400, 1'b0, 0));
    void'(ahb_push(12'h404, 1'b0, 0));
    void'(ahb_push(12'h408, 1'b0, 0));
    void'(ahb_push(12'h800, 1'b0, 0));
    void'(ahb_push(12'h808, 1'b0, 0));
    void'(ahb_push(12'hC0C, 1'b0, 0));
    void'(ahb_push(12'hFFC, 1'b0, 0));
    ahb_wait();
    for (int k = 0; k < 21; k++)
      if (read_data[first_tag + k] !== (k < 7 ? ID_VALUE : 32'h0))
        fail($sformatf("read %0d of %h after reset returns %h", k, read_addr[first_tag + k],
                       read_data[first_tag + k]));

    // Writes that must not start: RO, unmapped, other lanes, other slaves, IDLE and BUSY
    send(3);
    wait_packets(3);
    wait_status(32'hFFFF_FFFF, 32'h20, 100, "buffer 0 not loaded");
    void'(ahb_push(ADDR_ID, 1'b1, 32'h0));
    void'(ahb_push(12'h404, 1'b1, 32'h3));
    void'(ahb_push(12'h804, 1'b1, 32'h3));
    void'(ahb_push(12'hC04, 1'b1, 32'h3));
    void'(ahb_push(12'h024, 1'b1, 32'h3));
    void'(ahb_push(12'h005, 1'b1, 32'h0303_0303, 3'd0));
    void'(ahb_push(12'h006, 1'b1, 32'h0003_0003, 3'd1));
    void'(ahb_push(12'h007, 1'b1, 32'h0303_0303, 3'd0));
    void'(ahb_push(ADDR_START, 1'b1, 32'h3, 3'd2, 1'b0));
    void'(ahb_push(ADDR_START, 1'b1, 32'h3, 3'd2, 1'b1, 2'b00));
    void'(ahb_push(ADDR_START, 1'b1, 32'h3, 3'd2, 1'b1, 2'b01));
    ahb_wait();

    // A START address phase waits behind another slave's wait states, with that
    // slave's write data on the bus
    void'(ahb_push(12'h000, 1'b1, 32'h3, 3'd2, 1'b0, 2'b10, 4));
    void'(ahb_push(ADDR_START, 1'b1, 32'h0));
    void'(ahb_push(12'h000, 1'b1, 32'hFFFF_FFFF, 3'd2, 1'b0, 2'b10, 3));
    tag = ahb_push(ADDR_ID, 1'b0, 0);
    ahb_wait();
    if (read_data[tag] !== ID_VALUE)
      fail($sformatf("ID read after another slave's wait states returns %h", read_data[tag]));
    first_tag = ahb_tags;
    for (int k = 0; k < 40; k++) void'(ahb_push(ADDR_STATUS, 1'b0, 0));
    ahb_wait();
    for (int k = 0; k < 40; k++)
      if (read_data[first_tag + k] !== 32'h20)
        fail($sformatf("STATUS %h after writes that must not start, expected 00000020",
                       read_data[first_tag + k]));

    // Byte START on lane 0 starts buffer 0 only, and two STARTs queued together give one
    expect_batches(0, 0);
    tag = ahb_push(12'h004, 1'b1, 32'hFFFF_FF01, 3'd0);
    void'(ahb_push(ADDR_START, 1'b1, 32'h1));
    void'(ahb_push(ADDR_STATUS, 1'b0, 0));
    ahb_wait();
    if (!read_data[tag + 2][BUSY])
      fail($sformatf("STATUS %h right after START: not busy", read_data[tag + 2]));
    wait_batch(0);
    expect_quiet(100);
    wait_idle(0, "after batch 0");
    expect_read(ADDR_STATUS, 32'h0008_0000);

    // Snapshot read back to back with its request, then counters at byte and halfword size
    tag = ahb_push(ADDR_SNAPSHOT, 1'b1, 32'h0, 3'd0);
    void'(ahb_push(ADDR_SNAPSHOT, 1'b0, 0));
    ahb_wait();
    if (read_data[tag + 1] !== 32'h0)
      fail($sformatf("SNAPSHOT right after its request reads %h", read_data[tag + 1]));
    check_counters(1, "after batch 0");
    expect_read(12'h011, batch_mem[0][31:0], 3'd0);
    expect_read(12'h016, batch_mem[0][63:32], 3'd1);

    // Compute reset held: START refused, STATUS says so, W1C only on lane 1
    send(1);
    wait_packets(4);
    wait_status(32'h7F, 32'h40, 100, "buffer 1 not loaded");
    @(posedge clk);
    rst_n <= 1'b0;
    status_trace(1'b1, "compute reset");
    abort_packet = 1;
    expect_limit = expect_pointer;
    void'(ahb_push(ADDR_START, 1'b1, 32'h2, 3'd3));
    void'(ahb_push(ADDR_STATUS, 1'b0, 0));
    ahb_wait();
    read_status(status);
    if (status[8:0] != 9'h180)
      fail($sformatf("STATUS %h after a START in compute reset, expected refused", status));
    expect_read(ADDR_ID, ID_VALUE);
    @(posedge clk);
    rst_n <= 1'b1;
    status_trace(1'b0, "end of the compute reset");
    expect_quiet(200);
    expect_read(ADDR_STATUS, 32'h100);
    ahb_write(ADDR_STATUS, 32'h0000_00FF, 3'd0);
    ahb_write(ADDR_STATUS, 32'hFFFF_FEFF);
    ahb_write(12'h00A, 32'hFFFF_FFFF, 3'd1);
    expect_read(ADDR_STATUS, 32'h100);
    ahb_write(12'h009, 32'h0000_0100, 3'd0);
    expect_read(ADDR_STATUS, 32'h0);
    counted_from = 1;
    check_counters(1, "after a compute reset");

    // Tables again, buffer 1 by a START of double-word size, a read behind wait states
    send(3);
    wait_packets(7);
    expect_batches(1, 1);
    void'(ahb_push(ADDR_START, 1'b1, 32'h2, 3'd3));
    void'(ahb_push(12'h000, 1'b1, 32'h0, 3'd2, 1'b0, 2'b10, 5));
    tag = ahb_push(ADDR_STATUS, 1'b0, 0);
    ahb_wait();
    if (!read_data[tag][BUSY])
      fail($sformatf("STATUS %h after a START: not busy", read_data[tag]));
    wait_batch(1);
    wait_idle(1, "after batch 1");
    check_counters(2, "after batch 1");

    // An incrementing burst with SEQ beats
    first_tag = ahb_push(ADDR_ID, 1'b0, 0, 3'd2, 1'b1, 2'b10);
    void'(ahb_push(ADDR_START, 1'b0, 0, 3'd2, 1'b1, 2'b11));
    void'(ahb_push(ADDR_STATUS, 1'b0, 0, 3'd2, 1'b1, 2'b11));
    void'(ahb_push(ADDR_SNAPSHOT, 1'b0, 0, 3'd2, 1'b1, 2'b11));
    ahb_wait();
    if (read_data[first_tag] !== ID_VALUE || read_data[first_tag + 1] !== 0
        || read_data[first_tag + 2] !== 32'h0006_0000 || read_data[first_tag + 3] !== 32'h1)
      fail($sformatf("burst reads %h %h %h %h", read_data[first_tag], read_data[first_tag + 1],
                     read_data[first_tag + 2], read_data[first_tag + 3]));
  endtask

  // Packet shapes: wrapping indices, counts above and below the payload, a missing
  // pose beat, unknown types, a replaced batch and a packet with no entry.
  task automatic run_packets();
    load_case("packets");
    reset_all();
    gap_percent = 30;
    send(12);
    wait_packets(12);
    wait_status(32'h7F, 32'h20, 100, "buffer 0 not loaded");
    start_acknowledged(2'b01);
    expect_batches(0, 2);
    send(1);
    wait_packets(13);
    start(2'b10);
    wait_batch(0);
    send(1);
    start(2'b01);
    wait_batch(1);
    start_acknowledged(2'b10);
    start_acknowledged(2'b10);
    send(1);
    wait_packets(15);
    wait_batch(2);
    expect_quiet(100);
    wait_idle(2, "after a start used up by an empty packet");
    send(1);
    wait_packets(16);
    start(2'b10);
    expect_batches(3, 3);
    wait_batch(3);
    expect_quiet(100);
    wait_idle(3, "after batch 3");
    check_counters(4, "after four batches");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    case (test)
      "workload": run_workload();
      "backpressure": begin
        ready_mode = READY_RANDOM;
        gap_percent = 20;
        run_workload();
      end
      "lazy_ready": begin
        ready_mode = READY_LAZY;
        run_workload();
      end
      "reset_compute": run_reset_compute();
      "reset_compute_bp": run_reset_compute_bp();
      "reset_fabric": run_reset_fabric();
      "status_poll": run_status_poll();
      "order": run_order();
      "corners": run_corners();
      "ahb": run_ahb();
      "packets": run_packets();
      default: fail({"unknown test ", test});
    endcase
    clk_cycles(20);
    finish_bench();
  end

endmodule
