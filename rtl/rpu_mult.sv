// Three-stage signed multiplier with round-to-nearest and saturation by issue phase.
module rpu_mult
  import rpu_pkg::*;
#(
  // Shift and destination width of each issue phase, phase 0 in the low bits.
  parameter logic [S*SHIFT_WIDTH-1:0] SHIFTS = '0,
  parameter logic [S*WIDTH_CODE_WIDTH-1:0] WIDTHS = {S{6'(RESULT_WIDTH)}},
  parameter logic [S-1:0] USED = '1     // issue phases that carry a product
) (
  input  logic                           clk,
  input  logic [S-1:0]                   phase,      // one-hot phase of the schedule
  input  logic signed [A_WIDTH-1:0]      operand_a,
  input  logic signed [B_WIDTH-1:0]      operand_b,
  output logic signed [RESULT_WIDTH-1:0] product,
  output logic                           saturated
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROW_WIDTH = A_WIDTH + 1;    // holds 2A
  localparam int ROWS = DIGITS + 1;          // the last digit's +1 takes a row of its own
  localparam int EXTENDED_WIDTH = 64;

  // STAGE 1: BOOTH RECODING
  // Radix-4 digits of B select 0, A or 2A, inverted when the digit is negative.
  logic [B_WIDTH+1:0]               b_window;    // B with a sign bit above and a zero below
  logic [DIGITS-1:0]                digit_one;
  logic [DIGITS-1:0]                digit_two;
  logic [DIGITS-1:0]                digit_negative;
  logic [DIGITS-1:0][ROW_WIDTH-1:0] partial;

  assign b_window = {operand_b[B_WIDTH-1], operand_b, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic [2:0]           bits;
    logic [ROW_WIDTH-1:0] multiple;

    assign bits = b_window[2*i +: 3];
    assign digit_one[i] = bits[1] ^ bits[0];
    assign digit_two[i] = (bits[2] ^ bits[1]) & ~digit_one[i];
    assign digit_negative[i] = bits[2];
    assign multiple = digit_one[i] ? {operand_a[A_WIDTH-1], operand_a} : (digit_two[i] ? {operand_a, 1'b0} : '0);
    assign partial[i] = multiple ^ {ROW_WIDTH{digit_negative[i]}};
  end

  // STAGE 1: ROWS
  // Each row's sign extension is folded into constant bits above it (s s ~s over
  // row 0, 1 ~s over the others), and the +1 that completes a negation sits in the
  // free bits below the next row.
  logic [PRODUCT_WIDTH-1:0] row [ROWS];

  logic [ROW_WIDTH-1:0] partial_row;
  always_comb begin
    partial_row = '0;
    for (int r = 0; r < ROWS; r++) row[r] = '0;
    for (int i = 0; i < DIGITS; i++) begin
      partial_row = partial[i];
      for (int k = 0; k < ROW_WIDTH; k++) begin
        if (2 * i + k < PRODUCT_WIDTH) begin
          row[i][2*i+k] = partial_row[k];
        end
      end
      if (i == 0) begin
        row[0][ROW_WIDTH] = partial[0][ROW_WIDTH-1];
        row[0][ROW_WIDTH+1] = partial[0][ROW_WIDTH-1];
        row[0][ROW_WIDTH+2] = ~partial[0][ROW_WIDTH-1];
      end else begin
        if (2 * i + ROW_WIDTH < PRODUCT_WIDTH) begin
          row[i][2*i+ROW_WIDTH] = ~partial_row[ROW_WIDTH-1];
        end
        if (2 * i + ROW_WIDTH + 1 < PRODUCT_WIDTH) begin
          row[i][2*i+ROW_WIDTH+1] = 1'b1;
        end
      end
      row[i+1][2*i] = digit_negative[i];
    end
  end

  // STAGE 1: CARRY-SAVE TREE, TEN ROWS TO TWO
  function automatic logic [PRODUCT_WIDTH-1:0] save_sum(input logic [PRODUCT_WIDTH-1:0] x, input logic [PRODUCT_WIDTH-1:0] y, input logic [PRODUCT_WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [PRODUCT_WIDTH-1:0] save_carry(input logic [PRODUCT_WIDTH-1:0] x, input logic [PRODUCT_WIDTH-1:0] y, input logic [PRODUCT_WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [7:0][PRODUCT_WIDTH-1:0] tree_sum;
  logic [7:0][PRODUCT_WIDTH-1:0] tree_carry;

  assign tree_sum[0] = save_sum(row[0], row[1], row[2]);
  assign tree_carry[0] = save_carry(row[0], row[1], row[2]);
  assign tree_sum[1] = save_sum(row[3], row[4], row[5]);
  assign tree_carry[1] = save_carry(row[3], row[4], row[5]);
  assign tree_sum[2] = save_sum(row[6], row[7], row[8]);
  assign tree_carry[2] = save_carry(row[6], row[7], row[8]);

  assign tree_sum[3] = save_sum(tree_sum[0], tree_carry[0], tree_sum[1]);
  assign tree_carry[3] = save_carry(tree_sum[0], tree_carry[0], tree_sum[1]);
  assign tree_sum[4] = save_sum(tree_carry[1], tree_sum[2], tree_carry[2]);
  assign tree_carry[4] = save_carry(tree_carry[1], tree_sum[2], tree_carry[2]);

  assign tree_sum[5] = save_sum(tree_sum[3], tree_carry[3], tree_sum[4]);
  assign tree_carry[5] = save_carry(tree_sum[3], tree_carry[3], tree_sum[4]);

  assign tree_sum[6] = save_sum(tree_sum[5], tree_carry[5], tree_carry[4]);
  assign tree_carry[6] = save_carry(tree_sum[5], tree_carry[5], tree_carry[4]);

  assign tree_sum[7] = save_sum(tree_sum[6], tree_carry[6], row[9]);
  assign tree_carry[7] = save_carry(tree_sum[6], tree_carry[6], row[9]);

  logic [PRODUCT_WIDTH-1:0] save_sum_q;
  logic [PRODUCT_WIDTH-1:0] save_carry_q;

  always_ff @(posedge clk) begin
    save_sum_q <= tree_sum[7];
    save_carry_q <= tree_carry[7];
  end

  // STAGE 2: CARRY-PROPAGATE ADD
  logic [PRODUCT_WIDTH-1:0] sum_q;

  always_ff @(posedge clk) begin
    sum_q <= save_sum_q + save_carry_q;
  end

  // STAGE 3: ROUNDING CLASSES
  // Issue phases with the same shift and width form one class, led by the first.
  function automatic int phase_shift(input int p);
    return int'(SHIFTS[p*SHIFT_WIDTH +: SHIFT_WIDTH]);
  endfunction

  function automatic int phase_width(input int p);
    return int'(WIDTHS[p*WIDTH_CODE_WIDTH +: WIDTH_CODE_WIDTH]);
  endfunction

  function automatic int class_leader(input int p);
    for (int q = 0; q < p; q++) begin
      if (USED[q] && phase_shift(q) == phase_shift(p) && phase_width(q) == phase_width(p)) begin
        return q;
      end
    end
    return p;
  endfunction

  // Stage 2 runs one phase after the issue phase.
  function automatic logic [S-1:0] stage2_mask(input int leader);
    logic [S-1:0] mask;
    mask = '0;
    for (int q = 0; q < S; q++) begin
      if (USED[q] && class_leader(q) == leader) begin
        mask[(q+1)%S] = 1'b1;
      end
    end
    return mask;
  endfunction

  // STAGE 3: ROUND AND SATURATE
  // rnd(P, s) is P >>> s plus one when bit s - 1 is set, unless P is negative and
  // every bit below s - 1 is zero. The saturation test looks at the shifted bits
  // and the round-up alone, so it does not wait for the increment.
  logic signed [EXTENDED_WIDTH-1:0]  extended;
  wire [S-1:0][RESULT_WIDTH-1:0]    class_result;
  logic [S-1:0][RESULT_WIDTH-1:0] class_value;
  logic [S-1:0]                      class_saturated;

  assign extended = EXTENDED_WIDTH'($signed(sum_q));

  for (genvar p = 0; p < S; p++) begin : rounding
    localparam int SHIFT = phase_shift(p);
    localparam int WIDTH = phase_width(p);
    localparam int TOP = SHIFT + WIDTH - 1;    // first bit above the kept value

    if (!USED[p] || class_leader(p) != p) begin : member
      assign class_result[p] = '0;
      assign class_saturated[p] = 1'b0;
    end else begin : leader
      logic             select_q;
      logic             round_up;
      logic [WIDTH-1:0] kept;
      logic [WIDTH-1:0] rounded;
      logic             high_zero;
      logic             high_one;
      logic             low_ones;
      logic             below_minimum;
      logic             fits;

      always_ff @(posedge clk) begin
        select_q <= |(phase & stage2_mask(p));
      end

      if (SHIFT == 0) begin : exact
        assign round_up = 1'b0;
      end else if (SHIFT == 1) begin : half
        assign round_up = extended[0] & ~extended[EXTENDED_WIDTH-1];
      end else begin : shifted
        assign round_up = extended[SHIFT-1] & (~extended[EXTENDED_WIDTH-1] | (|extended[SHIFT-2:0]));
      end

      assign kept = extended[SHIFT +: WIDTH];
      assign rounded = kept + WIDTH'(round_up);
      assign high_zero = ~|extended[EXTENDED_WIDTH-1:TOP];
      assign high_one = &extended[EXTENDED_WIDTH-1:TOP];
      assign low_ones = &extended[TOP-1:SHIFT];

      // -2^(w-1) - 1 rounds up into range.
      assign below_minimum = (&extended[EXTENDED_WIDTH-1:TOP+1]) & ~extended[TOP] & low_ones & round_up;
      assign fits = (high_zero & ~(round_up & low_ones)) | high_one | below_minimum;

      always_comb begin
        if (!select_q) begin
          class_value[p] = '0;
        end else if (fits) begin
          class_value[p] = RESULT_WIDTH'($signed(rounded));
        end else if (extended[EXTENDED_WIDTH-1]) begin
          class_value[p] = RESULT_WIDTH'(-(64'sd1 <<< (WIDTH - 1)));
        end else begin
          class_value[p] = RESULT_WIDTH'((64'sd1 <<< (WIDTH - 1)) - 1);
        end
      end

      assign class_saturated[p] = select_q & ~fits;
      assign class_result[p] = class_value[p];
    end
  end

  logic [RESULT_WIDTH-1:0] result;

  always_comb begin
    result = '0;
    for (int p = 0; p < S; p++) begin
      result = result | class_result[p];
    end
  end

  always_ff @(posedge clk) begin
    product <= result;
    saturated <= |class_saturated;
  end

endmodule
