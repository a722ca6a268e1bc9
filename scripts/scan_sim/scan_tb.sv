// Scan shift testbench for the stitched giraffa_rpu netlist.
`timescale 1ns / 1ps

module scan_tb #(
  parameter int CHAINS = 12
);

  localparam int MAX_LENGTH = 4096;
  localparam int MARKER_BITS = 32;
  localparam int MAX_PATTERN = MARKER_BITS + MAX_LENGTH;
  localparam int MAX_OFFSET = 8;

  // SHIFT CLOCKS
  // Both domains shift at the 10 ns shift period, in phase, since no chain
  // crosses between them.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  // PORTS
  logic               scan_en;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic [127:0]       m_axis_tdata;
  logic               m_axis_tvalid;
  logic               m_axis_tlast;
  logic               s_axis_tready;
  logic               ahb_hreadyout;
  logic               ahb_hresp;
  logic [31:0]        ahb_hrdata;

  giraffa_rpu dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .s_axis_tdata(128'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // EXPECTATION
  // One word a chain from the netlist trace: length, inverting stages and
  // whether the trace found every link where the chain file puts it.
  logic [47:0] expect_word [CHAINS];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  bit          trace_ok [CHAINS];
  int          max_length;
  int          pattern_bits;
  int          cycles;

  // PATTERN
  // A marker of the chain's number, then alternating bits over the whole chain,
  // so that every stage shifts both values and a wrong latency or a bit taken
  // from another chain shows.
  function automatic bit pattern(int chain, int position);
    logic [MARKER_BITS-1:0] marker;
    marker = {8'he2, 8'(chain), 8'h5b, ~8'(chain)};
    if (position < 0) begin
      return 1'b0;
    end else if (position < MARKER_BITS) begin
      return marker[MARKER_BITS-1-position];
    end
    return 1'(position % 2);
  endfunction

  bit seen [CHAINS][MAX_LENGTH + MAX_PATTERN + MAX_OFFSET];

  // SHIFT
  // Inputs change at the falling edge. The output seen at falling edge k shows
  // the bit driven at falling edge k - length.
  initial begin
    string expect_file;
    if (!$value$plusargs("expect=%s", expect_file)) begin
      $display("SCAN SIM FAIL: no +expect= file");
      $finish;
    end
    $readmemh(expect_file, expect_word);
    max_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(expect_word[chain][47:32]);
      inverted[chain] = expect_word[chain][16];
      trace_ok[chain] = expect_word[chain][0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN SIM FAIL: chain %0d has a length of %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] > max_length) begin
        max_length = length[chain];
      end
    end
    pattern_bits = MARKER_BITS + max_length;
    cycles = max_length + pattern_bits + MAX_OFFSET;

    scan_en = 1'b1;
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern(chain, cycle);
      end
    end
    report();
    $finish;
  end

  // RESULTS
  function automatic int misses(int chain, int latency, bit invert);
    int count = 0;
    for (int position = 0; position < pattern_bits; position++) begin
      if (seen[chain][position + latency] != (pattern(chain, position) ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int count;
      count = misses(chain, length[chain], inverted[chain]);
      if (count == 0 && trace_ok[chain]) begin
        $display("PASS  chain %2d  %4d flops, %s, %0d bits out at latency %0d", chain, length[chain],
                 inverted[chain] ? "inverting" : "not inverting", pattern_bits, length[chain]);
      end else begin
        string found = "no nearby latency matches";
        failed++;
        for (int offset = -MAX_OFFSET; offset <= MAX_OFFSET; offset++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (length[chain] + offset > 0 && misses(chain, length[chain] + offset, 1'(invert)) == 0) begin
              found = $sformatf("the pattern leaves at latency %0d%s", length[chain] + offset,
                                invert ? ", inverted" : ", not inverted");
            end
          end
        end
        $display("FAIL  chain %2d  %4d flops, %0d of %0d bits wrong%s, %s", chain, length[chain], count,
                 pattern_bits, trace_ok[chain] ? "" : ", trace faults", found);
      end
    end
    if (failed == 0) begin
      $display("SCAN SIM PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SIM FAIL: %0d of %0d chains", failed, CHAINS);
    end
  endtask

endmodule
