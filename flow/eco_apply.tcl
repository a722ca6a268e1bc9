# ECO ON THE ROUTED DATABASE: SWAPS
# Makes the swaps that flow/eco.tcl chose on a fresh copy of the routed
# database, checks that no instance moved, changed width or was added, and
# writes 5_route.odb before anything extracts it. Then it extracts and
# reports the slack.
source [file join [file dirname [info script]] eco_load.tcl]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getWidth] {*}[$inst getLocation] [$inst getOrient]]
}

set handle [open $::env(RESULTS_DIR)/5_eco_swaps.txt r]
set count 0
foreach line [split [read $handle] "\n"] {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set fields [split $line " "]
  set name [lindex $fields 0]
  set master_name [lindex $fields 1]
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst == "NULL" || $master == "NULL" } {
    error "ECO: cannot swap '$name' to '$master_name'."
  }
  $inst swapMaster $master
  incr count
}
close $handle

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getWidth] {*}[$inst getLocation] [$inst getOrient]]
  if { ![dict exists $before $name] || [dict get $before $name] != $now } {
    incr changed
  }
}
if { $changed > 0 || [llength [$block getInsts]] != [dict size $before] } {
  error "ECO: $changed instances changed outline or place."
}
utl::info FLW 986 "ECO: $count swaps made; no instance moved, changed width or was added."

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# SLACK AFTER THE SWAPS, EXTRACTED
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_after.spef
}
foreach corner {slow fast} {
  utl::info FLW 987 [format "After the ECO, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -violators
