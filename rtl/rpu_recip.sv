// Normalization of Z, seed table and Newton-step registers of the reciprocal.
module rpu_recip
  import rpu_pkg::*;
(
  input  logic                          clk,
  input  logic [S-1:0]                  phase,
  input  logic [2:0][POINT_WIDTH-1:0]   camera,          // X, Y, Z
  input  logic [NEWTON_WIDTH-1:0]       newton_e,        // product register of m x r0

  output logic [NEWTON_WIDTH-1:0]       mantissa,        // m
  output logic [LZ_WIDTH-1:0]           lz,
  output logic                          depth,
  output logic [POINT_WIDTH-1:0]        x_scaled,
  output logic [POINT_WIDTH-1:0]        y_scaled,
  output logic [SEED_WIDTH-1:0]         seed_value,      // r0
  output logic [NEWTON_WIDTH-1:0]       newton_w,        // w = 2 - e
  output logic [RECORD_STAGES-1:0]      saturation_event
);

  // NORMALIZATION
  // Z below 2^-8, negative Z included, is taken as 2^-8 and flagged.
  logic signed [POINT_WIDTH-1:0] z;
  logic                          z_small;
  logic [LZ_WIDTH-1:0]           z_lz;
  logic [NEWTON_WIDTH-1:0]       z_mantissa;

  assign z = camera[2];
  assign z_small = z[POINT_WIDTH-1] | (z[22:8] == '0);

  always_comb begin
    z_lz = LZ_WIDTH'(14);
    for (int bit_index = 8; bit_index <= 22; bit_index++) begin
      if (z[bit_index]) begin
        z_lz = LZ_WIDTH'(22 - bit_index);
      end
    end
    if (z_small) begin
      z_lz = LZ_WIDTH'(14);
      z_mantissa = NEWTON_WIDTH'(Z_CLAMP) << 14;
    end else begin
      z_mantissa = z << z_lz;
    end
  end

  // X' = X 2^(lz-2): a saturated left shift, or rnd(X, 2 - lz) for lz below 2.
  function automatic logic [POINT_WIDTH:0] scale(input logic signed [POINT_WIDTH-1:0] value, input logic [LZ_WIDTH-1:0] shift);
    logic signed [POINT_WIDTH+12:0] extended;
    logic signed [POINT_WIDTH+12:0] negative;
    logic signed [POINT_WIDTH+12:0] wide;
    logic                           overflow;
    extended = (POINT_WIDTH+13)'(value);
    negative = $signed((POINT_WIDTH+13)'(value[POINT_WIDTH-1]));
    if (shift >= 2) begin
      wide = extended <<< (shift - 2);
    end else if (shift == 1) begin
      wide = (extended + 1 - negative) >>> 1;
    end else begin
      wide = (extended + 2 - negative) >>> 2;
    end
    overflow = wide[POINT_WIDTH+12:POINT_WIDTH-1] != {14{wide[POINT_WIDTH+12]}};
    if (overflow) begin
      return {1'b1, wide[POINT_WIDTH+12], {(POINT_WIDTH-1){~wide[POINT_WIDTH+12]}}};
    end
    return {1'b0, wide[POINT_WIDTH-1:0]};
  endfunction

  logic [POINT_WIDTH:0] x_result;
  logic [POINT_WIDTH:0] y_result;

  assign x_result = scale(camera[0], z_lz);
  assign y_result = scale(camera[1], z_lz);

  logic                   scaled_saturated_q;

  always_ff @(posedge clk) begin
    if (phase[TAU_NORMALIZE % S]) begin
      mantissa <= z_mantissa;
      lz <= z_lz;
      depth <= z_small;
      x_scaled <= x_result[POINT_WIDTH-1:0];
      y_scaled <= y_result[POINT_WIDTH-1:0];
      scaled_saturated_q <= x_result[POINT_WIDTH] | y_result[POINT_WIDTH];
    end
  end

  assign saturation_event = RECORD_STAGES'(phase[(TAU_NORMALIZE + 1) % S] & scaled_saturated_q) << ((TAU_NORMALIZE + 1) / S);

  // SEED TABLE
  logic [63:0][SEED_WIDTH-1:0] seed_table;

  for (genvar k = 0; k < 64; k++) begin : seed_entry
    assign seed_table[k] = seed(k);
  end

  always_ff @(posedge clk) begin
    if (phase[TAU_SEED % S]) begin
      seed_value <= seed_table[mantissa[21:16]];
    end
  end

  // NEWTON STEP
  always_ff @(posedge clk) begin
    if (phase[TAU_NEWTON_W % S]) begin
      newton_w <= NEWTON_WIDTH'(2 ** 23) - newton_e;
    end
  end

endmodule
