// Array size, number formats, modulo schedule and seed table of the record datapath.
package rpu_pkg;

  // ARRAY AND SCHEDULE
  localparam int MULT_COUNT = 14;
  localparam int S = 6;                // cycles between records
  localparam int M = 3;                // multiplier stages

  // OPERAND AND RESULT WIDTHS
  localparam int A_WIDTH = 24;
  localparam int B_WIDTH = 17;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int RESULT_WIDTH = 32;    // Q13.18, the widest destination
  localparam int SUM_WIDTH = 35;       // widest exact sum of a reduction term
  localparam int SHIFT_WIDTH = 5;
  localparam int WIDTH_CODE_WIDTH = 6;

  // VALUE FORMATS
  localparam int ROTATION_WIDTH = 16;  // Q1.14
  localparam int TRANSLATION_WIDTH = 24;  // Q9.14
  localparam int BEARING_WIDTH = 16;   // Q2.13
  localparam int RHO_WIDTH = 16;       // UQ4.12
  localparam int POINT_WIDTH = 24;     // Q7.16
  localparam int SEED_WIDTH = 17;      // Q1.15
  localparam int NEWTON_WIDTH = 24;    // Q1.22
  localparam int RECIPROCAL_WIDTH = 17;  // Q1.15
  localparam int PROJECTION_WIDTH = 16;  // Q2.13
  localparam int NORMAL_WIDTH = 24;    // Q3.20
  localparam int SCALED_WIDTH = 17;    // Q3.13
  localparam int JACOBIAN_WIDTH = 32;  // Q13.18
  localparam int MANTISSA_WIDTH = 16;
  localparam int EXPONENT_WIDTH = 5;
  localparam int LZ_WIDTH = 4;
  localparam int Z_CLAMP = 256;

  // IDENTIFIERS
  localparam int POSE_ID_WIDTH = 7;
  localparam int LANDMARK_ID_WIDTH = 9;
  localparam int INDEX_WIDTH = 8;
  localparam int LENGTH_WIDTH = 9;

  // TABLE WORDS
  localparam int POSE_WORD_WIDTH = 216;
  localparam int LANDMARK_WORD_WIDTH = 64;
  localparam int OBSERVATION_WORD_WIDTH = 64;
  localparam int LANDMARK_X_LOW = 0;
  localparam int LANDMARK_Y_LOW = 16;
  localparam int LANDMARK_RHO_LOW = 32;
  localparam int LANDMARK_ANCHOR_LOW = 48;
  localparam int OBSERVATION_LANDMARK_LOW = 0;
  localparam int OBSERVATION_TARGET_LOW = 9;
  localparam int OBSERVATION_X_LOW = 16;
  localparam int OBSERVATION_Y_LOW = 32;

  function automatic int pose_rotation_low(input int row, input int column);
    return 16 * (3 * row + column);
  endfunction

  function automatic int pose_translation_low(input int row);
    return 144 + 24 * row;
  endfunction

  // RECORD TIMELINE
  // Cycles count from the observation read of a record (tau 0, phase 0).
  localparam int TAU_LANDMARK_READ = 3;
  localparam int TAU_TARGET1_READ = 3;
  localparam int TAU_ANCHOR1_READ = 6;
  localparam int TAU_TARGET2_READ = 11;
  localparam int TAU_TARGET3_READ = 34;
  localparam int TAU_ANCHOR2_READ = 44;
  localparam int TAU_LEVEL1 = 9;
  localparam int TAU_LEVEL2 = 14;
  localparam int TAU_LEVEL3 = 21;
  localparam int TAU_LEVEL4 = 26;
  localparam int TAU_LEVEL5 = 31;
  localparam int TAU_LEVEL6 = 37;
  localparam int TAU_LEVEL7 = 42;
  localparam int TAU_LEVEL8A = 47;
  localparam int TAU_NORMALIZE = 18;   // m, lz, X', Y' formed in this cycle, registered after it
  localparam int TAU_SEED = 19;
  localparam int TAU_NEWTON_W = 24;
  localparam int TAU_RESIDUAL = 35;
  localparam int TAU_DELTA_T = 47;     // dt formed from t_a captured one cycle before
  localparam int TAU_BLOCK_SHIFT = 56;
  localparam int TAU_MANTISSA = 57;
  localparam int TAU_BEAT0 = 58;       // beat 0 is formed in this cycle and leaves in the next
  localparam int TAU_LAST = TAU_BEAT0 + 2;

  // Record pipeline: stage k holds a record in its cycles S k to S k + S - 1.
  localparam int RECORD_STAGES = TAU_LAST / S + 1;

  // Stage into which a value first valid in cycle tau is taken, at the end of the
  // first stage that holds it.
  function automatic int capture_stage(input int tau);
    return (tau + S) / S;
  endfunction

  // PRODUCT KINDS
  // One kind for each row of the product table, giving its shift and destination width.
  localparam int KIND_IDLE = 0;
  localparam int KIND_BEARING = 1;     // x_a, y_a x R_a
  localparam int KIND_TRANSLATION = 2; // t x rho
  localparam int KIND_ROTATE = 3;      // d x R_t
  localparam int KIND_NEWTON_E = 4;    // m x r0
  localparam int KIND_NEWTON_R = 5;    // w x r0
  localparam int KIND_PROJECT = 6;     // X', Y' x r
  localparam int KIND_NORMAL = 7;      // u, v x R_t[i][2]
  localparam int KIND_SCALE = 8;       // N x r
  localparam int KIND_JACOBIAN_T = 9;  // N' x rho
  localparam int KIND_JACOBIAN_R = 10; // h_w x N'
  localparam int KIND_JACOBIAN_P = 11; // R_a x N'
  localparam int KIND_JACOBIAN_DT = 12;  // dt x N'

  function automatic int kind_shift(input int kind);
    case (kind)
      KIND_BEARING: return 11;
      KIND_TRANSLATION: return 10;
      KIND_ROTATE: return 14;
      KIND_NEWTON_E: return 16;
      KIND_NEWTON_R: return 22;
      KIND_PROJECT: return 23;
      KIND_NORMAL: return 7;
      KIND_SCALE: return 22;
      KIND_JACOBIAN_T: return 7;
      KIND_JACOBIAN_R: return 11;
      KIND_JACOBIAN_P: return 9;
      KIND_JACOBIAN_DT: return 9;
      default: return 0;
    endcase
  endfunction

  function automatic int kind_width(input int kind);
    case (kind)
      KIND_BEARING: return POINT_WIDTH;
      KIND_TRANSLATION: return POINT_WIDTH;
      KIND_ROTATE: return POINT_WIDTH;
      KIND_NEWTON_E: return NEWTON_WIDTH;
      KIND_NEWTON_R: return RECIPROCAL_WIDTH;
      KIND_PROJECT: return PROJECTION_WIDTH;
      KIND_NORMAL: return NORMAL_WIDTH;
      KIND_SCALE: return SCALED_WIDTH;
      default: return JACOBIAN_WIDTH;
    endcase
  endfunction

  // Issue cycle of a product; level 8 spreads over tau 47 to 52, one phase each.
  function automatic int kind_issue(input int kind, input int phase);
    case (kind)
      KIND_BEARING: return TAU_LEVEL1;
      KIND_TRANSLATION: return TAU_LEVEL1;
      KIND_ROTATE: return TAU_LEVEL2;
      KIND_NEWTON_E: return TAU_LEVEL3;
      KIND_NEWTON_R: return TAU_LEVEL4;
      KIND_PROJECT: return TAU_LEVEL5;
      KIND_NORMAL: return TAU_LEVEL6;
      KIND_SCALE: return TAU_LEVEL7;
      default: return TAU_LEVEL8A + (phase + S - TAU_LEVEL8A % S) % S;
    endcase
  endfunction

  // A OPERAND SOURCES
  localparam int A_IDLE = 0;
  localparam int A_POSE_R00 = 1;       // A_POSE_R00 + 3 i + j: R[i][j] of the pose word
  localparam int A_POSE_T0 = 10;       // t[i] of the pose word (anchor read 1)
  localparam int A_BEARING_X = 13;
  localparam int A_BEARING_Y = 14;
  localparam int A_TARGET_T0 = 15;     // t_t[i] of target read 1
  localparam int A_POINT0 = 18;        // d[i]
  localparam int A_WORLD0 = 21;        // h_w[i]
  localparam int A_DELTA_T0 = 24;      // dt[i]
  localparam int A_SCALED00 = 27;      // A_SCALED00 + 3 k + i: N'[k][i]
  localparam int A_NORMAL00 = 33;      // A_NORMAL00 + 3 k + i: N[k][i]
  localparam int A_U = 39;
  localparam int A_V = 40;
  localparam int A_X_SCALED = 41;
  localparam int A_Y_SCALED = 42;
  localparam int A_MANTISSA = 43;      // m
  localparam int A_NEWTON_W = 44;      // w = 2 - e
  localparam int A_SOURCE_COUNT = 45;

  // B OPERAND SOURCES
  localparam int B_IDLE = 0;
  localparam int B_POSE_R00 = 1;       // B_POSE_R00 + 3 i + j: R[i][j] of the pose word
  localparam int B_RHO_LANDMARK = 10;  // rho straight from the landmark word
  localparam int B_RHO = 11;           // rho held for level 8
  localparam int B_SCALED00 = 12;      // B_SCALED00 + 3 k + i: N'[k][i]
  localparam int B_SEED = 18;          // r0
  localparam int B_RECIPROCAL = 19;    // r in its term register
  localparam int B_RECIPROCAL_DELAYED = 20;  // r held for level 7
  localparam int B_SOURCE_COUNT = 21;

  // SCHEDULE TABLE
  // slot(phase, multiplier) = {A source, B source, kind}, with phase the issue phase.
  // Each sum's products issue in one cycle, and the reduction terms below name the
  // multipliers that carry them.
  function automatic logic [23:0] slot_code(input int a_source, input int b_source, input int kind);
    return 24'(a_source * 65536 + b_source * 256 + kind);
  endfunction

  function automatic logic [23:0] slot(input int phase, input int mult);
    logic [23:0] code;
    code = slot_code(A_IDLE, B_IDLE, KIND_IDLE);
    case (phase)
      // level 7 and level 8b
      0: case (mult)
        0: code = slot_code(A_NORMAL00 + 0, B_RECIPROCAL_DELAYED, KIND_SCALE);
        1: code = slot_code(A_NORMAL00 + 1, B_RECIPROCAL_DELAYED, KIND_SCALE);
        2: code = slot_code(A_WORLD0 + 1, B_SCALED00 + 5, KIND_JACOBIAN_R);
        3: code = slot_code(A_NORMAL00 + 2, B_RECIPROCAL_DELAYED, KIND_SCALE);
        4: code = slot_code(A_NORMAL00 + 3, B_RECIPROCAL_DELAYED, KIND_SCALE);
        5: code = slot_code(A_WORLD0 + 0, B_SCALED00 + 2, KIND_JACOBIAN_R);
        6: code = slot_code(A_NORMAL00 + 4, B_RECIPROCAL_DELAYED, KIND_SCALE);
        7: code = slot_code(A_NORMAL00 + 5, B_RECIPROCAL_DELAYED, KIND_SCALE);
        8: code = slot_code(A_WORLD0 + 2, B_SCALED00 + 0, KIND_JACOBIAN_R);
        9: code = slot_code(A_WORLD0 + 2, B_SCALED00 + 3, KIND_JACOBIAN_R);
        10: code = slot_code(A_WORLD0 + 2, B_SCALED00 + 4, KIND_JACOBIAN_R);
        11: code = slot_code(A_WORLD0 + 0, B_SCALED00 + 5, KIND_JACOBIAN_R);
        12: code = slot_code(A_WORLD0 + 1, B_SCALED00 + 0, KIND_JACOBIAN_R);
        13: code = slot_code(A_WORLD0 + 0, B_SCALED00 + 1, KIND_JACOBIAN_R);
        default: ;
      endcase
      // levels 5 and 6 and level 8c
      1: case (mult)
        0: code = slot_code(A_DELTA_T0 + 0, B_SCALED00 + 0, KIND_JACOBIAN_DT);
        1: code = slot_code(A_DELTA_T0 + 0, B_SCALED00 + 3, KIND_JACOBIAN_DT);
        2: code = slot_code(A_U, B_POSE_R00 + 2, KIND_NORMAL);
        3: code = slot_code(A_DELTA_T0 + 1, B_SCALED00 + 1, KIND_JACOBIAN_DT);
        4: code = slot_code(A_DELTA_T0 + 1, B_SCALED00 + 4, KIND_JACOBIAN_DT);
        5: code = slot_code(A_U, B_POSE_R00 + 5, KIND_NORMAL);
        6: code = slot_code(A_DELTA_T0 + 2, B_SCALED00 + 2, KIND_JACOBIAN_DT);
        7: code = slot_code(A_DELTA_T0 + 2, B_SCALED00 + 5, KIND_JACOBIAN_DT);
        8: code = slot_code(A_U, B_POSE_R00 + 8, KIND_NORMAL);
        9: code = slot_code(A_V, B_POSE_R00 + 2, KIND_NORMAL);
        10: code = slot_code(A_V, B_POSE_R00 + 5, KIND_NORMAL);
        11: code = slot_code(A_V, B_POSE_R00 + 8, KIND_NORMAL);
        12: code = slot_code(A_X_SCALED, B_RECIPROCAL, KIND_PROJECT);
        13: code = slot_code(A_Y_SCALED, B_RECIPROCAL, KIND_PROJECT);
        default: ;
      endcase
      // levels 2 and 4 and level 8d
      2: case (mult)
        0: code = slot_code(A_POINT0 + 0, B_POSE_R00 + 0, KIND_ROTATE);
        1: code = slot_code(A_POINT0 + 0, B_POSE_R00 + 1, KIND_ROTATE);
        2: code = slot_code(A_POINT0 + 0, B_POSE_R00 + 2, KIND_ROTATE);
        3: code = slot_code(A_POINT0 + 1, B_POSE_R00 + 3, KIND_ROTATE);
        4: code = slot_code(A_POINT0 + 1, B_POSE_R00 + 4, KIND_ROTATE);
        5: code = slot_code(A_POINT0 + 1, B_POSE_R00 + 5, KIND_ROTATE);
        6: code = slot_code(A_POINT0 + 2, B_POSE_R00 + 6, KIND_ROTATE);
        7: code = slot_code(A_POINT0 + 2, B_POSE_R00 + 7, KIND_ROTATE);
        8: code = slot_code(A_POINT0 + 2, B_POSE_R00 + 8, KIND_ROTATE);
        9: code = slot_code(A_NEWTON_W, B_SEED, KIND_NEWTON_R);
        10: code = slot_code(A_WORLD0 + 1, B_SCALED00 + 3, KIND_JACOBIAN_R);
        11: code = slot_code(A_WORLD0 + 0, B_SCALED00 + 4, KIND_JACOBIAN_R);
        12: code = slot_code(A_SCALED00 + 0, B_RHO, KIND_JACOBIAN_T);
        13: code = slot_code(A_SCALED00 + 1, B_RHO, KIND_JACOBIAN_T);
        default: ;
      endcase
      // levels 1 and 3 and level 8e
      3: case (mult)
        0: code = slot_code(A_BEARING_X, B_POSE_R00 + 0, KIND_BEARING);
        1: code = slot_code(A_BEARING_Y, B_POSE_R00 + 1, KIND_BEARING);
        2: code = slot_code(A_POSE_T0 + 0, B_RHO_LANDMARK, KIND_TRANSLATION);
        3: code = slot_code(A_BEARING_X, B_POSE_R00 + 3, KIND_BEARING);
        4: code = slot_code(A_BEARING_Y, B_POSE_R00 + 4, KIND_BEARING);
        5: code = slot_code(A_POSE_T0 + 1, B_RHO_LANDMARK, KIND_TRANSLATION);
        6: code = slot_code(A_BEARING_X, B_POSE_R00 + 6, KIND_BEARING);
        7: code = slot_code(A_BEARING_Y, B_POSE_R00 + 7, KIND_BEARING);
        8: code = slot_code(A_POSE_T0 + 2, B_RHO_LANDMARK, KIND_TRANSLATION);
        9: code = slot_code(A_TARGET_T0 + 0, B_RHO_LANDMARK, KIND_TRANSLATION);
        10: code = slot_code(A_TARGET_T0 + 1, B_RHO_LANDMARK, KIND_TRANSLATION);
        11: code = slot_code(A_TARGET_T0 + 2, B_RHO_LANDMARK, KIND_TRANSLATION);
        12: code = slot_code(A_MANTISSA, B_SEED, KIND_NEWTON_E);
        13: code = slot_code(A_SCALED00 + 2, B_RHO, KIND_JACOBIAN_T);
        default: ;
      endcase
      // level 8f
      4: case (mult)
        11: code = slot_code(A_SCALED00 + 3, B_RHO, KIND_JACOBIAN_T);
        12: code = slot_code(A_SCALED00 + 4, B_RHO, KIND_JACOBIAN_T);
        13: code = slot_code(A_SCALED00 + 5, B_RHO, KIND_JACOBIAN_T);
        default: ;
      endcase
      // level 8a
      5: case (mult)
        0: code = slot_code(A_POSE_R00 + 0, B_SCALED00 + 0, KIND_JACOBIAN_P);
        1: code = slot_code(A_POSE_R00 + 1, B_SCALED00 + 0, KIND_JACOBIAN_P);
        2: code = slot_code(A_POSE_R00 + 7, B_SCALED00 + 5, KIND_JACOBIAN_P);
        3: code = slot_code(A_POSE_R00 + 3, B_SCALED00 + 1, KIND_JACOBIAN_P);
        4: code = slot_code(A_POSE_R00 + 4, B_SCALED00 + 1, KIND_JACOBIAN_P);
        5: code = slot_code(A_WORLD0 + 2, B_SCALED00 + 1, KIND_JACOBIAN_R);
        6: code = slot_code(A_POSE_R00 + 6, B_SCALED00 + 2, KIND_JACOBIAN_P);
        7: code = slot_code(A_POSE_R00 + 7, B_SCALED00 + 2, KIND_JACOBIAN_P);
        8: code = slot_code(A_WORLD0 + 1, B_SCALED00 + 2, KIND_JACOBIAN_R);
        9: code = slot_code(A_POSE_R00 + 0, B_SCALED00 + 3, KIND_JACOBIAN_P);
        10: code = slot_code(A_POSE_R00 + 3, B_SCALED00 + 4, KIND_JACOBIAN_P);
        11: code = slot_code(A_POSE_R00 + 6, B_SCALED00 + 5, KIND_JACOBIAN_P);
        12: code = slot_code(A_POSE_R00 + 1, B_SCALED00 + 3, KIND_JACOBIAN_P);
        13: code = slot_code(A_POSE_R00 + 4, B_SCALED00 + 4, KIND_JACOBIAN_P);
        default: ;
      endcase
      default: ;
    endcase
    return code;
  endfunction

  function automatic int slot_a(input int phase, input int mult);
    return int'(slot(phase, mult)) / 65536;
  endfunction

  function automatic int slot_b(input int phase, input int mult);
    return int'(slot(phase, mult)) / 256 % 256;
  endfunction

  function automatic int slot_kind(input int phase, input int mult);
    return int'(slot(phase, mult)) % 256;
  endfunction

  // Record stage that holds the product of a slot when it reaches its product register.
  function automatic int slot_stage(input int phase, input int mult);
    return (kind_issue(slot_kind(phase, mult), phase) + M) / S;
  endfunction

  // The one multiplier that carries a kind of product (levels 3 and 4).
  function automatic int kind_mult(input int kind);
    int found;
    found = 0;
    for (int phase = 0; phase < S; phase++) begin
      for (int mult = 0; mult < MULT_COUNT; mult++) begin
        if (slot_kind(phase, mult) == kind) begin
          found = mult;
        end
      end
    end
    return found;
  endfunction

  // REDUCTION TERMS
  // A term register is written at the end of its cycle tau with
  // sat(extra + sum of the signed products of up to four multipliers).
  // The extra addend is a shifted rotation entry, and a term is as wide as its
  // products.
  localparam int TERM_WORLD0 = 0;      // h_w[i]
  localparam int TERM_POINT0 = 3;      // d[i]
  localparam int TERM_CAMERA_X = 6;    // X, Y, Z
  localparam int TERM_RECIPROCAL = 9;  // r
  localparam int TERM_U = 10;
  localparam int TERM_V = 11;
  localparam int TERM_NORMAL00 = 12;   // N[k][i]
  localparam int TERM_SCALED00 = 18;   // N'[k][i]
  localparam int TERM_JACOBIAN0 = 24;  // the 18 entries in record order
  localparam int TERM_COUNT = 42;
  localparam int JACOBIAN_COUNT = 18;

  localparam int EXTRA_NONE = 0;
  localparam int EXTRA_ANCHOR_Z0 = 1;  // R_a[i][2] << 2, the unit z of h_a turned by R_a
  localparam int EXTRA_TARGET_X0 = 4;  // R_t[i][0] << 6
  localparam int EXTRA_TARGET_Y0 = 7;  // R_t[i][1] << 6
  localparam int EXTRA_COUNT = 10;

  // term(t) = {tau, width, extra, four signed multiplier fields}; a field is
  // {used, negative, multiplier[3:0]}, and the used fields come first.
  function automatic logic [5:0] term_operand(input int mult, input bit negative);
    return 6'(32 + (negative ? 16 : 0) + mult);
  endfunction

  localparam logic [5:0] NO_OPERAND = 6'd0;

  function automatic logic [43:0] term_code(input int tau, input int width, input int extra,
                                            input logic [5:0] first, input logic [5:0] second,
                                            input logic [5:0] third, input logic [5:0] fourth);
    return (44'(tau) << 38) | (44'(width) << 32) | (44'(extra) << 24) | 44'({first, second, third, fourth});
  endfunction

  function automatic logic [43:0] term(input int index);
    logic [43:0] code;
    code = '0;
    case (index)
      // level 1: h_w = R_a h_a + rho t_a and d = h_w - rho t_t, each summed on its own
      0: code = term_code(12, POINT_WIDTH, EXTRA_ANCHOR_Z0 + 0, term_operand(0, 0), term_operand(1, 0), term_operand(2, 0), NO_OPERAND);
      1: code = term_code(12, POINT_WIDTH, EXTRA_ANCHOR_Z0 + 1, term_operand(3, 0), term_operand(4, 0), term_operand(5, 0), NO_OPERAND);
      2: code = term_code(12, POINT_WIDTH, EXTRA_ANCHOR_Z0 + 2, term_operand(6, 0), term_operand(7, 0), term_operand(8, 0), NO_OPERAND);
      3: code = term_code(12, POINT_WIDTH, EXTRA_ANCHOR_Z0 + 0, term_operand(0, 0), term_operand(1, 0), term_operand(2, 0), term_operand(9, 1));
      4: code = term_code(12, POINT_WIDTH, EXTRA_ANCHOR_Z0 + 1, term_operand(3, 0), term_operand(4, 0), term_operand(5, 0), term_operand(10, 1));
      5: code = term_code(12, POINT_WIDTH, EXTRA_ANCHOR_Z0 + 2, term_operand(6, 0), term_operand(7, 0), term_operand(8, 0), term_operand(11, 1));
      // level 2: X, Y, Z = R_t^T d
      6: code = term_code(17, POINT_WIDTH, EXTRA_NONE, term_operand(0, 0), term_operand(3, 0), term_operand(6, 0), NO_OPERAND);
      7: code = term_code(17, POINT_WIDTH, EXTRA_NONE, term_operand(1, 0), term_operand(4, 0), term_operand(7, 0), NO_OPERAND);
      8: code = term_code(17, POINT_WIDTH, EXTRA_NONE, term_operand(2, 0), term_operand(5, 0), term_operand(8, 0), NO_OPERAND);
      // level 4: r
      9: code = term_code(29, RECIPROCAL_WIDTH, EXTRA_NONE, term_operand(9, 0), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      // level 5: u, v
      10: code = term_code(34, PROJECTION_WIDTH, EXTRA_NONE, term_operand(12, 0), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      11: code = term_code(34, PROJECTION_WIDTH, EXTRA_NONE, term_operand(13, 0), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      // level 6: N[0][i] = (R_t[i][0] << 6) - u R_t[i][2], N[1][i] alike with v
      12: code = term_code(40, NORMAL_WIDTH, EXTRA_TARGET_X0 + 0, term_operand(2, 1), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      13: code = term_code(40, NORMAL_WIDTH, EXTRA_TARGET_X0 + 1, term_operand(5, 1), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      14: code = term_code(40, NORMAL_WIDTH, EXTRA_TARGET_X0 + 2, term_operand(8, 1), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      15: code = term_code(40, NORMAL_WIDTH, EXTRA_TARGET_Y0 + 0, term_operand(9, 1), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      16: code = term_code(40, NORMAL_WIDTH, EXTRA_TARGET_Y0 + 1, term_operand(10, 1), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      17: code = term_code(40, NORMAL_WIDTH, EXTRA_TARGET_Y0 + 2, term_operand(11, 1), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      // level 7: N' = r N
      18: code = term_code(45, SCALED_WIDTH, EXTRA_NONE, term_operand(0, 0), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      19: code = term_code(45, SCALED_WIDTH, EXTRA_NONE, term_operand(1, 0), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      20: code = term_code(45, SCALED_WIDTH, EXTRA_NONE, term_operand(3, 0), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      21: code = term_code(45, SCALED_WIDTH, EXTRA_NONE, term_operand(4, 0), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      22: code = term_code(45, SCALED_WIDTH, EXTRA_NONE, term_operand(6, 0), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      23: code = term_code(45, SCALED_WIDTH, EXTRA_NONE, term_operand(7, 0), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      // level 8, row u: J_t[0][*], J_r[0][*]
      24: code = term_code(53, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(12, 1), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      25: code = term_code(53, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(13, 1), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      26: code = term_code(54, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(13, 1), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      27: code = term_code(50, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(5, 0), term_operand(8, 1), NO_OPERAND, NO_OPERAND);
      28: code = term_code(51, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(5, 0), term_operand(8, 1), NO_OPERAND, NO_OPERAND);
      29: code = term_code(51, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(12, 0), term_operand(13, 1), NO_OPERAND, NO_OPERAND);
      // level 8, row v: J_t[1][*], J_r[1][*]
      30: code = term_code(55, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(11, 1), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      31: code = term_code(55, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(12, 1), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      32: code = term_code(55, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(13, 1), NO_OPERAND, NO_OPERAND, NO_OPERAND);
      33: code = term_code(51, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(10, 0), term_operand(2, 1), NO_OPERAND, NO_OPERAND);
      34: code = term_code(51, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(11, 0), term_operand(9, 1), NO_OPERAND, NO_OPERAND);
      35: code = term_code(53, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(10, 0), term_operand(11, 1), NO_OPERAND, NO_OPERAND);
      // level 8, point block J_p[k][*]
      36: code = term_code(50, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(0, 0), term_operand(3, 0), term_operand(6, 0), NO_OPERAND);
      37: code = term_code(50, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(1, 0), term_operand(4, 0), term_operand(7, 0), NO_OPERAND);
      38: code = term_code(52, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(0, 0), term_operand(3, 0), term_operand(6, 0), NO_OPERAND);
      39: code = term_code(50, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(9, 0), term_operand(10, 0), term_operand(11, 0), NO_OPERAND);
      40: code = term_code(50, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(12, 0), term_operand(13, 0), term_operand(2, 0), NO_OPERAND);
      41: code = term_code(52, JACOBIAN_WIDTH, EXTRA_NONE, term_operand(1, 0), term_operand(4, 0), term_operand(7, 0), NO_OPERAND);
      default: ;
    endcase
    return code;
  endfunction

  function automatic int term_tau(input int index);
    return int'(term(index) >> 38);
  endfunction

  function automatic int term_width(input int index);
    return int'(term(index) >> 32) % 64;
  endfunction

  function automatic int term_extra(input int index);
    return int'(term(index) >> 24) % 256;
  endfunction

  function automatic logic [5:0] term_field(input int index, input int position);
    return 6'(term(index) >> (6 * (3 - position)));
  endfunction

  // SEED TABLE
  // T[k] = floor(2^15 / (0.5 + (2k + 1) / 256) + 0.5), in integers.
  function automatic logic [SEED_WIDTH-1:0] seed(input int k);
    return SEED_WIDTH'((2 ** 24 + 129 + 2 * k) / (2 * (129 + 2 * k)));
  endfunction

endpackage
