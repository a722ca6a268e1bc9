# Chain 5 loses one link: the flop after its 300th takes its scan input from the
# 300th flop's own scan input, so the chain shifts one stage short.
set chain 5
set position 299
if { $chain >= $chain_count || [llength $chain_flops($chain)] < $position + 2 } {
  utl::error DFT 10 "Chain $chain is too short for the broken link."
}
set bypassed [$block findInst [lindex $chain_flops($chain) $position]]
set successor [$block findInst [lindex $chain_flops($chain) [expr { $position + 1 }]]]
set scan_input [$successor findITerm SI]
$scan_input disconnect
$scan_input connect [[$bypassed findITerm SI] getNet]
puts "edit: broke chain $chain after [$bypassed getName]"
