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
  logic [TERM_COUNT-1:0][SUM_WIDTH-1:0] term_sum;
  logic [EXTRA_COUNT-1:0][SUM_WIDTH-1:0] extra;

  assign extra[EXTRA_NONE] = '0;

  for (genvar i = 0; i < 3; i++) begin : extra_vector
    assign extra[EXTRA_ANCHOR_Z0+i] = SUM_WIDTH'($signed(anchor_z[i])) <<< 2;
    assign extra[EXTRA_TARGET_X0+i] = SUM_WIDTH'($signed(target_xy[i])) <<< 6;
    assign extra[EXTRA_TARGET_Y0+i] = SUM_WIDTH'($signed(target_xy[3+i])) <<< 6;
    assign extra[EXTRA_WORLD_SUM0+i] = term_sum[TERM_WORLD0+i];
  end

  // TERMS
  // Each term adds its products exactly and saturates once. Terms that share the
  // same products (X and J_p[0][0], J_p[1][0] and J_p[1][2]) give the same adder.
  logic [TERM_COUNT-1:0][RESULT_WIDTH-1:0] term_value;
  logic [TERM_COUNT-1:0][RECORD_STAGES-1:0] term_event;

  for (genvar t = 0; t < TERM_COUNT; t++) begin : term
    localparam int WIDTH = term_width(t);
    localparam int WRITE_PHASE = term_tau(t) % S;
    localparam int EVENT_PHASE = (term_tau(t) + 1) % S;
    localparam int EVENT_STAGE = (term_tau(t) + 1) / S;
    localparam int EXTRA = term_extra(t);
    localparam int SUM_BITS = WIDTH + 3;   // four products and an addend no wider than the term

    logic [3:0][SUM_BITS-1:0]  addend;
    logic [SUM_BITS-1:0]       sum;
    logic                      overflow;
    logic [WIDTH-1:0]          value_q;
    logic                      saturated_q;

    for (genvar position = 0; position < 4; position++) begin : operand
      localparam logic [5:0] FIELD = term_field(t, position);

      if (!FIELD[5]) begin : unused
        assign addend[position] = '0;
      end else if (FIELD[4]) begin : negative
        assign addend[position] = -SUM_BITS'($signed(product[FIELD[3:0]][WIDTH-1:0]));
      end else begin : positive
        assign addend[position] = SUM_BITS'($signed(product[FIELD[3:0]][WIDTH-1:0]));
      end
    end

    assign sum = SUM_BITS'(extra[EXTRA]) + addend[0] + addend[1] + addend[2] + addend[3];
    assign term_sum[t] = SUM_WIDTH'($signed(sum));
    assign overflow = sum[SUM_BITS-1:WIDTH-1] != {(SUM_BITS-WIDTH+1){sum[SUM_BITS-1]}};

    always_ff @(posedge clk) begin
      if (phase[WRITE_PHASE]) begin
        if (overflow) begin
          value_q <= {sum[SUM_BITS-1], {(WIDTH-1){~sum[SUM_BITS-1]}}};
        end else begin
          value_q <= sum[WIDTH-1:0];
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
