// Giraffa-RPU top level: reprojection residuals and Jacobians of observation batches.
module giraffa_rpu
  import rpu_pkg::*;
#(
  parameter int SCAN_CHAINS = 12    // chain 0 on hclk, chains 1 to 11 on clk
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic [127:0]           s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  output logic [127:0]           m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // The flow stitches the scan chains into the netlist.
  assign scan_out = '0;

  // COMPUTE RESET
  localparam int GROUP_DECODER = 0;
  localparam int GROUP_STORES = 1;
  localparam int GROUP_REGISTERS = 2;
  localparam int GROUP_SEQUENCER = 3;
  localparam int GROUP_OPERANDS = 4;
  localparam int GROUP_ARRAY = 5;
  localparam int GROUP_REDUCTION = 6;
  localparam int GROUP_PACKER = 7;
  localparam int GROUP_COUNT = 8;

  logic [GROUP_COUNT-1:0] rst_n_group;
  logic                   port_enable;

  rpu_reset_tree #(
    .GROUPS(GROUP_COUNT),
    .STAGES(3)
  ) u_reset_tree (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_group(rst_n_group),
    .port_enable(port_enable)
  );

  // RECORD PATH CLOCKS
  // The record path stops while an output beat waits. A group in reset keeps its
  // clock so that the reset reaches it.
  logic freeze;
  logic sequencer_clk;
  logic operand_clk;
  logic array_clk;
  logic reduction_clk;
  logic packer_clk;

  rpu_clock_gate u_gate_sequencer (
    .clk(clk),
    .enable(~freeze | ~rst_n_group[GROUP_SEQUENCER]),
    .test_enable(scan_en),
    .gclk(sequencer_clk)
  );

  rpu_clock_gate u_gate_operands (
    .clk(clk),
    .enable(~freeze | ~rst_n_group[GROUP_OPERANDS]),
    .test_enable(scan_en),
    .gclk(operand_clk)
  );

  rpu_clock_gate u_gate_array (
    .clk(clk),
    .enable(~freeze | ~rst_n_group[GROUP_ARRAY]),
    .test_enable(scan_en),
    .gclk(array_clk)
  );

  rpu_clock_gate u_gate_reduction (
    .clk(clk),
    .enable(~freeze | ~rst_n_group[GROUP_REDUCTION]),
    .test_enable(scan_en),
    .gclk(reduction_clk)
  );

  rpu_clock_gate u_gate_packer (
    .clk(clk),
    .enable(~freeze | ~rst_n_group[GROUP_PACKER]),
    .test_enable(scan_en),
    .gclk(packer_clk)
  );

  // REGISTERS AND CROSSINGS
  logic [1:0] start_pulse;
  logic [1:0] buffer_loaded;
  logic [1:0] buffer_running;
  logic       batch_busy;
  logic       done_record;
  logic       done_conflict;
  logic       done_saturated;
  logic       done_depth;
  logic       batch_finished;
  logic       batch_finished_buf;

  rpu_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .clk(clk),
    .rst_n(rst_n_group[GROUP_REGISTERS]),
    .port_enable(port_enable),
    .record_done(done_record),
    .record_conflict(done_conflict),
    .record_saturated(done_saturated),
    .record_depth(done_depth),
    .batch_finished(batch_finished),
    .batch_busy(batch_busy),
    .loaded(buffer_loaded),
    .running(buffer_running),
    .start_pulse(start_pulse)
  );

  // STREAM DECODER
  logic                                pose_wr_en;
  logic [POSE_ID_WIDTH-1:0]            pose_wr_id;
  logic [POSE_WORD_WIDTH-1:0]          pose_wr_data;
  logic                                landmark_wr_en;
  logic [LANDMARK_ID_WIDTH-1:0]        landmark_wr_id;
  logic [LANDMARK_WORD_WIDTH-1:0]      landmark_wr_data;
  logic                                obs_wr_en;
  logic                                obs_wr_buf;
  logic [INDEX_WIDTH-1:0]              obs_wr_row;
  logic [OBSERVATION_WORD_WIDTH-1:0]   obs_wr_data;
  logic                                run_valid;
  logic                                run_buf;
  logic [LENGTH_WIDTH-1:0]             run_len;
  logic                                run_accept;

  rpu_stream_decoder u_decoder (
    .clk(clk),
    .rst_n(rst_n_group[GROUP_DECODER]),
    .port_enable(port_enable),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .pose_wr_en(pose_wr_en),
    .pose_wr_id(pose_wr_id),
    .pose_wr_data(pose_wr_data),
    .landmark_wr_en(landmark_wr_en),
    .landmark_wr_id(landmark_wr_id),
    .landmark_wr_data(landmark_wr_data),
    .obs_wr_en(obs_wr_en),
    .obs_wr_buf(obs_wr_buf),
    .obs_wr_row(obs_wr_row),
    .obs_wr_data(obs_wr_data),
    .start_req(start_pulse),
    .run_valid(run_valid),
    .run_buf(run_buf),
    .run_len(run_len),
    .run_accept(run_accept),
    .batch_finished(batch_finished),
    .finished_buf(batch_finished_buf),
    .loaded(buffer_loaded),
    .running(buffer_running),
    .started(),
    .armed(),
    .busy(batch_busy)
  );

  // STORES
  logic                                obs_rd_en;
  logic                                obs_rd_buf;
  logic [INDEX_WIDTH-1:0]              obs_rd_row;
  logic [OBSERVATION_WORD_WIDTH-1:0]   obs_word;
  logic                                landmark_rd_en;
  logic [LANDMARK_ID_WIDTH-1:0]        landmark_rd_id;
  logic [LANDMARK_WORD_WIDTH-1:0]      landmark_word;
  logic                                pose_rd_en;
  logic [POSE_ID_WIDTH-1:0]            pose_rd_id;
  logic [POSE_WORD_WIDTH-1:0]          pose_word;

  rpu_obs_store u_obs_store (
    .clk(clk),
    .rst_n(rst_n_group[GROUP_STORES]),
    .hold(freeze),
    .rd_en(obs_rd_en),
    .rd_buf(obs_rd_buf),
    .rd_row(obs_rd_row),
    .rd_data(obs_word),
    .wr_en(obs_wr_en),
    .wr_buf(obs_wr_buf),
    .wr_row(obs_wr_row),
    .wr_data(obs_wr_data)
  );

  rpu_landmark_store u_landmark_store (
    .clk(clk),
    .rst_n(rst_n_group[GROUP_STORES]),
    .hold(freeze),
    .rd_en(landmark_rd_en),
    .rd_id(landmark_rd_id),
    .rd_data(landmark_word),
    .wr_en(landmark_wr_en),
    .wr_id(landmark_wr_id),
    .wr_data(landmark_wr_data)
  );

  rpu_pose_store u_pose_store (
    .clk(clk),
    .rst_n(rst_n_group[GROUP_STORES]),
    .hold(freeze),
    .rd_en(pose_rd_en),
    .rd_id(pose_rd_id),
    .rd_data(pose_word),
    .wr_en(pose_wr_en),
    .wr_id(pose_wr_id),
    .wr_data(pose_wr_data)
  );

  // SEQUENCER
  logic [S-1:0]                   phase;
  logic [LZ_WIDTH-1:0]            lz;
  logic                           depth;
  logic [PROJECTION_WIDTH-1:0]    projection_u;
  logic [PROJECTION_WIDTH-1:0]    projection_v;
  logic [RECORD_STAGES-1:0]       array_saturation;
  logic [RECORD_STAGES-1:0]       reduction_saturation;
  logic [RECORD_STAGES-1:0]       reciprocal_saturation;
  logic [RECORD_STAGES-1:0]       operand_saturation;
  logic                           beat_valid;
  logic                           record_batch_last;
  logic                           record_buffer;
  logic [INDEX_WIDTH-1:0]         record_index;
  logic [LANDMARK_ID_WIDTH-1:0]   record_landmark;
  logic [POSE_ID_WIDTH-1:0]       record_target;
  logic [POSE_ID_WIDTH-1:0]       record_anchor;
  logic                           record_conflict;
  logic                           record_saturated;
  logic                           record_depth;
  logic [LZ_WIDTH-1:0]            record_lz;
  logic [PROJECTION_WIDTH-1:0]    record_residual_x;
  logic [PROJECTION_WIDTH-1:0]    record_residual_y;

  rpu_sequencer u_sequencer (
    .clk(sequencer_clk),
    .rst_n(rst_n_group[GROUP_SEQUENCER]),
    .freeze(freeze),
    .run_valid(run_valid),
    .run_buf(run_buf),
    .run_len(run_len),
    .run_accept(run_accept),
    .obs_rd_en(obs_rd_en),
    .obs_rd_buf(obs_rd_buf),
    .obs_rd_row(obs_rd_row),
    .obs_word(obs_word),
    .landmark_rd_en(landmark_rd_en),
    .landmark_rd_id(landmark_rd_id),
    .landmark_word(landmark_word),
    .pose_rd_en(pose_rd_en),
    .pose_rd_id(pose_rd_id),
    .phase(phase),
    .lz(lz),
    .depth(depth),
    .projection_u(projection_u),
    .projection_v(projection_v),
    .saturation_event(array_saturation | reduction_saturation | reciprocal_saturation | operand_saturation),
    .beat_valid(beat_valid),
    .record_batch_last(record_batch_last),
    .record_buffer(record_buffer),
    .record_index(record_index),
    .record_landmark(record_landmark),
    .record_target(record_target),
    .record_anchor(record_anchor),
    .record_conflict(record_conflict),
    .record_saturated(record_saturated),
    .record_depth(record_depth),
    .record_lz(record_lz),
    .record_residual_x(record_residual_x),
    .record_residual_y(record_residual_y)
  );

  // OPERAND NETWORK
  logic [2:0][POINT_WIDTH-1:0]             world;
  logic [2:0][POINT_WIDTH-1:0]             point;
  logic [2:0][POINT_WIDTH-1:0]             camera;
  logic [RECIPROCAL_WIDTH-1:0]             reciprocal;
  logic [5:0][NORMAL_WIDTH-1:0]            normal;
  logic [5:0][SCALED_WIDTH-1:0]            scaled;
  logic [JACOBIAN_COUNT-1:0][JACOBIAN_WIDTH-1:0] jacobian;
  logic [NEWTON_WIDTH-1:0]                 mantissa;
  logic [NEWTON_WIDTH-1:0]                 newton_w;
  logic [SEED_WIDTH-1:0]                   seed_value;
  logic [POINT_WIDTH-1:0]                  x_scaled;
  logic [POINT_WIDTH-1:0]                  y_scaled;
  logic [2:0][ROTATION_WIDTH-1:0]          anchor_z;
  logic [5:0][ROTATION_WIDTH-1:0]          target_xy;
  logic [MULT_COUNT-1:0][A_WIDTH-1:0]      operand_a;
  logic [MULT_COUNT-1:0][B_WIDTH-1:0]      operand_b;
  logic [MULT_COUNT-1:0][RESULT_WIDTH-1:0] product;

  rpu_operand_network u_operands (
    .clk(operand_clk),
    .phase(phase),
    .pose_word(pose_word),
    .landmark_word(landmark_word),
    .point(point),
    .world(world),
    .reciprocal(reciprocal),
    .projection_u(projection_u),
    .projection_v(projection_v),
    .normal(normal),
    .scaled(scaled),
    .mantissa(mantissa),
    .newton_w(newton_w),
    .seed_value(seed_value),
    .x_scaled(x_scaled),
    .y_scaled(y_scaled),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .anchor_z(anchor_z),
    .target_xy(target_xy),
    .saturation_event(operand_saturation)
  );

  // MULTIPLIER ARRAY
  rpu_mult_array u_array (
    .clk(array_clk),
    .phase(phase),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .product(product),
    .saturation_event(array_saturation)
  );

  // REDUCTION AND RECIPROCAL
  rpu_reduce u_reduce (
    .clk(reduction_clk),
    .phase(phase),
    .product(product),
    .anchor_z(anchor_z),
    .target_xy(target_xy),
    .world(world),
    .point(point),
    .camera(camera),
    .reciprocal(reciprocal),
    .projection_u(projection_u),
    .projection_v(projection_v),
    .normal(normal),
    .scaled(scaled),
    .jacobian(jacobian),
    .saturation_event(reduction_saturation)
  );

  rpu_recip u_recip (
    .clk(reduction_clk),
    .phase(phase),
    .camera(camera),
    .newton_e(product[kind_mult(KIND_NEWTON_E)][NEWTON_WIDTH-1:0]),
    .mantissa(mantissa),
    .lz(lz),
    .depth(depth),
    .x_scaled(x_scaled),
    .y_scaled(y_scaled),
    .seed_value(seed_value),
    .newton_w(newton_w),
    .saturation_event(reciprocal_saturation)
  );

  // PACKER
  rpu_packer u_packer (
    .clk(clk),
    .record_clk(packer_clk),
    .rst_n(rst_n_group[GROUP_PACKER]),
    .port_enable(port_enable),
    .phase(phase),
    .jacobian(jacobian),
    .beat_valid(beat_valid),
    .record_batch_last(record_batch_last),
    .record_buffer(record_buffer),
    .record_index(record_index),
    .record_landmark(record_landmark),
    .record_target(record_target),
    .record_anchor(record_anchor),
    .record_conflict(record_conflict),
    .record_saturated(record_saturated),
    .record_depth(record_depth),
    .record_lz(record_lz),
    .record_residual_x(record_residual_x),
    .record_residual_y(record_residual_y),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .freeze(freeze),
    .done_record(done_record),
    .done_conflict(done_conflict),
    .done_saturated(done_saturated),
    .done_depth(done_depth),
    .batch_finished(batch_finished),
    .batch_finished_buf(batch_finished_buf)
  );

endmodule
