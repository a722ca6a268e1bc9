set failures {}
proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# DATABASE AND LIBRARIES
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW_ODB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages
set unmatched [regexp -all -line {not found} $sdc_messages]
if { $unmatched > 0 } {
  fail "$unmatched SDC names match nothing"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
puts $setup_messages
if { [regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_messages -> count] } {
  fail "$count unconstrained endpoints"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# Cells are legal only after detailed placement, so before it the grid is
# checked without them.
set legal [expr { $::env(FLOW_LEGAL) == 1 }]
if { $legal && [catch { check_placement -verbose } message] } {
  fail "check_placement: $message"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  fail "$unconnected supply pins are not connected"
}
foreach net {VDD VSS} {
  set options [expr { $legal ? {} : {-floorplanning} }]
  if { [catch { check_power_grid -net $net {*}$options } message] } {
    fail "supply $net: $message"
  }
}

# FIGURES
estimate_parasitics -placement
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![string match TAPCELL* [$master getName]] && ![string match FILL* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
set report [open $::env(FLOW_REPORT) w]
foreach line [list \
  [format "database        %s" [file tail $::env(FLOW_ODB)]] \
  [format "setup WNS slow  %.1f ps" [worst_slack -corner slow -max]] \
  [format "setup TNS slow  %.1f ps" [total_negative_slack -corner slow -max]] \
  [format "cells           %d" $cells] \
  [format "SLVT share      %.1f %%" [expr { 100.0 * $slvt / max($cells, 1) }]] \
  [format "utilization     %.1f %%" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]] {
  puts $line
  puts $report $line
}
foreach message $failures {
  puts $report "FAIL: $message"
}
close $report

if { [llength $failures] > 0 } {
  puts "FLOW CHECKS FAILED: [llength $failures]"
  exit 1
}
puts "FLOW CHECKS PASSED"
