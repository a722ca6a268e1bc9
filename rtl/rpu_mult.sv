// Three-stage signed multiplier with round-to-nearest and saturation by issue phase.
module rpu_mult
  import rpu_pkg::*;
#(
  // Shift and destination width of each issue phase, phase 0 in the low bits.
  parameter logic [S*SHIFT_WIDTH-1:0] SHIFTS = '0,
  parameter logic [S*WIDTH_CODE_WIDTH-1:0] WIDTHS = {S{6'(RESULT_WIDTH)}}
) (
  input  logic                           clk,
  input  logic [S-1:0]                   phase,      // one-hot issue phase of the operands
  input  logic signed [A_WIDTH-1:0]      operand_a,
  input  logic signed [B_WIDTH-1:0]      operand_b,
  output logic signed [RESULT_WIDTH-1:0] product,
  output logic                           saturated
);

  // STAGE 1: PARTIAL PRODUCTS
  // B splits into an unsigned low byte and a signed high part.
  logic signed [A_WIDTH+7:0] partial_low_q;
  logic signed [A_WIDTH+8:0] partial_high_q;
  logic [S-1:0]              stage2_phase_q;

  always_ff @(posedge clk) begin
    partial_low_q <= (A_WIDTH+8)'(operand_a * $signed({1'b0, operand_b[7:0]}));
    partial_high_q <= (A_WIDTH+9)'(operand_a * $signed(operand_b[16:8]));
    stage2_phase_q <= phase;
  end

  // STAGE 2: SUM
  logic signed [PRODUCT_WIDTH-1:0] sum_q;
  logic [S-1:0]                    stage3_phase_q;

  always_ff @(posedge clk) begin
    sum_q <= PRODUCT_WIDTH'(partial_low_q) + (PRODUCT_WIDTH'(partial_high_q) <<< 8);
    stage3_phase_q <= stage2_phase_q;
  end

  // STAGE 3: ROUND AND SATURATE
  // rnd(P, s) is P >>> s plus one when bit s - 1 is set, unless P is negative and
  // every bit below s - 1 is zero.
  logic signed [PRODUCT_WIDTH-1:0] shifted;
  logic                            round_up;
  logic signed [PRODUCT_WIDTH-1:0] rounded;
  logic signed [RESULT_WIDTH-1:0]  result;
  logic                            result_saturated;

  always_comb begin
    shifted = '0;
    round_up = 1'b0;
    for (int p = 0; p < S; p++) begin
      if (stage3_phase_q[p]) begin
        shifted = shifted | (sum_q >>> SHIFTS[p*SHIFT_WIDTH +: SHIFT_WIDTH]);
        round_up = round_up | round_bit(sum_q, int'(SHIFTS[p*SHIFT_WIDTH +: SHIFT_WIDTH]));
      end
    end
  end

  assign rounded = shifted + PRODUCT_WIDTH'(round_up);

  always_comb begin
    result = '0;
    result_saturated = 1'b0;
    for (int p = 0; p < S; p++) begin
      if (stage3_phase_q[p]) begin
        result = result | saturate(rounded, int'(WIDTHS[p*WIDTH_CODE_WIDTH +: WIDTH_CODE_WIDTH]));
        result_saturated = result_saturated | ~fits(rounded, int'(WIDTHS[p*WIDTH_CODE_WIDTH +: WIDTH_CODE_WIDTH]));
      end
    end
  end

  always_ff @(posedge clk) begin
    product <= result;
    saturated <= result_saturated;
  end

  function automatic logic round_bit(input logic signed [PRODUCT_WIDTH-1:0] value, input int shift);
    logic [PRODUCT_WIDTH-1:0] below;
    if (shift == 0) begin
      return 1'b0;
    end
    below = value & ((PRODUCT_WIDTH'(1) << (shift - 1)) - 1);
    return value[shift-1] & (~value[PRODUCT_WIDTH-1] | (|below));
  endfunction

  function automatic logic fits(input logic signed [PRODUCT_WIDTH-1:0] value, input int width);
    logic signed [PRODUCT_WIDTH-1:0] high;
    logic signed [PRODUCT_WIDTH-1:0] low;
    high = (PRODUCT_WIDTH'(1) <<< (width - 1)) - 1;
    low = -(PRODUCT_WIDTH'(1) <<< (width - 1));
    return value <= high && value >= low;
  endfunction

  function automatic logic signed [RESULT_WIDTH-1:0] saturate(input logic signed [PRODUCT_WIDTH-1:0] value, input int width);
    logic signed [PRODUCT_WIDTH-1:0] high;
    logic signed [PRODUCT_WIDTH-1:0] low;
    high = (PRODUCT_WIDTH'(1) <<< (width - 1)) - 1;
    low = -(PRODUCT_WIDTH'(1) <<< (width - 1));
    if (value > high) begin
      return RESULT_WIDTH'(high);
    end
    if (value < low) begin
      return RESULT_WIDTH'(low);
    end
    return RESULT_WIDTH'(value);
  endfunction

endmodule
