# FUNCTIONAL ECO ON THE ROUTED DATABASE
# One session, so that the global router sees every edit: the changed cones
# go in, the dead logic goes out, the new cells are placed and repaired with
# every other cell held, and only the nets whose pins changed get new guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source [file join $::env(ECO_DIR) .. flow netlist_trace.tcl]
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty FASTROUTE_TCL] } {
  source $::env(FASTROUTE_TCL)
}

proc slack_line { label } {
  foreach corner {slow fast} {
    utl::info FLW 1120 [format "%s, %s corner: setup WNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
}

# GLOBAL ROUTE OF THE START
global_route -start_incremental

# EDITS AND PLACEMENT
source [file join $::env(ECO_DIR) edit.tcl]
global_connect

# REPAIR OF THE NEW LOGIC
# Every start cell and every net that no new cell touches is held, so the
# repairs can only size new cells and buffer new nets.
foreach inst [$block getInsts] {
  if { ![dict exists $is_new [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![dict exists $touched_nets $net] && [$net getSigType] eq "SIGNAL" } {
    $net setDoNotTouch 1
  }
}
# Only the ECO's own endpoints are repaired. Every other endpoint keeps the
# timing of the routed start, which this placement estimate does not see,
# so its paths are set false for this session only.
set held_ends {}
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -filter "ref_name=~ICG*"] -filter "direction==input"]] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || ![dict exists $eco_end_pins $iterm] } {
    lappend held_ends $pin
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend held_ends {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"]
  }
}
set held_ports {}
foreach port [all_outputs] {
  if { [get_name $port] ni $eco_end_ports } {
    lappend held_ports $port
  }
}
set_false_path -to $held_ends
set_false_path -to $held_ports
utl::info FLW 1124 "ECO: [llength $held_ends] pins and [llength $held_ports] outputs held at their routed timing in this session."

estimate_parasitics -placement
slack_line "After the edits, placement estimate of the ECO's paths"
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
foreach inst [place_new_cells repair] {
  dict set is_new [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set touched_nets [$iterm getNet] 1
    }
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
global_connect
estimate_parasitics -placement
slack_line "After the repair, placement estimate"
utl::info FLW 1122 "ECO: [expr { [dict size $is_new] }] new cells after the repair."

# ROUTING
# The wires of every net whose pins changed go, so the router draws them
# again from their new guides. So do the wires of every cell that stands
# beside a new cell, in its row or the rows above and below: with only the
# new nets open, the router found no access point again for such a cell's
# scan enable pin once it had ripped up the wire there (DRT-1231).
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set by_row [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours [dict create]
dict for {name flag} $is_new {
  set box [[$block findInst $name] getBBox]
  foreach y [list [expr { [$box yMin] - $row_height }] [$box yMin] [expr { [$box yMin] + $row_height }]] {
    if { ![dict exists $by_row $y] } {
      continue
    }
    foreach item [dict get $by_row $y] {
      lassign $item x_min x_max other
      if { $x_max >= [$box xMin] - $site_width && $x_min <= [$box xMax] + $site_width &&
           ![dict exists $is_new [$other getName]] && [[$other getMaster] getType] eq "CORE" } {
        dict set neighbours $other 1
      }
    }
  }
}
set own_nets [dict size $touched_nets]
dict for {inst flag} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set touched_nets $net 1
    }
  }
}
utl::info FLW 1125 "ECO: [dict size $neighbours] cells stand beside new cells, and their nets add\
  [expr { [dict size $touched_nets] - $own_nets }] to the $own_nets nets of the new cells."
set rerouted 0
dict for {net flag} $touched_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 1123 "ECO: $rerouted nets to route again."
global_route -end_incremental

# The guides go into the database with the edits. eco/route.tcl routes.
orfs_write_db $::env(RESULTS_DIR)/5_eco_grt.odb
