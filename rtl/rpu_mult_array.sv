// Shared multiplier array, each multiplier rounding by its slots in the schedule table.
module rpu_mult_array
  import rpu_pkg::*;
(
  input  logic                                   clk,
  input  logic [S-1:0]                           phase,
  input  logic [MULT_COUNT-1:0][A_WIDTH-1:0]     operand_a,
  input  logic [MULT_COUNT-1:0][B_WIDTH-1:0]     operand_b,
  output logic [MULT_COUNT-1:0][RESULT_WIDTH-1:0] product,
  output logic [RECORD_STAGES-1:0]               saturation_event
);

  // ROUNDING TABLES PER MULTIPLIER
  function automatic logic [S*SHIFT_WIDTH-1:0] mult_shifts(input int mult);
    logic [S*SHIFT_WIDTH-1:0] shifts;
    for (int p = 0; p < S; p++) begin
      shifts[p*SHIFT_WIDTH +: SHIFT_WIDTH] = SHIFT_WIDTH'(kind_shift(slot_kind(p, mult)));
    end
    return shifts;
  endfunction

  function automatic logic [S*WIDTH_CODE_WIDTH-1:0] mult_widths(input int mult);
    logic [S*WIDTH_CODE_WIDTH-1:0] widths;
    for (int p = 0; p < S; p++) begin
      widths[p*WIDTH_CODE_WIDTH +: WIDTH_CODE_WIDTH] = WIDTH_CODE_WIDTH'(kind_width(slot_kind(p, mult)));
    end
    return widths;
  endfunction

  function automatic logic [S-1:0] mult_used(input int mult);
    logic [S-1:0] used;
    for (int p = 0; p < S; p++) begin
      used[p] = slot_kind(p, mult) != KIND_IDLE;
    end
    return used;
  endfunction

  // MULTIPLIERS
  logic [MULT_COUNT-1:0] product_saturated;

  for (genvar mult = 0; mult < MULT_COUNT; mult++) begin : multiplier
    rpu_mult #(
      .SHIFTS(mult_shifts(mult)),
      .WIDTHS(mult_widths(mult)),
      .USED(mult_used(mult))
    ) u_mult (
      .clk(clk),
      .phase(phase),
      .operand_a(operand_a[mult]),
      .operand_b(operand_b[mult]),
      .product(product[mult]),
      .saturated(product_saturated[mult])
    );
  end

  // SATURATION EVENTS BY RECORD STAGE
  // A product register holds in phase p the product issued in phase p - M.
  logic [S*MULT_COUNT-1:0][RECORD_STAGES-1:0] slot_event;

  for (genvar p = 0; p < S; p++) begin : product_phase
    for (genvar mult = 0; mult < MULT_COUNT; mult++) begin : slot_map
      localparam int ISSUE_PHASE = (p + S - M) % S;
      localparam int STAGE = slot_stage(ISSUE_PHASE, mult);

      if (slot_kind(ISSUE_PHASE, mult) == KIND_IDLE) begin : idle
        assign slot_event[p*MULT_COUNT+mult] = '0;
      end else begin : used
        assign slot_event[p*MULT_COUNT+mult] = RECORD_STAGES'(phase[p] & product_saturated[mult]) << STAGE;
      end
    end
  end

  always_comb begin
    saturation_event = '0;
    for (int n = 0; n < S * MULT_COUNT; n++) begin
      saturation_event = saturation_event | slot_event[n];
    end
  end

endmodule
