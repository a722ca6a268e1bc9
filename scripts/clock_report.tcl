set failures 0
proc verdict { passed text } {
  global failures report
  set line [format "%-5s %s" [expr { $passed ? "PASS" : "FAIL" }] $text]
  puts $line
  puts $report $line
  if { !$passed } {
    incr failures
  }
}

proc note { text } {
  global report
  puts $text
  puts $report $text
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc summary { values } {
  set count [llength $values]
  set mean [expr { [tcl::mathop::+ {*}$values] / $count }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%d pins, mean %.1f ps, min %.1f, max %.1f, skew %.1f" \
    $count $mean $low $high [expr { $high - $low }]]
}

set report_file [expr { [info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""
  ? $::env(CLOCK_REPORT) : "/dev/null" }]
set report [open $report_file w]

set status [catch {
  # SETTINGS
  set corner [setting CLOCK_CORNER]
  set share [setting CLOCK_PORT_SHARE]
  set floor [setting CLOCK_PORT_FLOOR_PS]
  set slew_limit [setting CLOCK_SLEW_LIMIT_PS]
  set library_variables {slow {WC_NLDM_LIB_FILES} typical {TC_NLDM_LIB_FILES} fast {BC_NLDM_LIB_FILES}}
  if { ![dict exists $library_variables $corner] } {
    error "unknown corner '$corner', expected one of [dict keys $library_variables]"
  }

  # DATABASE, LIBRARIES AND CONSTRAINTS
  # One corner a session, so that no arrival of another corner leaks in.
  foreach variable [concat [dict get $library_variables $corner] ADDITIONAL_LIBS] {
    foreach library [setting $variable] {
      read_liberty $library
    }
  }
  read_db [setting CLOCK_ODB]
  set ::clock_tree_built 1
  read_sdc [setting CLOCK_SDC]
  if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted, [file tail $::env(CLOCK_SPEF)]"
  } else {
    source [setting LAYER_PARASITICS_FILE]
    if { [info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne "" } {
      set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
    }
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  report_worst_slack -max
  note "database [file tail $::env(CLOCK_ODB)], corner $corner, parasitics $parasitics"

  set macro_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if { [$master isBlock] } {
        lappend macro_masters [$master getName]
      }
    }
  }

  # LATENCY OF EVERY REGISTER
  # A pin's latency is the mean of its early and late arrival of the rising
  # edge, so the 5% derates count once.
  set latency [dict create]
  set macro_latency [dict create]
  set slews {}
  set ideal 0
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if { ![get_property $clock is_propagated] } {
      verdict 0 "$name is not propagated"
      continue
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if { $early eq "" || $late eq "" } {
        continue
      }
      set pin_name [get_full_name $pin]
      set middle [expr { ($early + $late) / 2.0 }]
      if { [get_property [get_cells -of_objects $pin] ref_name] in $macro_masters } {
        dict set macro_latency $name $pin_name $middle
        continue
      }
      dict set latency $name $pin_name $middle
      set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
      lappend slews [list $slew $pin_name]

      # A pin straight on the clock port has no tree in front of it.
      if { [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 0 } {
        incr ideal
      }
    }
  }
  verdict [expr { $ideal == 0 }] "$ideal register clock pins hang on a clock port with no tree"
  verdict [expr { [dict size $latency] > 0 }] "[dict size $latency] clocks reach registers"

  # REGISTERS ON PORT PATHS
  # Inputs count at the registers that their timed paths end on, outputs at
  # every register in their fan-in.
  set at_ports [dict create]
  set inputs [all_inputs -no_clocks]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint_clock_pin]
    if { $pin ne "" && $pin ne "NULL" } {
      dict set at_ports [get_full_name $pin] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if { ![get_property $pin is_port] } {
      dict set at_ports [get_full_name $pin] 1
    }
  }
  verdict [expr { [dict size $at_ports] > 0 }] "[dict size $at_ports] registers lie on port paths"

  # INSERTION DELAY AND SKEW BY CLOCK
  dict for {name pins} $latency {
    set period [get_property [get_clocks $name] period]
    set bar [expr { max($share * $period, $floor) }]
    set values [dict values $pins]
    set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    note "$name, all registers: [summary $values]"

    set port_values {}
    set worst 0.0
    set worst_pin ""
    set over 0
    dict for {pin value} $pins {
      if { ![dict exists $at_ports $pin] } {
        continue
      }
      lappend port_values $value
      set offset [expr { abs($value - $mean) }]
      if { $offset > $bar } {
        incr over
      }
      if { $offset >= $worst } {
        set worst $offset
        set worst_pin $pin
      }
    }
    if { [llength $port_values] == 0 } {
      note "$name, port registers: none"
      continue
    }
    note "$name, port registers: [summary $port_values]"
    verdict [expr { $over == 0 }] [format \
      "%s port registers within %.1f ps of the mean %.1f ps: worst %.1f ps at %s, %d of %d over" \
      $name $bar $mean $worst $worst_pin $over [llength $port_values]]

    if { [dict exists $macro_latency $name] } {
      dict for {pin value} [dict get $macro_latency $name] {
        note [format "%s, macro %s at %.1f ps (%+.1f ps from the mean)" $name $pin $value [expr { $value - $mean }]]
      }
    }
  }

  # CLOCK PIN SLEW
  if { $corner eq "typical" } {
    lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew pin
    set over 0
    foreach item $slews {
      if { [lindex $item 0] > $slew_limit } {
        incr over
      }
    }
    verdict [expr { $over == 0 }] [format "clock pin slew at most %.1f ps: worst %.1f ps at %s, %d of %d over" \
      $slew_limit $slew $pin $over [llength $slews]]
  }
} message]

if { $status != 0 } {
  verdict 0 "clock report did not complete: $message"
}
if { $failures > 0 } {
  note "CLOCK REPORT FAILED: $failures"
  close $report
  exit 1
}
note "CLOCK REPORT PASSED"
close $report
exit 0
