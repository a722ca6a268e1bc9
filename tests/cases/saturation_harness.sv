// Counter saturation and the restart after SNAPCLR, on rpu_ahb_regs with its counters loaded near the limit.
module saturation_harness;

  localparam logic [11:0] ADDR_SNAPSHOT = 12'h00C;
  localparam logic [11:0] ADDR_RECORDS = 12'h010;
  localparam logic [11:0] ADDR_SNAPCLR = 12'h020;
  localparam logic [31:0] LIMIT = 32'hFFFF_FFFF;
  localparam int TRACE_DEPTH = 16384;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // PORTS
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic port_enable = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic record_done = 1'b0;
  logic record_conflict = 1'b0;
  logic record_saturated = 1'b0;
  logic record_depth = 1'b0;
  logic [1:0] start_pulse;

  rpu_ahb_regs dut (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .clk(clk),
    .rst_n(rst_n),
    .port_enable(port_enable),
    .record_done(record_done),
    .record_conflict(record_conflict),
    .record_saturated(record_saturated),
    .record_depth(record_depth),
    .batch_finished(1'b0),
    .batch_busy(1'b0),
    .loaded(2'b00),
    .running(2'b00),
    .start_pulse(start_pulse)
  );

  // RECORDS COUNTER TRACE
  // trace[n] holds records_q after clk edge n, the edge at which cycle becomes n + 1.
  longint cycle = 0;
  logic [31:0] trace[TRACE_DEPTH];

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk)
    if (cycle > 0 && cycle <= TRACE_DEPTH)
      trace[cycle - 1] = dut.records_q;

  initial begin
    #20000.0;
    fail("watchdog at 20 us");
  end

  function automatic void fail(string what);
    $display("SATURATION FAIL %s", what);
    $fatal(1, what);
  endfunction

  // AHB-LITE MASTER
  // Signals change on the falling edge of hclk and read data is taken there too.
  real data_end;                            // end of the last data phase

  task automatic transfer(logic [11:0] addr, logic write, logic [31:0] wdata,
                          output logic [31:0] rdata);
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= addr;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? wdata : 32'h0;
    #0.1;
    rdata = ahb_hrdata;
    @(posedge hclk);
    data_end = $realtime;
  endtask

  task automatic write(logic [11:0] addr);
    logic [31:0] unused;
    transfer(addr, 1'b1, $urandom, unused);
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data);
    transfer(addr, 1'b0, 32'h0, data);
  endtask

  // Write, then poll bit 0 and read the four registers.
  task automatic snapshot(logic [11:0] addr, string what, output logic [31:0] copy[4]);
    logic [31:0] data;
    read(ADDR_SNAPSHOT, data);
    if (data[0])
      fail($sformatf("%s: bit 0 reads 1 in the data phase after the write", what));
    for (int k = 0; k < 40 && !data[0]; k++) read(ADDR_SNAPSHOT, data);
    if (!data[0])
      fail($sformatf("%s: bit 0 still 0 after 40 reads", what));
    for (int k = 0; k < 4; k++) read(ADDR_RECORDS + 12'(4 * k), copy[k]);
  endtask

  task automatic expect_copy(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] copy[4];
    write(addr);
    snapshot(addr, what, copy);
    for (int k = 0; k < 4; k++)
      if (copy[k] !== value)
        fail($sformatf("%s: register %h reads %h, expected %h", what, ADDR_RECORDS + 12'(4 * k),
                       copy[k], value));
  endtask

  // One record with every flag, sampled at the next clk edge. Returns that edge.
  task automatic record_event(output longint sample_edge);
    @(negedge clk);
    sample_edge = cycle;
    {record_done, record_conflict, record_saturated, record_depth} <= 4'hF;
    @(negedge clk);
    {record_done, record_conflict, record_saturated, record_depth} <= 4'h0;
  endtask

  // Load the four counters between two clk edges, with no record in flight.
  task automatic load_counters(logic [31:0] value);
    repeat (8) @(negedge clk);
    dut.records_q <= value;
    dut.conflicts_q <= value;
    dut.saturated_count_q <= value;
    dut.depth_count_q <= value;
    repeat (2) @(negedge clk);
    if (dut.records_q !== value)
      fail($sformatf("records_q holds %h after loading %h", dut.records_q, value));
  endtask

  // First edge after a time at which records_q leaves the limit.
  function automatic longint clear_edge(real after);
    longint first;
    first = longint'($floor(after - 0.5)) + 1;
    for (longint n = first; n < cycle - 1; n++)
      if (trace[n] !== LIMIT)
        return n;
    return -1;
  endfunction

  initial begin
    longint sample_edge;
    longint latency;
    longint copy_edge;
    longint count_edge;
    real write_end;
    real phase;
    logic [31:0] copy[4];
    logic [31:0] restart;
    bit hit_before;
    bit hit_at;
    bit hit_after;
    string what;

    // RESET
    repeat (10) @(negedge clk);
    rst_n <= 1'b1;
    hresetn <= 1'b1;
    repeat (4) @(negedge clk);
    port_enable <= 1'b1;
    repeat (10) @(negedge clk);

    // LATENCY FROM EVENT TO COUNT
    record_event(sample_edge);
    repeat (8) @(negedge clk);
    latency = -1;
    for (longint n = sample_edge; n < cycle - 1 && latency < 0; n++)
      if (trace[n] == 32'd1)
        latency = n - sample_edge;
    if (latency < 0)
      fail("a record was not counted");
    expect_copy(ADDR_SNAPSHOT, 32'd1, "one record");

    // SATURATION
    load_counters(LIMIT - 32'd2);
    for (int k = 0; k < 5; k++) begin
      record_event(sample_edge);
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
    if (dut.records_q !== LIMIT)
      fail($sformatf("records_q %h after five records from 2^32 - 3", dut.records_q));
    expect_copy(ADDR_SNAPSHOT, LIMIT, "five records from 2^32 - 3");
    expect_copy(ADDR_SNAPSHOT, LIMIT, "a second snapshot at the limit");

    // SNAPCLR WITH NO RECORD
    expect_copy(ADDR_SNAPCLR, LIMIT, "SNAPCLR at the limit");
    copy_edge = clear_edge(data_end - 10.0);
    if (copy_edge < 0 || trace[copy_edge] !== 32'd0)
      fail("SNAPCLR at the limit did not clear records_q to 0");
    expect_copy(ADDR_SNAPSHOT, 32'd0, "SNAPSHOT after SNAPCLR at the limit");

    // SNAPCLR WITH A RECORD AROUND THE COPY EDGE
    // Each pass writes SNAPCLR at the same phase of both clocks and sends one record
    // a clk cycle later than the pass before, so some record is counted before the
    // copy edge, some at it and some after it.
    hit_before = 0;
    hit_at = 0;
    hit_after = 0;
    phase = -1.0;
    for (int offset = 0; offset < 16; offset++) begin
      what = $sformatf("SNAPCLR with a record %0d clk cycles after the write", offset);
      load_counters(LIMIT);
      do @(negedge hclk); while (phase >= 0.0 && ($realtime - 5.0 * $floor($realtime / 5.0) - phase) ** 2 > 0.01);
      phase = $realtime - 5.0 * $floor($realtime / 5.0);
      fork
        begin
          write(ADDR_SNAPCLR);
          write_end = data_end;
          snapshot(ADDR_SNAPCLR, what, copy);
        end
        begin
          repeat (offset) @(negedge clk);
          record_event(sample_edge);
        end
      join
      for (int k = 0; k < 4; k++)
        if (copy[k] !== LIMIT)
          fail($sformatf("%s: register %h reads %h, expected %h", what, ADDR_RECORDS + 12'(4 * k),
                         copy[k], LIMIT));
      copy_edge = clear_edge(write_end - 10.0);
      count_edge = sample_edge + latency;
      if (copy_edge < 0)
        fail($sformatf("%s: records_q not cleared", what));
      if (copy_edge < count_edge) begin
        hit_after = 1;
        restart = 32'd1;
        if (trace[copy_edge] !== 32'd0)
          fail($sformatf("%s: records_q %h at the copy edge, expected 0", what, trace[copy_edge]));
      end else if (copy_edge == count_edge) begin
        hit_at = 1;
        restart = 32'd1;
        if (trace[copy_edge] !== 32'd1)
          fail($sformatf("%s: records_q %h after a record at the copy edge, expected 1", what,
                         trace[copy_edge]));
      end else begin
        hit_before = 1;
        restart = 32'd0;
        if (trace[copy_edge] !== 32'd0)
          fail($sformatf("%s: records_q %h at the copy edge, expected 0", what, trace[copy_edge]));
      end
      expect_copy(ADDR_SNAPSHOT, restart, {what, ", next SNAPSHOT"});
    end
    if (!hit_before || !hit_at || !hit_after)
      fail($sformatf("records before, at and after the copy edge seen: %0d %0d %0d", hit_before,
                     hit_at, hit_after));

    $display("SATURATION PASS");
    $finish;
  end

endmodule
