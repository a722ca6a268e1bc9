module giraffa_rpu (
  input clk,
  input hclk,
  input scan_en,
  input [1:0] scan_in,
  output [1:0] scan_out,
  input s_axis_tdata,
  output m_axis_tdata
);
  wire q;
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(s_axis_tdata), .QN(q));
  BUFx2_ASAP7_75t_L u_out (.A(q), .Y(m_axis_tdata));
  fakeram7_64x256 u_pose_bank0 ();
  fakeram_256x64 u_obs_buf0 ();
endmodule
