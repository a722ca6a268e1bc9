source [file join [file dirname [info script]] netlist_trace.tcl]
set block [ord::get_db_block]

proc report_slack { stage } {
  foreach corner {slow fast} {
    utl::info FLW 954 [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $stage $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

# Buffers of the ungated tree that drive registers.
proc leaf_drivers { root } {
  set drivers {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" } {
        continue
      }
      foreach load [$output getITerms] {
        if { [is_flop [$load getInst]] } {
          lappend drivers $inst
          break
        }
      }
      lappend nets $output
    }
  }
  return $drivers
}

proc nearest_row_point { x y width } {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr { int(min(max($x, [$box xMin]), [$box xMax] - $width)) }]
    set row_y [$box yMin]
    set distance [expr { abs($row_x - $x) + abs($row_y - $y) }]
    if { [llength $best] == 0 || $distance < [lindex $best 0] } {
      set best [list $distance $row_x $row_y]
    }
  }
  return [lrange $best 1 2]
}

# Repeaters from a tap to its macro buffer, one every CTS_BUFFER_DISTANCE
# um along the line between them, so the long wire keeps a sharp edge.
proc build_feed { short tap buffer } {
  set block [ord::get_db_block]
  set master [$buffer getMaster]
  set step [expr { $::env(CTS_BUFFER_DISTANCE) * [$block getDbUnitsPerMicron] }]
  lassign [$tap getLocation] tap_x tap_y
  lassign [$buffer getLocation] end_x end_y
  set count [expr { int((abs($end_x - $tap_x) + abs($end_y - $tap_y)) / $step) }]
  set source [[$tap findITerm Y] getNet]
  [$buffer findITerm A] disconnect
  set repeaters {}
  for { set index 1 } { $index <= $count } { incr index } {
    set share [expr { double($index) / ($count + 1) }]
    set repeater [odb::dbInst_create $block $master "clock_repeater_${short}_$index"]
    set net [odb::dbNet_create $block "clock_feed_${short}_$index"]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $net
    $repeater setLocation {*}[nearest_row_point [expr { $tap_x + $share * ($end_x - $tap_x) }] \
      [expr { $tap_y + $share * ($end_y - $tap_y) }] [$master getWidth]]
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    set source $net
  }
  [$buffer findITerm A] connect $source
  return $repeaters
}

proc remove_feed { tap buffer repeaters } {
  foreach repeater $repeaters {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  [$buffer findITerm A] connect [[$tap findITerm Y] getNet]
}

# SCAN CHAINS BY CLOCK LEAF
# Before the parasitics are estimated again below, since the estimate that
# the tree step left does not follow the removed buffers (EST-0104).
source [file join [file dirname [info script]] scan_restitch.tcl]

# CONSTRAINTS AGAINST THE BUILT TREE
# Port budgets now count from the mean register arrival, and scan_en stays
# free so that the shift paths are repaired for hold too.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement

# SCAN ENABLE TREE AND FANOUT
# Placement ran with scan_en held at 0, so its 8,227 loads are still on one
# net. It is buffered here on placement parasitics. Left to the repair at
# global route, the same step had not finished after 25 minutes.
# Dense nets of 50 to 96 loads, routed on the lower metals, were extracted at
# up to three times their estimated slew (330 ps at FF against the limit of
# 320 ps), while no net of 40 loads or fewer passed 280 ps, so nets above 40
# loads are split here too.
set_max_fanout 40 [current_design]
repair_design -verbose

# PORT BUFFERS
# Scan stitching put some scan ports straight onto flop pins after the ports
# were buffered, so each port that still meets logic gets a buffer beside
# its pin.
set port_buffer [[ord::get_db] findMaster $::env(PORT_BUFFER)]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|TIE)} [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  regsub -all {[][]} [$bterm getName] {_} name
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
  set inner [odb::dbNet_create $block "port_net_$name"]
  if { [$bterm getIoType] == "INPUT" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  $buffer setLocation {*}[nearest_row_point [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }] [$port_buffer getWidth]]
  $buffer setPlacementStatus PLACED
  utl::info FLW 956 "Buffered port [$bterm getName]."
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each macro is clocked through buffers of its own: a tap beside the driver
# of a register branch, so the long wire to the macro does not load the
# branch, repeaters along that wire, and a strong buffer in the row nearest
# the clock pin, since the pin takes 25 fF and the rows end 43 um below it.
# The tap walks up the
# branch that leads to the nearest ungated leaf until the macro's late
# arrival reaches CTS_MACRO_LEAD ps ahead of the registers' mean. A macro
# clocked a little early gains hold margin at its inputs and setup margin on
# its read data. Gated leaves are left out, since a macro must read while
# its neighbours' gates are closed.
set targets [dict create]
foreach entry $::macro_clock_pins {
  set clock [lindex $entry 3]
  if { [dict exists $targets $clock] } {
    continue
  }
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  set target [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::env(CTS_MACRO_LEAD) }]
  dict set targets $clock $target
  utl::info FLW 955 [format "Macro target on %s: late arrival %.1f ps at the slow corner." $clock $target]
}

