# One corner a session. With several corners loaded, the fast model takes
# the slow clock-to-output and hides hold misses at the next level.
set corner $::env(VIEWS_CORNER)
set variables {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
foreach library [concat $::env([dict get $variables $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
source $::env(LAYER_PARASITICS_FILE)
set design $::env(DESIGN_NAME)

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF comes from
# the same model.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_DIR)/${design}_$corner.spef
read_spef $::env(VIEWS_DIR)/${design}_$corner.spef

# CONSTRAINTS FOR THE MODEL
# The model is written from the functional SDC without its driving cells,
# since write_timing_model counts a port driver's delay into the arcs (20 ps
# on clk at the slow corner), which the next level would add again.
set constraints [open $::env(VIEWS_SDC)]
set text [read $constraints]
close $constraints
set model_sdc $::env(VIEWS_DIR)/logs/model_$corner.sdc
set output [open $model_sdc w]
foreach line [split $text "\n"] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $output $line
  }
}
close $output

# The SDC is read as before the clock tree, so the port budgets come without
# a reference pin, and the clocks are propagated afterwards. With reference
# pins write_timing_model raised the clock-to-output arcs by 9 to 28 ps at
# the slow corner, while the size of a plain budget changes no arc.
set ::clock_tree_built 0
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
set model $::env(VIEWS_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# MODEL EDITS
# write_timing_model lists the supply ports as signal inputs and gives the
# cell the sum of its instance areas. The supplies become pg_pin groups and
# the area becomes that of the die, as in the abstract.
set file [open $model]
set text [read $file]
close $file

set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set area [expr { double([$die dx]) * [$die dy] / $microns / $microns }]
if { [regsub {\n    area : [0-9.]+ *\n} $text [format "\n    area : %.3f;\n" $area] text] != 1 } {
  utl::error FLW 950 "No cell area in $model."
}

regexp {nom_voltage +: ([0-9.]+);} $text -> voltage
set maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type != "POWER" && $type != "GROUND" } {
    continue
  }
  set name [$bterm getName]
  set group "\n    pin(\"$name\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
  set pg_type [expr { $type == "POWER" ? "primary_power" : "primary_ground" }]
  set replacement "\n    pg_pin(\"$name\") \{\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    \}\n"
  if { [string first $group $text] < 0 } {
    utl::error FLW 951 "No signal pin $name to turn into a pg_pin in $model."
  }
  set text [string map [list $group $replacement] $text]
  append maps [format "  voltage_map (%s, %s);\n" $name [expr { $type == "POWER" ? $voltage : "0.0" }]]
}
regsub {(\n  nom_voltage +: [0-9.]+;\n)} $text "\\1$maps" text

set note "$design, $corner corner, written by make views (flow/views_timing.tcl) from the routed database. The SRAM macros are read at their typical view, the only one they have."
if { [regsub {comment +: "";} $text "comment                        : \"$note\";" text] != 1 } {
  utl::error FLW 952 "No comment line in $model."
}

set file [open $model w]
puts -nonewline $file $text
close $file
