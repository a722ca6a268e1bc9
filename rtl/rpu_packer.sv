// Block exponent, mantissas and the three output beats of each record.
module rpu_packer
  import rpu_pkg::*;
(
  input  logic                                        clk,           // free-running
  input  logic                                        record_clk,    // record path clock, stopped by freeze
  input  logic                                        rst_n,
  input  logic                                        port_enable,
  input  logic [S-1:0]                                phase,
  input  logic [JACOBIAN_COUNT-1:0][JACOBIAN_WIDTH-1:0] jacobian,

  // record at its output beats
  input  logic                                        beat_valid,
  input  logic                                        record_batch_last,
  input  logic                                        record_buffer,
  input  logic [INDEX_WIDTH-1:0]                      record_index,
  input  logic [LANDMARK_ID_WIDTH-1:0]                record_landmark,
  input  logic [POSE_ID_WIDTH-1:0]                    record_target,
  input  logic [POSE_ID_WIDTH-1:0]                    record_anchor,
  input  logic                                        record_conflict,
  input  logic                                        record_saturated,
  input  logic                                        record_depth,
  input  logic [LZ_WIDTH-1:0]                         record_lz,
  input  logic [PROJECTION_WIDTH-1:0]                 record_residual_x,
  input  logic [PROJECTION_WIDTH-1:0]                 record_residual_y,

  output logic [127:0]                                m_axis_tdata,
  output logic                                        m_axis_tvalid,
  output logic                                        m_axis_tlast,
  input  logic                                        m_axis_tready,
  output logic                                        freeze,

  // one-cycle pulses after the last beat of a record has left
  output logic                                        done_record,
  output logic                                        done_conflict,
  output logic                                        done_saturated,
  output logic                                        done_depth,
  output logic                                        batch_finished,
  output logic                                        batch_finished_buf
);

  localparam int SHIFT_LIMIT = 16;

  // BLOCK SHIFT
  // sh is the smallest shift for which every entry lies in [-2^(15+sh), 2^(15+sh)),
  // that is, bits 30 down to 15 + sh all equal the sign.
  logic [JACOBIAN_COUNT-1:0][SHIFT_LIMIT-1:0] outside;
  logic [SHIFT_LIMIT-1:0]                     too_wide;
  logic [EXPONENT_WIDTH-1:0]                  block_shift;
  logic [EXPONENT_WIDTH-1:0]                  block_shift_q;

  for (genvar n = 0; n < JACOBIAN_COUNT; n++) begin : entry_width
    logic [SHIFT_LIMIT-1:0] differs;

    assign differs = jacobian[n][JACOBIAN_WIDTH-2:15] ^ {SHIFT_LIMIT{jacobian[n][JACOBIAN_WIDTH-1]}};
    assign outside[n][SHIFT_LIMIT-1] = differs[SHIFT_LIMIT-1];

    for (genvar k = SHIFT_LIMIT - 2; k >= 0; k--) begin : suffix
      assign outside[n][k] = outside[n][k+1] | differs[k];
    end
  end

  always_comb begin
    too_wide = '0;
    for (int n = 0; n < JACOBIAN_COUNT; n++) begin
      too_wide = too_wide | outside[n];
    end
    block_shift = EXPONENT_WIDTH'(SHIFT_LIMIT);
    for (int k = SHIFT_LIMIT - 1; k >= 0; k--) begin
      if (!too_wide[k]) begin
        block_shift = EXPONENT_WIDTH'(k);
      end
    end
  end

  always_ff @(posedge record_clk) begin
    if (phase[TAU_BLOCK_SHIFT % S]) begin
      block_shift_q <= block_shift;
    end
  end

  // ENTRIES BY BEAT
  // The mantissas of each beat are formed in the cycle before the beat, by eight
  // rounding units in turn. Entries whose term registers are rewritten before their
  // beat's turn are captured together with the shift.
  localparam int UNITS = 8;

  function automatic int beat_of(input int n);
    return n < 6 ? 0 : (n < 14 ? 1 : 2);
  endfunction

  function automatic int first_of(input int beat);
    return beat == 0 ? 0 : (beat == 1 ? 6 : 14);
  endfunction

  logic [JACOBIAN_COUNT-1:0][JACOBIAN_WIDTH-1:0] held_entry;

  for (genvar n = 0; n < JACOBIAN_COUNT; n++) begin : entry_hold
    if (term_tau(TERM_JACOBIAN0 + n) + S < TAU_MANTISSA + beat_of(n)) begin : captured
      logic [JACOBIAN_WIDTH-1:0] entry_q;

      always_ff @(posedge record_clk) begin
        if (phase[TAU_BLOCK_SHIFT % S]) begin
          entry_q <= jacobian[n];
        end
      end

      assign held_entry[n] = entry_q;
    end else begin : live
      assign held_entry[n] = jacobian[n];
    end
  end

  // MANTISSAS
  // sat16(rnd(J, sh)): the bit below the kept ones rounds up, unless the entry is
  // negative and every lower bit is zero. Only a positive entry can round past 32767,
  // and that clamp leaves the saturation flag alone.
  logic [UNITS-1:0][MANTISSA_WIDTH-1:0] mantissa;
  logic [UNITS-1:0][MANTISSA_WIDTH-1:0] mantissa_q;
  logic [2:0]                           turn_q;

  // Each beat's turn is registered from the phase one cycle ahead, which keeps the
  // phase counter's fanout off the rounding path. The counter runs through every
  // turn of a record in flight.
  always_ff @(posedge record_clk) begin
    for (int beat = 0; beat < 3; beat++) begin
      turn_q[beat] <= phase[(TAU_MANTISSA + beat + S - 1) % S];
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : rounding
    logic signed [JACOBIAN_WIDTH-1:0] value;
    logic [MANTISSA_WIDTH-1:0]        shifted;
    logic [SHIFT_LIMIT-1:0]           any_below;       // any_below[b]: a one in bits b-1 to 0
    logic                             half;
    logic                             round_up;
    logic                             clamp;
    logic                             increment;

    logic [2:0][JACOBIAN_WIDTH-1:0]   candidate;

    for (genvar beat = 0; beat < 3; beat++) begin : turn
      localparam int ENTRY = first_of(beat) + unit;

      if (ENTRY < JACOBIAN_COUNT && beat_of(ENTRY) == beat) begin : used
        assign candidate[beat] = turn_q[beat] ? held_entry[ENTRY] : '0;
      end else begin : idle
        assign candidate[beat] = '0;
      end
    end

    assign value = candidate[0] | candidate[1] | candidate[2];

    assign shifted = MANTISSA_WIDTH'(value >>> block_shift_q);
    assign any_below[0] = 1'b0;

    for (genvar b = 1; b < SHIFT_LIMIT; b++) begin : low_bits
      assign any_below[b] = any_below[b-1] | value[b-1];
    end

    assign half = (block_shift_q != 0) && value[block_shift_q - EXPONENT_WIDTH'(1)];
    assign round_up = half && (any_below[4'(block_shift_q - EXPONENT_WIDTH'(1))] || !value[JACOBIAN_WIDTH-1]);
    assign clamp = shifted == {1'b0, {(MANTISSA_WIDTH-1){1'b1}}};
    assign increment = round_up & ~clamp;
    assign mantissa[unit] = shifted + MANTISSA_WIDTH'(increment);
  end

  always_ff @(posedge record_clk) begin
    mantissa_q <= mantissa;
  end

  // BEATS
  logic [EXPONENT_WIDTH-1:0] exponent;
  logic [2:0][127:0]         beat;
  logic [127:0]              beat_data;
  logic                      beat_last;

  assign exponent = block_shift_q + EXPONENT_WIDTH'(record_lz);

  assign beat[0] = {mantissa_q[5], mantissa_q[4], mantissa_q[3], mantissa_q[2], mantissa_q[1], mantissa_q[0], record_residual_y, record_residual_x};
  assign beat[1] = {mantissa_q[7], mantissa_q[6], mantissa_q[5], mantissa_q[4], mantissa_q[3], mantissa_q[2], mantissa_q[1], mantissa_q[0]};
  assign beat[2] = {25'd0, record_anchor, record_target, record_landmark, record_index, record_buffer, record_depth, record_saturated, exponent, mantissa_q[3], mantissa_q[2], mantissa_q[1], mantissa_q[0]};

  localparam int BEAT0_PHASE = TAU_BEAT0 % S;

  always_comb begin
    beat_data = '0;
    for (int index = 0; index < 3; index++) begin
      if (phase[(BEAT0_PHASE + index) % S]) begin
        beat_data = beat_data | beat[index];
      end
    end
  end

  assign beat_last = phase[(BEAT0_PHASE + 2) % S];

  // OUTPUT BUFFER
  // Two entries: the output register and a skid register. The record path stops one
  // cycle after a beat waits, so at most one more beat arrives behind it.
  logic         freeze_q;
  logic         push;
  logic         pop;
  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic         out_last_q;
  logic         out_batch_last_q;
  logic         out_conflict_q;
  logic         skid_valid_q;
  logic [127:0] skid_data_q;
  logic         skid_last_q;
  logic         skid_batch_last_q;
  logic         skid_conflict_q;

  assign push = beat_valid & ~freeze_q;
  assign m_axis_tvalid = out_valid_q & port_enable;
  assign m_axis_tdata = out_data_q;
  assign m_axis_tlast = out_last_q;
  assign pop = m_axis_tvalid & m_axis_tready;
  assign freeze = freeze_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freeze_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      freeze_q <= m_axis_tvalid & ~m_axis_tready;
      if (pop || !out_valid_q) begin
        out_valid_q <= skid_valid_q | push;
        out_last_q <= skid_valid_q ? skid_last_q : beat_last;
        skid_valid_q <= skid_valid_q & push;
      end else if (push) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !out_valid_q) begin
      if (skid_valid_q) begin
        out_data_q <= skid_data_q;
        out_batch_last_q <= skid_batch_last_q;
        out_conflict_q <= skid_conflict_q;
      end else begin
        out_data_q <= beat_data;
        out_batch_last_q <= record_batch_last;
        out_conflict_q <= record_conflict;
      end
    end
    if (push && (skid_valid_q || (out_valid_q && !pop))) begin
      skid_data_q <= beat_data;
      skid_last_q <= beat_last;
      skid_batch_last_q <= record_batch_last;
      skid_conflict_q <= record_conflict;
    end
  end

  // RECORD EVENTS
  localparam int SATURATION_BIT = 69;
  localparam int DEPTH_BIT = 70;
  localparam int BUFFER_BIT = 71;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_record <= 1'b0;
      done_conflict <= 1'b0;
      done_saturated <= 1'b0;
      done_depth <= 1'b0;
      batch_finished <= 1'b0;
      batch_finished_buf <= 1'b0;
    end else begin
      done_record <= pop & out_last_q;
      done_conflict <= pop & out_last_q & out_conflict_q;
      done_saturated <= pop & out_last_q & out_data_q[SATURATION_BIT];
      done_depth <= pop & out_last_q & out_data_q[DEPTH_BIT];
      batch_finished <= pop & out_last_q & out_batch_last_q;
      batch_finished_buf <= out_data_q[BUFFER_BIT];
    end
  end

endmodule
