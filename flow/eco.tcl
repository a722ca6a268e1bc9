# ECO ON THE ROUTED DATABASE
# Reads the routed database, extracts it, and repairs what is left of slew,
# setup and hold on the extracted parasitics. Only the nets whose pins were
# added, resized or moved are routed again. With nothing to repair, the
# database passes through unchanged. Reads 5_route_pre_eco.odb and writes
# 5_route.odb, both in RESULTS_DIR.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route_pre_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

# EXTRACTED PARASITICS, ONE READ A CORNER
proc extract { stem } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stem.spef
  }
}

proc slack_line { label } {
  foreach corner {slow fast} {
    utl::info FLW 980 [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $label $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

proc limit_violations { } {
  return [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
}

extract 5_eco_before
slack_line "Before the ECO"
report_check_types -max_slew -max_capacitance -violators
set slew_misses [limit_violations]
set setup_margin [setting ECO_SETUP_MARGIN]
set hold_margin [setting ECO_HOLD_MARGIN]
set needed [expr { $slew_misses > 0 ||
  [worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin }]
utl::info FLW 981 "ECO: $slew_misses slew or capacitance misses, repair [expr { $needed ? "needed" : "not needed" }]."

if { $needed } {
  # STATE BEFORE THE REPAIR
  # Each instance's master and place, and each net's pins, so that the nets
  # to route again can be found afterwards.
  proc net_pins { net } {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    return [lsort $pins]
  }
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} } {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # REPAIR
  # Design rules first, then setup, then hold with a setup guard, all on the
  # extracted parasitics of the nets that are not changed.
  if { [info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne "" } {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  global_route -start_incremental
  repair_design -slew_margin [setting ECO_SLEW_MARGIN] -cap_margin [setting ECO_SLEW_MARGIN]
  repair_timing -setup -setup_margin $setup_margin -verbose
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
  detailed_placement
  check_placement

  # NETS TO ROUTE AGAIN
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { [dict exists $before $name] && [dict get $before $name] == $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [net_pins $net] } {
      dict set touched $name $net
    }
  }
  set count [dict size $before]
  utl::info FLW 982 "ECO: [expr { [llength [$block getInsts]] - $count }] instances added, [dict size $touched] nets to route again."
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if { ![design_is_routed] } {
    error "ECO: the design has unrouted nets."
  }

  extract 5_eco_after
  slack_line "After the ECO"
  report_check_types -max_slew -max_capacitance -violators
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
