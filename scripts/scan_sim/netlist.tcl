source [file join [file dirname [info script]] .. .. flow netlist_trace.tcl]

set work $::env(SCAN_SIM_WORK)
read_db $::env(SCAN_SIM_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# CHAIN ORDER
set chain_count 0
set file [open $::env(SCAN_CHAIN_FILE)]
while { [gets $file line] >= 0 } {
  if { [regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)} $line -> index domain scan_in scan_out length] } {
    if { $index != $chain_count } {
      utl::error DFT 1 "Chain $index is out of order in $::env(SCAN_CHAIN_FILE)."
    }
    set chain_length($index) $length
    set chain_flops($index) {}
    incr chain_count
  } elseif { [regexp {^\s+(\S+)\s*$} $line -> name] } {
    lappend chain_flops([expr { $chain_count - 1 }]) $name
  }
}
close $file

set port_count 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*\]} [$bterm getName]] } {
    incr port_count
  }
}
if { $chain_count == 0 || $chain_count != $port_count } {
  utl::error DFT 2 "The chain file lists $chain_count chains and the netlist has $port_count scan inputs."
}
for { set index 0 } { $index < $chain_count } { incr index } {
  if { [llength $chain_flops($index)] != $chain_length($index) } {
    utl::error DFT 3 "Chain $index lists [llength $chain_flops($index)] flops under a length of $chain_length($index)."
  }
}

# DATABASE EDIT
# A bad case may edit the database here, with the chain order at hand.
if { [info exists ::env(SCAN_SIM_EDIT)] && $::env(SCAN_SIM_EDIT) != "" } {
  source $::env(SCAN_SIM_EDIT)
}

# CHAIN TRACE
# scan_source (flow/netlist_trace.tcl) walks back from a scan input pin
# through buffers, inverters and the scan_out gate to the flop or port that
# drives it, and counts the inverters on the way.
set expect [open $work/expect.hex w]
set trace_failures 0
for { set index 0 } { $index < $chain_count } { incr index } {
  set expected "scan_in\[$index\]"
  set inversions 0
  set faults {}
  foreach name $chain_flops($index) {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      lappend faults "$name is not in the database"
      set expected $name
      continue
    }
    set master [[$inst getMaster] getName]
    if { ![string match SDFH* $master] } {
      lappend faults "$name is a $master, not an SDFH"
    }
    # SDFH has only QN, so each stage inverts.
    incr inversions
    lassign [scan_source [[$inst findITerm SI] getNet]] source link
    incr inversions $link
    if { $source != $expected } {
      lappend faults "SI of $name comes from $source, not $expected"
    }
    set expected $name
  }
  set bterm [$block findBTerm "scan_out\[$index\]"]
  lassign [scan_source [$bterm getNet]] source link
  incr inversions $link
  if { $source != $expected } {
    lappend faults "scan_out\[$index\] comes from $source, not $expected"
  }

  set trace_ok [expr { [llength $faults] == 0 }]
  if { !$trace_ok } {
    incr trace_failures
    foreach fault [lrange $faults 0 4] {
      puts "TRACE chain $index: $fault"
    }
  }
  puts [format "chain %2d: %4d flops, %4d inverting stages" $index $chain_length($index) $inversions]
  puts $expect [format "%04x%04x%04x" $chain_length($index) $inversions $trace_ok]
}
close $expect
puts "traced $chain_count chains, $trace_failures with faults"

# CLOCK GATE MODELS
# The Liberty clock gates are state tables, which read_liberty leaves out.
set gate_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] && [lsearch -exact $gate_masters $master] < 0 } {
    lappend gate_masters $master
  }
}
set models [open $work/clock_gates.v w]
foreach master $gate_masters {
  puts $models "module $master (input CLK, input ENA, input SE, output GCLK);"
  puts $models "  reg enable_latch;"
  puts $models "  always_latch if (!CLK) enable_latch = ENA | SE;"
  puts $models "  assign GCLK = CLK & enable_latch;"
  puts $models "endmodule"
}
close $models

# NETLIST
# Taps, fillers and decaps have supply pins alone and no simulation model.
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] != "POWER" && [$mterm getSigType] != "GROUND" } {
        set signal 1
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $work/netlist.v
