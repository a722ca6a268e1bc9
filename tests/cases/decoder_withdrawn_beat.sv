// Input stream that withdraws a waiting header beat, against the decoder alone.
module decoder_withdrawn_beat;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  bit withdraw;

  always #0.5 clk = ~clk;

  rpu_stream_decoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_enable(1'b1),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .pose_wr_en(),
    .pose_wr_id(),
    .pose_wr_data(),
    .landmark_wr_en(),
    .landmark_wr_id(),
    .landmark_wr_data(),
    .obs_wr_en(),
    .obs_wr_buf(),
    .obs_wr_row(),
    .obs_wr_data(),
    .start_req(2'b00),
    .run_valid(),
    .run_buf(),
    .run_len(),
    .run_accept(1'b0),
    .batch_finished(1'b0),
    .finished_buf(1'b0),
    .loaded(),
    .running(),
    .started(),
    .armed(),
    .busy()
  );

  // The assertions wake at the end of the first reset, as in the top-level bench.
  // A pose packet header for pose 0 with one pose follows. With +withdraw the
  // sender drops it after one waiting cycle, which AXI4-Stream forbids.
  initial begin
    $assertoff;
    withdraw = $test$plusargs("withdraw");
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    $asserton;
    repeat (4) @(posedge clk);
    s_axis_tdata <= {86'h0, 10'd1, 28'h0, 4'd1};
    s_axis_tvalid <= 1'b1;
    @(posedge clk);
    if (withdraw) s_axis_tvalid <= 1'b0;
    while (!withdraw && !s_axis_tready) @(posedge clk);
    @(posedge clk);
    s_axis_tvalid <= 1'b0;
    repeat (4) @(posedge clk);
    $display("STIMULUS DONE");
    $finish;
  end

endmodule
