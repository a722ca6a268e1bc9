# COMPUTE CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# The flow reads this file again once the tree is built, and the port budgets
# below must then count from the propagated arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROL
# The scan muxes select D and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical Liberty view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, which the
# sourced procedures measure once the tree exists.
source /opt/signoff/sdc.tcl

proc input_budget {arrival delay ports} {
    set_input_delay {*}$arrival -max $delay [get_ports $ports]
    set_input_delay {*}$arrival -min 0 [get_ports $ports]
}

proc output_budget {arrival delay ports} {
    set_output_delay {*}$arrival -max $delay [get_ports $ports]
    set_output_delay {*}$arrival -min 0 [get_ports $ports]
}

set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Compute reset
input_budget $compute 400 rst_n

# Input stream
input_budget $compute 400 {s_axis_tdata* s_axis_tvalid s_axis_tlast}
output_budget $compute 400 s_axis_tready

# Output stream
output_budget $compute 400 {m_axis_tdata* m_axis_tvalid m_axis_tlast}
input_budget $compute 400 m_axis_tready

# Fabric reset and AHB-Lite
input_budget $fabric 1250 {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
output_budget $fabric 1250 {ahb_hreadyout ahb_hresp ahb_hrdata*}

# Scan chain 0 holds the hclk registers and chains 1 to 11 the clk registers.
# Their SI pins stay timed with scan_en low.
input_budget $fabric 400 {scan_in[0]}
output_budget $fabric 400 {scan_out[0]}
for {set chain 1} {$chain < 12} {incr chain} {
    input_budget $compute 400 "scan_in\[$chain\]"
    output_budget $compute 400 "scan_out\[$chain\]"
}

# CLOCK DOMAIN CROSSINGS
# clk and hclk are unrelated, so every crossing is bounded by delay alone.
# Each one enters a two-flop rpu_sync, or is a word held under a synchronized
# request, which the far side takes at least two of its own edges after the
# request lands. One period of the faster clock (1000 ps) keeps every bit of a
# held word settled well before that, in both directions.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# Between unrelated clocks a hold check compares arbitrary edges, and the
# synchronizers take whatever lands, so only the bound above applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
