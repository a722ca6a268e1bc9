// Record issue, store reads and the record pipeline of identifiers and flags.
module rpu_sequencer
  import rpu_pkg::*;
(
  input  logic                                clk,           // record path clock, stopped by freeze
  input  logic                                rst_n,
  input  logic                                freeze,

  // batches
  input  logic                                run_valid,
  input  logic                                run_buf,
  input  logic [LENGTH_WIDTH-1:0]             run_len,
  output logic                                run_accept,

  // store reads
  output logic                                obs_rd_en,
  output logic                                obs_rd_buf,
  output logic [INDEX_WIDTH-1:0]              obs_rd_row,
  input  logic [OBSERVATION_WORD_WIDTH-1:0]   obs_word,
  output logic                                landmark_rd_en,
  output logic [LANDMARK_ID_WIDTH-1:0]        landmark_rd_id,
  input  logic [LANDMARK_WORD_WIDTH-1:0]      landmark_word,
  output logic                                pose_rd_en,
  output logic [POSE_ID_WIDTH-1:0]            pose_rd_id,

  output logic [S-1:0]                        phase,

  // values joining the record pipeline
  input  logic [LZ_WIDTH-1:0]                 lz,
  input  logic                                depth,
  input  logic [PROJECTION_WIDTH-1:0]         projection_u,
  input  logic [PROJECTION_WIDTH-1:0]         projection_v,
  input  logic [RECORD_STAGES-1:0]            saturation_event,

  // record at its output beats, for the packer
  output logic                                beat_valid,
  output logic                                record_batch_last,
  output logic                                record_buffer,
  output logic [INDEX_WIDTH-1:0]              record_index,
  output logic [LANDMARK_ID_WIDTH-1:0]        record_landmark,
  output logic [POSE_ID_WIDTH-1:0]            record_target,
  output logic [POSE_ID_WIDTH-1:0]            record_anchor,
  output logic                                record_conflict,
  output logic                                record_saturated,
  output logic                                record_depth,
  output logic [LZ_WIDTH-1:0]                 record_lz,
  output logic [PROJECTION_WIDTH-1:0]         record_residual_x,
  output logic [PROJECTION_WIDTH-1:0]         record_residual_y
);

  localparam int LAST = RECORD_STAGES - 1;
  localparam int OBSERVATION_STAGE = capture_stage(2);
  localparam int ANCHOR_STAGE = OBSERVATION_STAGE;   // landmark word from tau 5 to 10
  localparam int LZ_STAGE = capture_stage(TAU_NORMALIZE + 1);
  localparam int RESIDUAL_STAGE = capture_stage(TAU_RESIDUAL);
  localparam int BEAT0_STAGE = TAU_BEAT0 / S;     // residual leaves with beat 0

  // PHASE COUNTER
  // Runs while a record is in flight, up to the cycle of its last beat, and rests at 0
  // otherwise. Every stage of the record pipeline advances at the end of the last
  // phase. A batch that became runnable while records were in flight keeps the
  // counter running until its slot, even if the pipeline empties first.
  logic [S-1:0]       phase_q;
  logic [LAST:0]      valid_q;
  logic               waiting_q;
  logic               busy;
  logic               counting;
  logic               advance;

  assign busy = |valid_q;
  assign counting = busy | waiting_q;
  assign advance = phase_q[S-1];
  assign phase = phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= S'(1);
    end else if (counting) begin
      phase_q <= {phase_q[S-2:0], phase_q[S-1]};
    end else begin
      phase_q <= S'(1);
    end
  end

  // BATCH AND RECORD ISSUE
  // A record issues at the end of the last phase, or at once from rest, so its
  // observation read falls in phase 0.
  logic                   active_q;          // the current batch has records left
  logic                   current_buf_q;
  logic [INDEX_WIDTH-1:0] next_index_q;
  logic [INDEX_WIDTH-1:0] last_index_q;
  logic                   slot_open;
  logic                   issue;
  logic                   take_batch;
  logic                   issue_buf;
  logic [INDEX_WIDTH-1:0] issue_index;
  logic                   issue_last;

  assign slot_open = advance | ~counting;
  assign take_batch = slot_open & ~active_q & run_valid;
  assign issue = slot_open & (active_q | run_valid);
  assign run_accept = take_batch & ~freeze;

  always_comb begin
    if (active_q) begin
      issue_buf = current_buf_q;
      issue_index = next_index_q;
      issue_last = next_index_q == last_index_q;
    end else begin
      issue_buf = run_buf;
      issue_index = '0;
      issue_last = run_len <= LENGTH_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      if (issue) begin
        active_q <= ~issue_last;
      end
      waiting_q <= (waiting_q | (busy & run_valid & ~active_q)) & ~slot_open;
    end
  end

  always_ff @(posedge clk) begin
    if (take_batch) begin
      current_buf_q <= run_buf;
      last_index_q <= INDEX_WIDTH'(run_len - LENGTH_WIDTH'(1));
    end
    if (issue) begin
      next_index_q <= issue_index + INDEX_WIDTH'(1);
    end
  end

  // RECORD PIPELINE
  logic [LAST:0]                           batch_last_q;
  logic [LAST:0]                           buffer_q;
  logic [LAST:0][INDEX_WIDTH-1:0]          index_q;
  logic [LAST:OBSERVATION_STAGE][LANDMARK_ID_WIDTH-1:0] landmark_q;
  logic [LAST:OBSERVATION_STAGE][POSE_ID_WIDTH-1:0]     target_q;
  logic [RESIDUAL_STAGE-1:OBSERVATION_STAGE][BEARING_WIDTH-1:0] x_measured_q;
  logic [RESIDUAL_STAGE-1:OBSERVATION_STAGE][BEARING_WIDTH-1:0] y_measured_q;
  logic [LAST:ANCHOR_STAGE][POSE_ID_WIDTH-1:0]          anchor_q;
  logic [LAST:ANCHOR_STAGE]                              conflict_q;
  logic [LAST:LZ_STAGE][LZ_WIDTH-1:0]                    lz_q;
  logic [LAST:LZ_STAGE]                                  depth_q;
  logic [BEAT0_STAGE:RESIDUAL_STAGE][PROJECTION_WIDTH-1:0] residual_x_q;
  logic [BEAT0_STAGE:RESIDUAL_STAGE][PROJECTION_WIDTH-1:0] residual_y_q;
  logic [LAST:0]                                         saturated_q;

  logic [POSE_ID_WIDTH-1:0] landmark_anchor;
  logic                     conflict;

  logic [POSE_ID_WIDTH-1:0] word_target;

  // Both words are still valid when stage 1 is loaded.
  assign landmark_anchor = landmark_word[LANDMARK_ANCHOR_LOW +: POSE_ID_WIDTH];
  assign word_target = obs_word[OBSERVATION_TARGET_LOW +: POSE_ID_WIDTH];
  assign conflict = (landmark_anchor[0] == word_target[0]) && (landmark_anchor != word_target);

  // Residual, saturated to Q2.13.
  logic [PROJECTION_WIDTH:0] residual_x;
  logic [PROJECTION_WIDTH:0] residual_y;
  logic                      residual_saturated;

  assign residual_x = {x_measured_q[RESIDUAL_STAGE-1][BEARING_WIDTH-1], x_measured_q[RESIDUAL_STAGE-1]} - {projection_u[PROJECTION_WIDTH-1], projection_u};
  assign residual_y = {y_measured_q[RESIDUAL_STAGE-1][BEARING_WIDTH-1], y_measured_q[RESIDUAL_STAGE-1]} - {projection_v[PROJECTION_WIDTH-1], projection_v};
  assign residual_saturated = (residual_x[PROJECTION_WIDTH] ^ residual_x[PROJECTION_WIDTH-1]) | (residual_y[PROJECTION_WIDTH] ^ residual_y[PROJECTION_WIDTH-1]);

  function automatic logic [PROJECTION_WIDTH-1:0] saturate16(input logic [PROJECTION_WIDTH:0] value);
    if (value[PROJECTION_WIDTH] ^ value[PROJECTION_WIDTH-1]) begin
      return {value[PROJECTION_WIDTH], {(PROJECTION_WIDTH-1){~value[PROJECTION_WIDTH]}}};
    end
    return value[PROJECTION_WIDTH-1:0];
  endfunction

  // The last stage is left after the cycle of beat 2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      if (advance) begin
        valid_q[LAST:1] <= valid_q[LAST-1:0];
      end else if (phase_q[TAU_LAST % S]) begin
        valid_q[LAST] <= 1'b0;
      end
      if (issue) begin
        valid_q[0] <= 1'b1;
      end else if (advance) begin
        valid_q[0] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      batch_last_q[0] <= issue_last;
      buffer_q[0] <= issue_buf;
      index_q[0] <= issue_index;
    end
    if (advance) begin
      batch_last_q[LAST:1] <= batch_last_q[LAST-1:0];
      buffer_q[LAST:1] <= buffer_q[LAST-1:0];
      index_q[LAST:1] <= index_q[LAST-1:0];

      landmark_q[OBSERVATION_STAGE] <= obs_word[OBSERVATION_LANDMARK_LOW +: LANDMARK_ID_WIDTH];
      target_q[OBSERVATION_STAGE] <= word_target;
      x_measured_q[OBSERVATION_STAGE] <= obs_word[OBSERVATION_X_LOW +: BEARING_WIDTH];
      y_measured_q[OBSERVATION_STAGE] <= obs_word[OBSERVATION_Y_LOW +: BEARING_WIDTH];
      landmark_q[LAST:OBSERVATION_STAGE+1] <= landmark_q[LAST-1:OBSERVATION_STAGE];
      target_q[LAST:OBSERVATION_STAGE+1] <= target_q[LAST-1:OBSERVATION_STAGE];
      x_measured_q[RESIDUAL_STAGE-1:OBSERVATION_STAGE+1] <= x_measured_q[RESIDUAL_STAGE-2:OBSERVATION_STAGE];
      y_measured_q[RESIDUAL_STAGE-1:OBSERVATION_STAGE+1] <= y_measured_q[RESIDUAL_STAGE-2:OBSERVATION_STAGE];

      anchor_q[ANCHOR_STAGE] <= landmark_anchor;
      conflict_q[ANCHOR_STAGE] <= conflict;
      anchor_q[LAST:ANCHOR_STAGE+1] <= anchor_q[LAST-1:ANCHOR_STAGE];
      conflict_q[LAST:ANCHOR_STAGE+1] <= conflict_q[LAST-1:ANCHOR_STAGE];

      lz_q[LZ_STAGE] <= lz;
      depth_q[LZ_STAGE] <= depth;
      lz_q[LAST:LZ_STAGE+1] <= lz_q[LAST-1:LZ_STAGE];
      depth_q[LAST:LZ_STAGE+1] <= depth_q[LAST-1:LZ_STAGE];

      residual_x_q[RESIDUAL_STAGE] <= saturate16(residual_x);
      residual_y_q[RESIDUAL_STAGE] <= saturate16(residual_y);
      residual_x_q[BEAT0_STAGE:RESIDUAL_STAGE+1] <= residual_x_q[BEAT0_STAGE-1:RESIDUAL_STAGE];
      residual_y_q[BEAT0_STAGE:RESIDUAL_STAGE+1] <= residual_y_q[BEAT0_STAGE-1:RESIDUAL_STAGE];
    end
  end

  // SATURATION FLAGS
  // Each unit reports a saturation in the stage that holds the record it belongs to.
  logic [LAST:0] event_now;

  assign event_now = saturation_event | (RECORD_STAGES'(advance & residual_saturated) << (RESIDUAL_STAGE - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated_q <= '0;
    end else begin
      for (int k = 1; k <= LAST; k++) begin
        if (advance) begin
          saturated_q[k] <= saturated_q[k-1] | event_now[k-1];
        end else begin
          saturated_q[k] <= saturated_q[k] | event_now[k];
        end
      end
      if (issue) begin
        saturated_q[0] <= 1'b0;
      end else begin
        saturated_q[0] <= saturated_q[0] | event_now[0];
      end
    end
  end

  // STORE READS
  // Requests are registered and hold through a freeze, while the stores issue no read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_rd_en <= 1'b0;
      landmark_rd_en <= 1'b0;
      pose_rd_en <= 1'b0;
    end else begin
      obs_rd_en <= issue;
      landmark_rd_en <= phase_q[(TAU_LANDMARK_READ - 1) % S] & valid_q[(TAU_LANDMARK_READ - 1) / S];
      pose_rd_en <= (phase_q[(TAU_TARGET1_READ - 1) % S] & valid_q[(TAU_TARGET1_READ - 1) / S])
                  | (phase_q[(TAU_ANCHOR1_READ - 1) % S] & valid_q[(TAU_ANCHOR1_READ - 1) / S])
                  | (phase_q[(TAU_TARGET2_READ - 1) % S] & valid_q[(TAU_TARGET2_READ - 1) / S])
                  | (phase_q[(TAU_TARGET3_READ - 1) % S] & valid_q[(TAU_TARGET3_READ - 1) / S])
                  | (phase_q[(TAU_ANCHOR2_READ - 1) % S] & valid_q[(TAU_ANCHOR2_READ - 1) / S]);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      obs_rd_buf <= issue_buf;
      obs_rd_row <= issue_index;
    end
    landmark_rd_id <= obs_word[OBSERVATION_LANDMARK_LOW +: LANDMARK_ID_WIDTH];
    if (phase_q[(TAU_TARGET1_READ - 1) % S]) begin
      pose_rd_id <= word_target;
    end
    if (phase_q[(TAU_ANCHOR1_READ - 1) % S]) begin
      pose_rd_id <= landmark_anchor;
    end
    if (phase_q[(TAU_TARGET2_READ - 1) % S]) begin
      pose_rd_id <= target_q[(TAU_TARGET2_READ - 1) / S];
    end
    if (phase_q[(TAU_TARGET3_READ - 1) % S]) begin
      pose_rd_id <= target_q[(TAU_TARGET3_READ - 1) / S];
    end
    if (phase_q[(TAU_ANCHOR2_READ - 1) % S]) begin
      pose_rd_id <= anchor_q[(TAU_ANCHOR2_READ - 1) / S];
    end
  end

  // OUTPUT BEATS
  always_comb begin
    beat_valid = 1'b0;
    for (int beat = 0; beat < 3; beat++) begin
      beat_valid = beat_valid | (phase_q[(TAU_BEAT0 + beat) % S] & valid_q[(TAU_BEAT0 + beat) / S]);
    end
  end

  assign record_batch_last = batch_last_q[LAST];
  assign record_buffer = buffer_q[LAST];
  assign record_index = index_q[LAST];
  assign record_landmark = landmark_q[LAST];
  assign record_target = target_q[LAST];
  assign record_anchor = anchor_q[LAST];
  assign record_conflict = conflict_q[LAST];
  assign record_saturated = saturated_q[LAST];
  assign record_depth = depth_q[LAST];
  assign record_lz = lz_q[LAST];
  assign record_residual_x = residual_x_q[BEAT0_STAGE];
  assign record_residual_y = residual_y_q[BEAT0_STAGE];

endmodule
