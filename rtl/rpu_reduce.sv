// Reduction trees from the product registers into the term registers of the schedule.
module rpu_reduce
  import rpu_pkg::*;
(
  input  logic                                    clk,
  input  logic [S-1:0]                            phase,
  input  logic [MULT_COUNT-1:0][RESULT_WIDTH-1:0] product,
  input  logic [2:0][ROTATION_WIDTH-1:0]          anchor_z,
  input  logic [5:0][ROTATION_WIDTH-1:0]          target_xy,

  output logic [2:0][POINT_WIDTH-1:0]             world,
  output logic [2:0][POINT_WIDTH-1:0]             point,
  output logic [2:0][POINT_WIDTH-1:0]             camera,        // X, Y, Z
  output logic [RECIPROCAL_WIDTH-1:0]             reciprocal,
  output logic [PROJECTION_WIDTH-1:0]             projection_u,
  output logic [PROJECTION_WIDTH-1:0]             projection_v,
  output logic [5:0][NORMAL_WIDTH-1:0]            normal,
  output logic [5:0][SCALED_WIDTH-1:0]            scaled,
  output logic [JACOBIAN_COUNT-1:0][JACOBIAN_WIDTH-1:0] jacobian,  // record order
  output logic [RECORD_STAGES-1:0]                saturation_event
);

  // EXTRA ADDENDS
  logic [EXTRA_COUNT-1:0][SUM_WIDTH-1:0] extra;

  assign extra[EXTRA_NONE] = '0;

  for (genvar i = 0; i < 3; i++) begin : extra_vector
    assign extra[EXTRA_ANCHOR_Z0+i] = SUM_WIDTH'($signed(anchor_z[i])) <<< 2;
    assign extra[EXTRA_TARGET_X0+i] = SUM_WIDTH'($signed(target_xy[i])) <<< 6;
    assign extra[EXTRA_TARGET_Y0+i] = SUM_WIDTH'($signed(target_xy[3+i])) <<< 6;
  end

  // SHARED SUMS
  // Terms of one width with the same extra addend and the same signed products
  // read the sum of the first of them.
  function automatic bit same_sum(input int first, input int second);
    bit same;
    same = term_width(first) == term_width(second) && term_extra(first) == term_extra(second);
    for (int position = 0; position < 4; position++) begin
      same = same && term_field(first, position) == term_field(second, position);
    end
    return same;
  endfunction

  function automatic int sum_owner(input int index);
    for (int t = 0; t < index; t++) begin
      if (same_sum(t, index)) begin
        return t;
      end
    end
    return index;
  endfunction

  function automatic int product_count(input int index);
    logic used;
    int   count;
    count = 0;
    for (int position = 0; position < 4; position++) begin
      used = 1'(term_field(index, position) >> 5);
      if (used) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int negative_count(input int index);
    logic [1:0] flags;    // used, negative
    int         count;
    count = 0;
    for (int position = 0; position < 4; position++) begin
      flags = 2'(term_field(index, position) >> 4);
      if (flags == 2'b11) begin
        count++;
      end
    end
    return count;
  endfunction

  // Each sum leaves as its low WIDTH - 1 bits and the overflow and sign of the whole.
  logic [TERM_COUNT-1:0][SUM_WIDTH-1:0] sum_low;
  logic [TERM_COUNT-1:0]                sum_overflow;
  logic [TERM_COUNT-1:0]                sum_sign;

  for (genvar t = 0; t < TERM_COUNT; t++) begin : sum
    localparam int WIDTH = term_width(t);
    localparam int SUM_BITS = WIDTH + 3;   // four products and an addend no wider than the term
    localparam int HIGH_BITS = SUM_BITS - WIDTH + 1;
    localparam int PRODUCTS = product_count(t);
    localparam bit HAS_EXTRA = term_extra(t) != EXTRA_NONE;
    localparam int ROWS = PRODUCTS + (HAS_EXTRA ? 1 : 0);
    localparam int ROW_SLOTS = ROWS < 2 ? 2 : ROWS;
    localparam bit PLUS_ONE = negative_count(t) != 0;

    if (sum_owner(t) != t) begin : shared
      assign sum_low[t] = '0;
      assign sum_overflow[t] = 1'b0;
      assign sum_sign[t] = 1'b0;
    end else begin : adder
      // Products come first and the extra addend last. A negated product enters
      // inverted, and the one that completes its negation goes into the free low
      // bit of the first carry row, or into the final add when there is no
      // compression. The table has at most one negated product per term.
      logic [ROW_SLOTS-1:0][SUM_BITS-1:0] row;

      for (genvar r = 0; r < ROW_SLOTS; r++) begin : addend
        if (r < PRODUCTS) begin : product_row
          localparam logic [5:0] FIELD = term_field(t, r);

          if (FIELD[4]) begin : negative
            assign row[r] = ~SUM_BITS'($signed(product[FIELD[3:0]][WIDTH-1:0]));
          end else begin : positive
            assign row[r] = SUM_BITS'($signed(product[FIELD[3:0]][WIDTH-1:0]));
          end
        end else if (r == PRODUCTS && HAS_EXTRA) begin : extra_row
          assign row[r] = SUM_BITS'(extra[term_extra(t)]);
        end else begin : empty_row
          assign row[r] = '0;
        end
      end

      // 3:2 COMPRESSION, ONE LEVEL PER ROW BEYOND TWO
      logic [SUM_BITS-1:0] final_sum;
      logic [SUM_BITS-1:0] final_carry;

      if (ROWS <= 2) begin : direct
        assign final_sum = row[0];
        assign final_carry = row[1];
      end else begin : compressed
        logic [ROWS-3:0][SUM_BITS-1:0] level_sum;
        logic [ROWS-3:0][SUM_BITS-1:0] level_carry;

        assign level_sum[0] = row[0] ^ row[1] ^ row[2];
        assign level_carry[0] = (((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1) | SUM_BITS'(PLUS_ONE);

        for (genvar level = 1; level <= ROWS - 3; level++) begin : chain
          assign level_sum[level] = level_sum[level-1] ^ level_carry[level-1] ^ row[level+2];
          assign level_carry[level] = ((level_sum[level-1] & level_carry[level-1]) | (level_sum[level-1] & row[level+2]) | (level_carry[level-1] & row[level+2])) << 1;
        end

        assign final_sum = level_sum[ROWS-3];
        assign final_carry = level_carry[ROWS-3];
      end

      // CARRY-PROPAGATE ADD
      // The high bits are added both ways ahead of the carry out of the low part,
      // so overflow and sign are ready with that carry.
      logic [WIDTH-2:0]     low;
      logic                 low_carry;
      logic [HIGH_BITS-1:0] high_without;
      logic [HIGH_BITS-1:0] high_with;
      logic                 overflow_without;
      logic                 overflow_with;

      if (ROWS <= 2 && PLUS_ONE) begin : subtract
        // final_sum + final_carry + 1 is formed as final_sum - ~final_carry, which
        // needs no carry-in adder.
        logic [WIDTH-1:0] difference;

        assign difference = {1'b0, final_sum[WIDTH-2:0]} - {1'b0, ~final_carry[WIDTH-2:0]};
        assign low = difference[WIDTH-2:0];
        assign low_carry = ~difference[WIDTH-1];
      end else begin : add
        logic [WIDTH-1:0] total;

        assign total = {1'b0, final_sum[WIDTH-2:0]} + {1'b0, final_carry[WIDTH-2:0]};
        assign low = total[WIDTH-2:0];
        assign low_carry = total[WIDTH-1];
      end

      assign high_without = final_sum[SUM_BITS-1:WIDTH-1] + final_carry[SUM_BITS-1:WIDTH-1];
      assign high_with = final_sum[SUM_BITS-1:WIDTH-1] + final_carry[SUM_BITS-1:WIDTH-1] + HIGH_BITS'(1);
      assign overflow_without = (high_without != '0) && (high_without != '1);
      assign overflow_with = (high_with != '0) && (high_with != '1);

      assign sum_low[t] = SUM_WIDTH'(low);
      assign sum_overflow[t] = low_carry ? overflow_with : overflow_without;
      assign sum_sign[t] = low_carry ? high_with[HIGH_BITS-1] : high_without[HIGH_BITS-1];
    end
  end

  // TERMS
  logic [TERM_COUNT-1:0][RESULT_WIDTH-1:0] term_value;
  logic [TERM_COUNT-1:0][RECORD_STAGES-1:0] term_event;

  for (genvar t = 0; t < TERM_COUNT; t++) begin : term
    localparam int WIDTH = term_width(t);
    localparam int OWNER = sum_owner(t);
    localparam int WRITE_PHASE = term_tau(t) % S;
    localparam int EVENT_PHASE = (term_tau(t) + 1) % S;
    localparam int EVENT_STAGE = (term_tau(t) + 1) / S;

    logic             sign;
    logic             overflow;
    logic [WIDTH-1:0] value_q;
    logic             saturated_q;

    assign sign = sum_sign[OWNER];
    assign overflow = sum_overflow[OWNER];

    always_ff @(posedge clk) begin
      if (phase[WRITE_PHASE]) begin
        if (overflow) begin
          value_q <= {sign, {(WIDTH-1){~sign}}};
        end else begin
          value_q <= {sign, sum_low[OWNER][WIDTH-2:0]};
        end
        saturated_q <= overflow;
      end
    end

    assign term_value[t] = RESULT_WIDTH'($signed(value_q));
    assign term_event[t] = RECORD_STAGES'(phase[EVENT_PHASE] & saturated_q) << EVENT_STAGE;
  end

  // OUTPUTS
  for (genvar i = 0; i < 3; i++) begin : vector_term
    assign world[i] = term_value[TERM_WORLD0+i][POINT_WIDTH-1:0];
    assign point[i] = term_value[TERM_POINT0+i][POINT_WIDTH-1:0];
    assign camera[i] = term_value[TERM_CAMERA_X+i][POINT_WIDTH-1:0];
  end

  for (genvar n = 0; n < 6; n++) begin : row_term
    assign normal[n] = term_value[TERM_NORMAL00+n][NORMAL_WIDTH-1:0];
    assign scaled[n] = term_value[TERM_SCALED00+n][SCALED_WIDTH-1:0];
  end

  for (genvar n = 0; n < JACOBIAN_COUNT; n++) begin : jacobian_term
    assign jacobian[n] = term_value[TERM_JACOBIAN0+n];
  end

  assign reciprocal = term_value[TERM_RECIPROCAL][RECIPROCAL_WIDTH-1:0];
  assign projection_u = term_value[TERM_U][PROJECTION_WIDTH-1:0];
  assign projection_v = term_value[TERM_V][PROJECTION_WIDTH-1:0];

  // SATURATION EVENTS BY RECORD STAGE
  // A term's flag counts in the cycle after its write, in the stage that then holds
  // the record.
  always_comb begin
    saturation_event = '0;
    for (int t = 0; t < TERM_COUNT; t++) begin
      saturation_event = saturation_event | term_event[t];
    end
  end

endmodule
