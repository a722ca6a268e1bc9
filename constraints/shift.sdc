# COMPUTE CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# The flow reads this file again once the tree is built, and the port budgets
# below must then count from the propagated arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROL
# Every scan mux selects SI and every clock gate is held open for shifting.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical Liberty view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# PORT BUDGETS
# Every port gets 3000 ps in and out (30% of the shift period), counted from
# the mean clock arrival at the registers.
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

# Compute reset and streams
input_budget $compute 3000 {rst_n s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}
output_budget $compute 3000 {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}

# Fabric reset and AHB-Lite
input_budget $fabric 3000 {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
output_budget $fabric 3000 {ahb_hreadyout ahb_hresp ahb_hrdata*}

# Scan chain 0 holds the hclk registers and chains 1 to 11 the clk registers.
input_budget $fabric 3000 {scan_in[0]}
output_budget $fabric 3000 {scan_out[0]}
for {set chain 1} {$chain < 12} {incr chain} {
    input_budget $compute 3000 "scan_in\[$chain\]"
    output_budget $compute 3000 "scan_out\[$chain\]"
}

# CLOCK DOMAIN CROSSINGS
# No chain mixes clocks, but the functional crossings stay in the netlist and
# are timed here too. They keep the functional bound of one clk period
# (1000 ps), so a placement that meets it in func also meets it here.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# The two shift clocks are still unrelated, so no hold check applies between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
