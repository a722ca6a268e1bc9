// Operand registers of the multiplier array, each a registered mux over its sources by phase.
module rpu_operand_network
  import rpu_pkg::*;
(
  input  logic                                    clk,
  input  logic [S-1:0]                            phase,

  // store words, valid two cycles after their reads
  input  logic [POSE_WORD_WIDTH-1:0]              pose_word,
  input  logic [LANDMARK_WORD_WIDTH-1:0]          landmark_word,

  // reduction terms
  input  logic [2:0][POINT_WIDTH-1:0]             point,
  input  logic [2:0][POINT_WIDTH-1:0]             world,
  input  logic [RECIPROCAL_WIDTH-1:0]             reciprocal,
  input  logic [PROJECTION_WIDTH-1:0]             projection_u,
  input  logic [PROJECTION_WIDTH-1:0]             projection_v,
  input  logic [5:0][NORMAL_WIDTH-1:0]            normal,
  input  logic [5:0][SCALED_WIDTH-1:0]            scaled,

  // reciprocal unit
  input  logic [NEWTON_WIDTH-1:0]                 mantissa,
  input  logic [NEWTON_WIDTH-1:0]                 newton_w,
  input  logic [SEED_WIDTH-1:0]                   seed_value,
  input  logic [POINT_WIDTH-1:0]                  x_scaled,
  input  logic [POINT_WIDTH-1:0]                  y_scaled,

  output logic [MULT_COUNT-1:0][A_WIDTH-1:0]      operand_a,
  output logic [MULT_COUNT-1:0][B_WIDTH-1:0]      operand_b,
  output logic [2:0][ROTATION_WIDTH-1:0]          anchor_z,      // R_a[i][2] for level 1
  output logic [5:0][ROTATION_WIDTH-1:0]          target_xy,     // R_t[i][0], R_t[i][1] for level 6
  output logic [RECORD_STAGES-1:0]                saturation_event
);

  // Phases in which the store words of a record arrive.
  localparam int TARGET1_PHASE = (TAU_TARGET1_READ + 2) % S;
  localparam int ANCHOR1_PHASE = (TAU_ANCHOR1_READ + 2) % S;
  localparam int TARGET3_PHASE = (TAU_TARGET3_READ + 2) % S;
  localparam int ANCHOR2_PHASE = (TAU_ANCHOR2_READ + 2) % S;

  // POSE WORD FIELDS
  logic [2:0][2:0][ROTATION_WIDTH-1:0] pose_rotation;
  logic [2:0][TRANSLATION_WIDTH-1:0]   pose_translation;

  for (genvar i = 0; i < 3; i++) begin : pose_row
    for (genvar j = 0; j < 3; j++) begin : pose_column
      assign pose_rotation[i][j] = pose_word[pose_rotation_low(i, j) +: ROTATION_WIDTH];
    end
    assign pose_translation[i] = pose_word[pose_translation_low(i) +: TRANSLATION_WIDTH];
  end

  logic [RHO_WIDTH-1:0] landmark_rho;

  assign landmark_rho = landmark_word[LANDMARK_RHO_LOW +: RHO_WIDTH];

  // WORD REGISTERS
  logic [2:0][TRANSLATION_WIDTH-1:0] target_translation_q;   // t_t of target read 1
  logic [2:0][ROTATION_WIDTH-1:0]    anchor_z_q;
  logic [5:0][ROTATION_WIDTH-1:0]    target_xy_q;

  always_ff @(posedge clk) begin
    if (phase[TARGET1_PHASE]) begin
      target_translation_q <= pose_translation;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : rotation_word
    always_ff @(posedge clk) begin
      if (phase[ANCHOR1_PHASE]) begin
        anchor_z_q[i] <= pose_rotation[i][2];
      end
      if (phase[TARGET3_PHASE]) begin
        target_xy_q[i] <= pose_rotation[i][0];
        target_xy_q[3+i] <= pose_rotation[i][1];
      end
    end
  end

  assign anchor_z = anchor_z_q;
  assign target_xy = target_xy_q;

  // HELD VALUES
  // Values used after their register is rewritten shift along chains that advance
  // once a record period, so each chain's last register holds its record's value
  // when level 5, 7 or 8 loads it. The windows below are for the last register.
  localparam int HOLD_PHASE = 3;
  localparam int RHO_DEPTH = 7;          // landmark word (tau 5 to 10) to level 8 (tau 46 to 51)
  localparam int WORLD_DEPTH = 6;        // h_w term (tau 13 to 18) to level 8 (tau 46 to 51)
  localparam int SCALED_DEPTH = 2;       // X', Y' (tau 19 to 24) to level 5 (tau 28 to 33)
  localparam int RECIPROCAL_DEPTH = 2;   // r term (tau 30 to 35) to level 7 (tau 40 to 45)
  localparam int TRANSLATION_DEPTH = 2;  // target read 3 (tau 36) to dt (tau 43 to 48)

  logic [RHO_DEPTH-1:0][RHO_WIDTH-1:0]                      rho_q;
  logic [WORLD_DEPTH-1:0][2:0][POINT_WIDTH-1:0]             world_q;
  logic [SCALED_DEPTH-1:0][1:0][POINT_WIDTH-1:0]            xy_scaled_q;
  logic [RECIPROCAL_DEPTH-1:0][RECIPROCAL_WIDTH-1:0]        reciprocal_q;
  logic [TRANSLATION_DEPTH-1:0][2:0][TRANSLATION_WIDTH-1:0] late_translation_q;

  always_ff @(posedge clk) begin
    if (phase[HOLD_PHASE]) begin
      rho_q <= {rho_q[RHO_DEPTH-2:0], landmark_rho};
      world_q <= {world_q[WORLD_DEPTH-2:0], world};
      xy_scaled_q <= {xy_scaled_q[SCALED_DEPTH-2:0], y_scaled, x_scaled};
      reciprocal_q <= {reciprocal_q[RECIPROCAL_DEPTH-2:0], reciprocal};
    end
    if (phase[TARGET3_PHASE]) begin
      late_translation_q <= {late_translation_q[TRANSLATION_DEPTH-2:0], pose_translation};
    end
  end

  // TRANSLATION DIFFERENCE
  // t_a of anchor read 2 is registered as it arrives, and dt = sat24(t_a - t_t) is
  // formed from registers in the next cycle, so no adder sits on the store hop.
  localparam int DELTA_PHASE = TAU_DELTA_T % S;

  logic [2:0][TRANSLATION_WIDTH-1:0] anchor_translation_q;
  logic [2:0][TRANSLATION_WIDTH:0]   delta;
  logic [2:0]                        delta_saturated;
  logic [2:0][TRANSLATION_WIDTH-1:0] delta_q;
  logic                              delta_saturated_q;

  always_ff @(posedge clk) begin
    if (phase[ANCHOR2_PHASE]) begin
      anchor_translation_q <= pose_translation;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : difference
    assign delta[i] = {anchor_translation_q[i][TRANSLATION_WIDTH-1], anchor_translation_q[i]} - {late_translation_q[TRANSLATION_DEPTH-1][i][TRANSLATION_WIDTH-1], late_translation_q[TRANSLATION_DEPTH-1][i]};
    assign delta_saturated[i] = delta[i][TRANSLATION_WIDTH] ^ delta[i][TRANSLATION_WIDTH-1];

    always_ff @(posedge clk) begin
      if (phase[DELTA_PHASE]) begin
        if (delta_saturated[i]) begin
          delta_q[i] <= {delta[i][TRANSLATION_WIDTH], {(TRANSLATION_WIDTH-1){~delta[i][TRANSLATION_WIDTH]}}};
        end else begin
          delta_q[i] <= delta[i][TRANSLATION_WIDTH-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase[DELTA_PHASE]) begin
      delta_saturated_q <= |delta_saturated;
    end
  end

  // The flag counts in the cycle after dt is written.
  assign saturation_event = RECORD_STAGES'(phase[(TAU_DELTA_T + 1) % S] & delta_saturated_q) << ((TAU_DELTA_T + 1) / S);

  // A SOURCES
  logic [A_SOURCE_COUNT-1:0][A_WIDTH-1:0] a_source;

  assign a_source[A_IDLE] = '0;
  assign a_source[A_BEARING_X] = A_WIDTH'($signed(landmark_word[LANDMARK_X_LOW +: BEARING_WIDTH]));
  assign a_source[A_BEARING_Y] = A_WIDTH'($signed(landmark_word[LANDMARK_Y_LOW +: BEARING_WIDTH]));
  assign a_source[A_U] = A_WIDTH'($signed(projection_u));
  assign a_source[A_V] = A_WIDTH'($signed(projection_v));
  assign a_source[A_X_SCALED] = xy_scaled_q[SCALED_DEPTH-1][0];
  assign a_source[A_Y_SCALED] = xy_scaled_q[SCALED_DEPTH-1][1];
  assign a_source[A_MANTISSA] = mantissa;
  assign a_source[A_NEWTON_W] = newton_w;

  for (genvar i = 0; i < 3; i++) begin : a_vector
    for (genvar j = 0; j < 3; j++) begin : a_rotation
      assign a_source[A_POSE_R00+3*i+j] = A_WIDTH'($signed(pose_rotation[i][j]));
    end
    assign a_source[A_POSE_T0+i] = pose_translation[i];
    assign a_source[A_TARGET_T0+i] = target_translation_q[i];
    assign a_source[A_POINT0+i] = point[i];
    assign a_source[A_WORLD0+i] = world_q[WORLD_DEPTH-1][i];
    assign a_source[A_DELTA_T0+i] = delta_q[i];
  end

  for (genvar n = 0; n < 6; n++) begin : a_row
    assign a_source[A_SCALED00+n] = A_WIDTH'($signed(scaled[n]));
    assign a_source[A_NORMAL00+n] = normal[n];
  end

  // B SOURCES
  logic [B_SOURCE_COUNT-1:0][B_WIDTH-1:0] b_source;

  assign b_source[B_IDLE] = '0;
  assign b_source[B_RHO_LANDMARK] = {1'b0, landmark_rho};
  assign b_source[B_RHO] = {1'b0, rho_q[RHO_DEPTH-1]};
  assign b_source[B_SEED] = seed_value;
  assign b_source[B_RECIPROCAL] = reciprocal;
  assign b_source[B_RECIPROCAL_DELAYED] = reciprocal_q[RECIPROCAL_DEPTH-1];

  for (genvar i = 0; i < 3; i++) begin : b_vector
    for (genvar j = 0; j < 3; j++) begin : b_rotation
      assign b_source[B_POSE_R00+3*i+j] = B_WIDTH'($signed(pose_rotation[i][j]));
    end
  end

  for (genvar n = 0; n < 6; n++) begin : b_row
    assign b_source[B_SCALED00+n] = scaled[n];
  end

  // OPERAND REGISTERS
  // Selects are registered one cycle ahead, so the hop from a store word to an
  // operand register is one AND-OR level. A source used in several phases gets
  // one select, at its first phase.
  function automatic int slot_source(input int phase_index, input int mult, input bit side_b);
    return side_b ? slot_b(phase_index, mult) : slot_a(phase_index, mult);
  endfunction

  function automatic logic [S-1:0] select_mask(input int mult, input int first, input bit side_b);
    logic [S-1:0] mask;
    mask = '0;
    if (slot_source(first, mult, side_b) != A_IDLE) begin  // B_IDLE is 0 as well
      for (int p = 0; p < S; p++) begin
        if (slot_source(p, mult, side_b) == slot_source(first, mult, side_b)) begin
          mask[p] = 1'b1;
        end
      end
      for (int p = 0; p < first; p++) begin
        if (slot_source(p, mult, side_b) == slot_source(first, mult, side_b)) begin
          mask = '0;
        end
      end
    end
    return mask;
  endfunction

  // Issue phase two cycles ahead, which steers the load in the next cycle.
  logic [S-1:0] issue_phase_ahead;

  assign issue_phase_ahead = {phase[S-3:0], phase[S-1:S-2]};

  for (genvar mult = 0; mult < MULT_COUNT; mult++) begin : operand
    logic [S-1:0][A_WIDTH-1:0]   a_candidate;
    logic [S-1:0][B_WIDTH-1:0]   b_candidate;
    logic [A_WIDTH-1:0]          a_next;
    logic [B_WIDTH-1:0]          b_next;
    logic [A_WIDTH-1:0]          a_q;
    logic [B_WIDTH-1:0]          b_q;

    for (genvar p = 0; p < S; p++) begin : source
      localparam logic [S-1:0] A_MASK = select_mask(mult, p, 1'b0);
      localparam logic [S-1:0] B_MASK = select_mask(mult, p, 1'b1);

      if (A_MASK != 0) begin : a_used
        logic select_q;

        always_ff @(posedge clk) begin
          select_q <= |(issue_phase_ahead & A_MASK);
        end

        assign a_candidate[p] = select_q ? a_source[slot_a(p, mult)] : '0;
      end else begin : a_unused
        assign a_candidate[p] = '0;
      end

      if (B_MASK != 0) begin : b_used
        logic select_q;

        always_ff @(posedge clk) begin
          select_q <= |(issue_phase_ahead & B_MASK);
        end

        assign b_candidate[p] = select_q ? b_source[slot_b(p, mult)] : '0;
      end else begin : b_unused
        assign b_candidate[p] = '0;
      end
    end

    always_comb begin
      a_next = '0;
      b_next = '0;
      for (int p = 0; p < S; p++) begin
        a_next = a_next | a_candidate[p];
        b_next = b_next | b_candidate[p];
      end
    end

    always_ff @(posedge clk) begin
      a_q <= a_next;
      b_q <= b_next;
    end

    assign operand_a[mult] = a_q;
    assign operand_b[mult] = b_q;
  end

endmodule
