# One corner a session. With several corners loaded, the fast model takes
# the slow clock-to-output and hides hold misses at the next level.
set corner $::env(VIEWS_CORNER)
set variables {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
foreach library [concat $::env([dict get $variables $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
source $::env(LAYER_PARASITICS_FILE)

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF comes from
# the same model.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef

# CONSTRAINTS FOR THE MODEL
# The model is written from the functional SDC without its driving cells,
# since write_timing_model would count the clock driver into every arc.
set constraints [open $::env(VIEWS_SDC)]
set text [read $constraints]
close $constraints
set model_sdc $::env(VIEWS_DIR)/model_$corner.sdc
set output [open $model_sdc w]
foreach line [split $text "\n"] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $output $line
  }
}
close $output
set ::clock_tree_built 1
read_sdc $model_sdc
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
file delete $model_sdc