set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set width [$macro_buffer getWidth]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name clock
  set target [dict get $targets $clock]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set nearest ""
  foreach driver [leaf_drivers [$block findNet $root_name]] {
    lassign [$driver getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if { $nearest eq "" } {
    utl::error FLW 952 "No ungated leaf of $root_name for $inst_name/$pin_name."
  }

  set short [lindex [split $inst_name .] end-1]
  set tap [odb::dbInst_create $block $macro_buffer "clock_tap_$short"]
  set buffer [odb::dbInst_create $block $macro_buffer "clock_buffer_$short"]
  set feed_net [odb::dbNet_create $block "clock_feed_$short"]
  set macro_net [odb::dbNet_create $block "clock_$short"]
  $feed_net setSigType CLOCK
  $macro_net setSigType CLOCK
  [$tap findITerm Y] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $macro_net
  $iterm connect $macro_net
  $buffer setLocation {*}[nearest_row_point $pin_x $pin_y $width]
  $buffer setPlacementStatus PLACED
  $tap setPlacementStatus PLACED

  set input [$tap findITerm A]
  set branch [[$nearest findITerm A] getNet]
  set tried {}
  while { 1 } {
    set driver [net_driver $branch]
    if { $driver == "NULL" } {
      break
    }
    lassign [$driver getAvgXY] found x y
    $tap setLocation {*}[nearest_row_point $x $y $width]
    $input connect $branch
    set repeaters [build_feed $short $tap $buffer]
    estimate_parasitics -placement
    set arrival [get_property [get_pins "$inst_name/$pin_name"] arrival_max_rise]
    lappend tried [list [expr { abs($arrival - $target) }] $branch $arrival [$tap getLocation]]
    remove_feed $tap $buffer $repeaters
    $input disconnect
    if { $arrival <= $target || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set branch [[[$driver getInst] findITerm A] getNet]
  }
  lassign [lindex [lsort -real -index 0 $tried] 0] offset branch arrival location
  $tap setLocation {*}$location
  $input connect $branch
  set repeaters [build_feed $short $tap $buffer]
  utl::info FLW 953 [format "%s/%s tapped from %s with %d repeaters, late arrival %.1f ps." \
    $inst_name $pin_name [$branch getName] [llength $repeaters] $arrival]
}
detailed_placement
global_connect

estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_slack "After the tree"

# SETUP, THEN HOLD
# A scan_in link runs from its port buffer at the west edge to a chain head
# that can lie far inside the block. One such link was extracted 38 ps short
# of its estimated hold slack, against the 15 ps margin, so these ports are
# repaired with their minimum input delay 40 ps early, and the constraints are
# read again after the repair.
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set scan_compute [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] \
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set scan_fabric [get_ports {scan_in[0]}]
set_input_delay {*}$compute -min -40 $scan_compute
set_input_delay {*}$fabric -min -40 $scan_fabric

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

read_sdc $::env(FLOW_CONSTRAINTS)

# LEGALIZE
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_slack "After repair"
