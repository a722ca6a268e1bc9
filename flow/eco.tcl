# ECO ON THE ROUTED DATABASE
# Reads the routed database, extracts it, and repairs what is left of setup
# and slew on the extracted parasitics by threshold-voltage swaps only: an
# LVT cell becomes its SLVT twin, which has the same outline and pins, so no
# wire moves and no net is routed again. With nothing to repair, the
# database passes through unchanged. Hold misses are reported and left: a
# delay cell would need routing. Reads 5_route_pre_eco.odb and writes
# 5_route.odb, both in RESULTS_DIR.
#
# A first version re-routed the touched nets with global_route
# -start_incremental and detailed_route on a loaded database; the router
# then took every net as new (1.1 million violations at 30% of its first
# pass, 31 GB on 4 threads), so the swaps replaced it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route_pre_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc slack_line { label } {
  foreach corner {slow fast} {
    utl::info FLW 980 [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $label $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  utl::info FLW 981 [format "%s: %d slew and %d capacitance misses." $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The SLVT twin of an LVT master, if it has the same outline and pins.
proc fast_twin { master } {
  set name [$master getName]
  if { ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name] } {
    return "NULL"
  }
  set twin [$::db findMaster $twin_name]
  if { $twin == "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
    return "NULL"
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if { $other == "NULL" || [[$mterm getBBox] xMin] != [[$other getBBox] xMin] ||
         [[$mterm getBBox] yMin] != [[$other getBBox] yMin] } {
      return "NULL"
    }
  }
  return $twin
}

proc swap_to_fast { inst } {
  set twin [fast_twin [$inst getMaster]]
  if { $twin == "NULL" } {
    return 0
  }
  $inst swapMaster $twin
  return 1
}

# EXTRACTED PARASITICS, ONE READ A CORNER
proc extract { stem } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
}
extract 5_eco_before
slack_line "Before the ECO"

# A master swap tells the global router that the instance's nets changed,
# and the router crashes in that call (GlobalRouter::addDirtyNet) unless it
# was started. Nothing is routed again: the database is written without
# -end_incremental.
global_route -start_incremental
report_check_types -max_slew -max_capacitance -violators

set setup_margin [setting ECO_SETUP_MARGIN]
set swaps 0
set outline_before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set outline_before [$inst getName] [list [$master getWidth] {*}[$inst getLocation] [$inst getOrient]]
}

# SLEW
# The driver of each pin over its limit takes its SLVT twin. The pins come
# from the report, one file a corner.
foreach corner {slow fast} {
  set file $::env(REPORTS_DIR)/5_eco_slew_$corner.rpt
  report_check_types -max_slew -violators -corner $corner > $file
  set handle [open $file r]
  set lines [split [read $handle] "\n"]
  close $handle
  foreach line $lines {
    if { ![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if { $driver eq "" } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if { $inst != "NULL" && [swap_to_fast $inst] } {
      incr swaps
    }
  }
}

# SETUP
# Only the resizer's threshold-voltage move, which keeps every outline.
if { [worst_slack -max] < $setup_margin } {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
}

# NO OUTLINE CHANGED
# Every instance keeps its place and width, and none was added or removed,
# so the routed wires still fit.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getWidth] {*}[$inst getLocation] [$inst getOrient]]
  if { ![dict exists $outline_before $name] || [dict get $outline_before $name] != $now } {
    incr changed
  }
}
if { $changed > 0 || [llength [$block getInsts]] != [dict size $outline_before] } {
  error "ECO: $changed instances changed outline or place, [llength [$block getInsts]] instances against [dict size $outline_before] before."
}
check_placement
utl::info FLW 982 "ECO: $swaps slew swaps; [dict size $outline_before] instances, none moved or added."
extract 5_eco_after
slack_line "After the ECO"
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
