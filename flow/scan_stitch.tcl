source [file join [file dirname [info script]] netlist_trace.tcl]

# FLOPS BY DOMAIN
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [scan_flops_by_clock $block] flops domain_of

# A chain must not end on a flop that takes data across the clock boundary,
# such as a synchronizer's first stage, since its output would then reach a
# port directly.
set first_stages [dict create]
foreach inst [concat [dict get $flops clk] [dict get $flops hclk]] {
  if { [takes_crossing $inst $domain_of] } {
    dict set first_stages [$inst getName] 1
  }
}
utl::info FLW 942 "[dict size $first_stages] flops take data across the clock boundary."

# ORDER BY LOCATION
# Chain 0 takes the hclk flops. The clk flops are cut into equal slices from
# west to east, one a chain, and each chain runs through its slice in 5.4 um
# bands of alternating direction.
proc serpentine { insts band } {
  set keyed {}
  foreach inst $insts {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set row [expr { $y / $band }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set band [expr { round(5.4 * $dbu) }]
set chains [list [serpentine [dict get $flops hclk] $band]]

set by_x {}
foreach inst [dict get $flops clk] {
  lappend by_x [list [[$inst getBBox] xMin] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set clk_chains -1
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*\]} [$bterm getName]] } {
    incr clk_chains
  }
}
set total [llength $by_x]
for { set chain 0 } { $chain < $clk_chains } { incr chain } {
  set first [expr { $chain * $total / $clk_chains }]
  set last [expr { ($chain + 1) * $total / $clk_chains - 1 }]
  set slice {}
  foreach item [lrange $by_x $first $last] {
    lappend slice [lindex $item 1]
  }
  lappend chains [serpentine $slice $band]
}

# Move a synchronizer's first stage away from the end of its chain.
set chains [keep_crossings_off_chain_ends $chains $domain_of]

# CONNECTIONS
# The scan input port may drive nothing yet, or only its port buffer.
proc scan_input_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [is_flop $inst] } {
      continue
    }
    if { [$iterm isInputSignal] && [single_input $inst] != "NULL" } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          return [$out getNet]
        }
      }
    }
  }
  return $net
}

# The RTL ties each scan output low. The tie cell is removed and the load
# that led to the port, the port itself or its buffer, moves to the chain.
proc connect_scan_output { name source } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set load $bterm
  set net [$bterm getNet]
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [single_input $inst]
    if { $input == "NULL" } {
      break
    }
    set load $input
    set net [$input getNet]
  }
  if { $net != "NULL" } {
    set driver [net_driver $net]
    $load disconnect
    if { $driver != "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] &&
         [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  $load connect $source
}

# The RTL holds each scan output low. In the layout it is the chain's last
# QN through an AND2 with the flops' scan enable, so the port stays low in
# the functional mode as the RTL has it, and follows the chain in shift.
proc gate_scan_output { name source enable } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)]
  regsub -all {[][]} $name {_} short
  set gate [odb::dbInst_create $block $master "scan_out_gate_$short"]
  set net [odb::dbNet_create $block "scan_out_gated_$short"]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $net
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $net
}

set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# chain domain scan_in scan_out length, then one flop a line from scan_in"
set index 0
foreach chain $chains {
  set domain [expr { $index == 0 ? "hclk" : "clk" }]
  set source [scan_input_net "scan_in\[$index\]"]
  puts $chain_file "chain $index $domain scan_in\[$index\] scan_out\[$index\] [llength $chain]"
  foreach inst $chain {
    [$inst findITerm SI] connect $source
    set source [scan_output_net $inst]
    puts $chain_file "  [$inst getName]"
  }
  set enable [[[lindex $chain 0] findITerm SE] getNet]
  connect_scan_output "scan_out\[$index\]" [gate_scan_output "scan_out\[$index\]" $source $enable]
  utl::info FLW 941 "Scan chain $index ($domain): [llength $chain] flops."
  incr index
}
close $chain_file

# SUPPLY PINS
# Port buffers and the placer's buffers are new since the grid was built.
global_connect
