# A square outline, two overlapping macros at the south edge, one in the
# wrong orientation, the input stream on the west edge, no power grid and no
# scan chain.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog tests/cases/bad_floorplan.v
link_design giraffa_rpu

initialize_floorplan -die_area {0 0 80 80} -core_area {1.08 1.08 78.84 78.84} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_pose_bank0 -location {2 2} -orientation R0
place_macro -macro_name u_obs_buf0 -location {20 2} -orientation MY -allow_overlap

place_pin -pin_name s_axis_tdata -layer M4 -location {0 40} -pin_size {0.192 0.024} -force_to_die_boundary
place_pin -pin_name m_axis_tdata -layer M5 -location {40 0} -pin_size {0.024 0.192} -force_to_die_boundary
write_db build/flow/bad/bad.odb
