# CHANGED PATHS OF THE ECO
# Worst setup and hold slack at the ECO's endpoints and over the whole block,
# one corner a session, on the sign-off parasitics of the ECO level.
proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

set corner [setting PATHS_CORNER]
set library_variables {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
foreach library [concat [setting [dict get $library_variables $corner]] [setting ADDITIONAL_LIBS]] {
  read_liberty $library
}
read_db [setting PATHS_ODB]
read_spef [setting PATHS_SPEF]
set ::clock_tree_built 1
read_sdc [setting PATHS_SDC]
source [setting PATHS_EDITS]
set block [ord::get_db_block]

# ENDPOINTS
set register_of [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    dict set register_of [regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] ""] [$inst getName]
  }
}
set pins {}
foreach {kind name net} $eco_endpoints {
  if { $kind eq "register" } {
    lappend pins [get_pins [dict get $register_of $name]/D]
  } else {
    lappend pins [get_ports $name]
  }
}
foreach {name master connections} $eco_registers {
  set base [regsub {\$_[A-Z0-9_]+_$} $name ""]
  lappend pins [get_pins [dict get $register_of $base]/SI]
}

set output [open [setting PATHS_OUT] a]
# Path ends go stale at the next query, so each one's values are kept first.
proc worst_path { side args } {
  set end [lindex [find_timing_paths -path_delay $side -sort_by_slack {*}$args] 0]
  return [list [expr { [$end slack] * 1e12 }] [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
}

foreach {side label} {max setup min hold} {
  lassign [worst_path $side -to $pins] eco_slack eco_end eco_start
  lassign [worst_path $side] block_slack block_end block_start
  set line [format "%s %s: ECO endpoints %+.1f ps at %s from %s; whole block %+.1f ps at %s" $corner $label \
    $eco_slack $eco_end $eco_start $block_slack $block_end]
  puts $line
  puts $output $line
}
report_checks -path_delay [expr { $corner eq "SS" ? "max" : "min" }] -to $pins -format full_clock_expanded -digits 1 > [file rootname [setting PATHS_OUT]]_$corner.txt
close $output
