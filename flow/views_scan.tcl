source [file join [file dirname [info script]] netlist_trace.tcl]

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set design $::env(DESIGN_NAME)

# CHAIN ORDER FROM THE RESTITCHING AFTER THE TREE
set chains {}
set file [open $::env(SCAN_ORDER_FILE)]
while { [gets $file line] >= 0 } {
  if { [regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> number clock scan_in scan_out length] } {
    dict set chains $number [dict create clock $clock scan_in $scan_in scan_out $scan_out length $length cells {}]
  } elseif { [regexp {^\s+(\S+)$} $line -> name] } {
    dict with chains $number {
      lappend cells $name
    }
  }
}
close $file
if { [dict size $chains] == 0 } {
  utl::error FLW 970 "No chain in $::env(SCAN_ORDER_FILE)."
}

# LINK TRACE
# scan_source (flow/netlist_trace.tcl) walks back from a scan input through
# buffers, inverters and the scan_out gate to the flop or port that drives
# it, and counts the inverters.

# The netlist writes each name as an escaped identifier, without the
# backslashes that the database keeps before brackets.
proc netlist_name { name } {
  return [string map {\\ ""} $name]
}

# CHAIN FILE
# Polarity is that of the data at a cell's SI, or at scan_out, against the
# bit shifted into scan_in: + for the same value, - for its inverse.
set output [open $::env(VIEWS_DIR)/${design}_scan_chains.txt w]
puts $output "# $design scan chains, written by make views (flow/views_scan.tcl) from the routed database."
puts $output "# Shift with scan_en at 1, one bit on each rising edge of the chain's clock."
puts $output "# SDFH flops have QN only, so every flop inverts the data it passes on."
puts $output "# chain NUMBER LENGTH SCAN_IN SCAN_OUT CLOCK SCAN_OUT_POLARITY"
puts $output "#   then one cell a line from scan_in: INSTANCE CELL SI_POLARITY"
dict for {number chain} $chains {
  dict with chain {}
  if { [llength $cells] != $length } {
    utl::error FLW 971 "Chain $number lists [llength $cells] cells under a length of $length."
  }
  set expected $scan_in
  set inversions 0
  set lines {}
  foreach name $cells {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 972 "Chain $number: $name is not in the database."
    }
    set master [[$inst getMaster] getName]
    if { ![string match SDFH* $master] } {
      utl::error FLW 973 "Chain $number: $name is a $master, not a scan flop."
    }
    if { [clock_port [$inst findITerm CLK]] != $clock } {
      utl::error FLW 974 "Chain $number: $name is not clocked by $clock."
    }
    lassign [scan_source [[$inst findITerm SI] getNet]] source link
    if { $source != $expected } {
      utl::error FLW 975 "Chain $number: SI of $name comes from '$source', not $expected."
    }
    incr inversions $link
    lappend lines [format "  %s %s %s" [netlist_name $name] $master [expr { $inversions % 2 ? "-" : "+" }]]
    incr inversions
    set expected $name
  }
  lassign [scan_source [[$block findBTerm $scan_out] getNet]] source link
  if { $source != $expected } {
    utl::error FLW 976 "Chain $number: $scan_out comes from '$source', not $expected."
  }
  incr inversions $link
  set polarity [expr { $inversions % 2 ? "-" : "+" }]
  puts $output "chain $number $length $scan_in $scan_out $clock $polarity"
  puts $output [join $lines "\n"]
  utl::info FLW 977 "Chain $number ($clock): $length cells, scan_out polarity $polarity."
}
close $output
