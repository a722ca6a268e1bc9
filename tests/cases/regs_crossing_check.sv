// Start command and status word crossings of rpu_ahb_regs, bound into the testbench.
module regs_crossing_check #(
  parameter int WORD_BITS = 21
) (
  input logic hclk,
  input logic hresetn,
  input logic clk,
  input logic compute_reset,
  input logic [1:0] command_q,
  input logic start_req_q,
  input logic start_ack_sync,
  input logic word_req_q,
  input logic [WORD_BITS-1:0] word_hold_q,
  input logic word_req_sync,
  input logic word_prev_q,
  input logic [WORD_BITS-1:0] status_word_q
);

  // START COMMAND
  // The compute side may sample the command while the request or its
  // synchronized acknowledge is high, so it must not move at such an edge.
  logic [1:0] command_before;
  bit command_held = 0;

  always @(posedge hclk) begin
    if (command_held)
      assert (command_q == command_before)
        else giraffa_rpu_tb.fail($sformatf("registers: start command moved from %b to %b in a start handshake",
                                           command_before, command_q));
    command_held = start_req_q | start_ack_sync;
    command_before = command_q;
  end

  // STATUS WORD
  // A word taken outside compute_reset is the one offered when its request rose,
  // also when a compute reset has lowered that request since.
  logic word_req_before = 1'b0;
  logic [WORD_BITS-1:0] word_offered = '0;
  logic [WORD_BITS-1:0] word_expected;
  bit word_taken = 0;
  int cut_takes = 0;

  always @(negedge clk) begin
    if (word_req_q && !word_req_before)
      word_offered = word_hold_q;
    word_req_before = word_req_q;
  end

  always @(posedge hclk) begin
    if (hresetn && !compute_reset && word_req_sync && !word_prev_q) begin
      word_taken = 1;
      word_expected = word_offered;
      if (!word_req_q)
        cut_takes++;
    end
  end

  always @(negedge hclk) begin
    if (word_taken)
      assert (status_word_q == word_expected)
        else giraffa_rpu_tb.fail($sformatf("registers: status word %h taken, %h offered",
                                           status_word_q, word_expected));
    word_taken = 0;
  end

  final
    $display("INFO %0d status words taken after a compute reset lowered their request", cut_takes);

endmodule

bind rpu_ahb_regs regs_crossing_check #(.WORD_BITS(WORD_BITS)) u_crossing_check (.*);
