# LIBRARIES AND PARASITICS
# One corner a session, read as for its timing model, so that each SDC takes
# the clock arrivals of its own corner.
set corner $::env(VIEWS_CORNER)
set variables {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
foreach library [concat $::env([dict get $variables $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
set design $::env(DESIGN_NAME)
read_spef $::env(VIEWS_DIR)/${design}_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# MEAN CLOCK ARRIVALS
# The port budgets count from the mean clock arrival at the registers, which
# the mode's SDC names through a reference pin inside the block. The written
# SDC gives each port delay as a plain number from the ideal clock edge
# instead.
set arrivals {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set arrival [mean_clock_arrival $name]
  if { $arrival <= 0 } {
    utl::error FLW 963 "No propagated arrival of $name at the $corner corner."
  }
  dict set arrivals $name $arrival
  utl::info FLW 960 [format "%s mean arrival %.2f ps at the %s corner" $name $arrival $corner]
}

# WRITE AND RESOLVE
set mode $::env(VIEWS_MODE)
set raw $::env(VIEWS_DIR)/logs/${design}_${mode}_${corner}_reference.sdc
write_sdc -no_timestamp $raw

set input [open $raw]
set output [open $::env(VIEWS_DIR)/${design}_${mode}_$corner.sdc w]
puts $output "# $design, $mode mode, $corner corner, written by make views (flow/views_constraints.tcl) from the routed database."
puts $output "# Port delays count from the ideal clock edge. Each holds its budget plus"
set means {}
dict for {name arrival} $arrivals {
  lappend means [format "%s %.2f ps" $name $arrival]
}
puts $output "# the mean clock arrival at the block's registers at this corner ([join $means {, }])."

set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
set resolved 0
while { [gets $input line] >= 0 } {
  if { [regexp $pattern $line -> command direction delay clock side flags ports] } {
    set arrival [dict get $arrivals $clock]
    if { $direction == "input" } {
      set delay [expr { $delay + $arrival }]
    } else {
      set delay [expr { $delay - $arrival }]
    }
    set line [format "%s %.4f -clock \[get_clocks {%s}\] -%s %s%s" $command $delay $clock $side $flags $ports]
    incr resolved
  } elseif { [string match "*-reference_pin*" $line] } {
    utl::error FLW 961 "Unexpected reference pin in the written SDC: $line"
  }
  puts $output $line
}
close $input
close $output
utl::info FLW 962 "$resolved port delays resolved to plain numbers."
