set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_CHECK_STEP)
set failures 0

# RESULT LINES
proc result { passed view detail } {
  if { $passed } {
    puts [format "PASS  %-30s %s" $view $detail]
  } else {
    puts [format "FAIL  %-30s %s" $view $detail]
    incr ::failures
  }
}

proc view_file { name } {
  set path $::views/$name
  if { ![file isfile $path] || [file size $path] == 0 } {
    result 0 $name "missing or empty"
    return ""
  }
  return $path
}

# Warning and error lines that a command printed, without the kit's own
# Liberty warnings.
proc complaints { text } {
  set found {}
  foreach line [split $text "\n"] {
    if { [regexp {\[(WARNING|ERROR)} $line] && ![string match "*STA-1212*" $line] } {
      lappend found [string trim $line]
    }
  }
  return $found
}

proc plain_name { name } {
  return [string map {\\ ""} $name]
}

# Port delays of an SDC as written by views_constraints.tcl, keyed by
# command, clock, side and ports.
proc port_delays { path } {
  set file [open $path]
  set text [read $file]
  close $file
  set delays {}
  foreach line [split $text "\n"] {
    if { [regexp {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)$} $line -> command delay clock rest] } {
      dict set delays [list $command $clock $rest] $delay
    }
  }
  return $delays
}

# Timing sessions read the libraries of their own corner, the others the
# slow ones.
set corner slow
if { $step == "timing" } {
  set corner $::env(VIEWS_CORNER)
}
set variables {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
foreach library [concat $::env([dict get $variables $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

if { $step == "database" } {
  read_db $::env(VIEWS_ODB)
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # DATABASE FIGURES
  # The GDS and netlist checks compare against these.
  set signal_ports {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      lappend signal_ports [plain_name [$bterm getName]]
    }
  }
  set signal_ports [lsort $signal_ports]
  set cells 0
  set scan_flops 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      incr macros
    }
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr cells
        break
      }
    }
    if { [string match SDFH* [$master getName]] } {
      incr scan_flops
    }
  }
  set file [open $views/logs/database.txt w]
  puts $file [format "die %.3f %.3f %.3f %.3f" [expr { [$die xMin] / double($microns) }] \
    [expr { [$die yMin] / double($microns) }] [expr { [$die xMax] / double($microns) }] \
    [expr { [$die yMax] / double($microns) }]]
  puts $file "cells $cells"
  puts $file "macros $macros"
  puts $file "scan_flops $scan_flops"
  close $file
  puts "database: [llength $signal_ports] signal ports, $cells cells, $macros macros, $scan_flops scan flops"

  # LEF ABSTRACT
  # Read with the kit's technology LEF into a database of its own.
  set lef_pins {}
  set lef [view_file $design.lef]
  if { $lef != "" } {
    set lef_db [odb::dbDatabase_create]
    odb::read_lef $lef_db $::env(TECH_LEF)
    utl::teeStringBegin
    set status [catch { odb::read_lef $lef_db $lef } message]
    set problems [complaints [utl::teeStringEnd]]
    set master [$lef_db findMaster $design]
    if { $status || [llength $problems] } {
      result 0 $design.lef "does not read: [lindex [concat $problems [list $message]] 0]"
    } elseif { $master == "NULL" } {
      result 0 $design.lef "holds no macro $design"
    } else {
      set lef_microns [[$lef_db getTech] getDbUnitsPerMicron]
      set width [expr { [$master getWidth] / double($lef_microns) }]
      set height [expr { [$master getHeight] / double($lef_microns) }]
      set bare 0
      set supplies 0
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] in {POWER GROUND} } {
          incr supplies
        } else {
          lappend lef_pins [$mterm getName]
        }
        if { [llength [$mterm getMPins]] == 0 } {
          incr bare
        }
      }
      set lef_pins [lsort $lef_pins]
      set faults {}
      if { [$master getType] != "BLOCK" } {
        lappend faults "class [$master getType], not BLOCK"
      }
      set die_width [expr { [$die dx] / double($microns) }]
      set die_height [expr { [$die dy] / double($microns) }]
      if { abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005 } {
        lappend faults [format "size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
      }
      if { $lef_pins != $signal_ports } {
        lappend faults "[llength $lef_pins] signal pins, the database has [llength $signal_ports] ports"
      }
      if { $supplies < 2 } {
        lappend faults "$supplies supply pins"
      }
      if { $bare } {
        lappend faults "$bare pins without a shape"
      }
      if { [llength [$master getObstructions]] == 0 } {
        lappend faults "no obstruction"
      }
      if { [llength $faults] } {
        result 0 $design.lef [join $faults ", "]
      } else {
        result 1 $design.lef [format "BLOCK %.3f x %.3f um, %d signal and %d supply pins, %d obstructions" \
          $width $height [llength $lef_pins] $supplies [llength [$master getObstructions]]]
      }
    }
  }

  # LIBERTY MODELS
  # Each must read, hold the block's ports and arcs for both clocks, and
  # agree with the other corners on its ports and arcs.
  set reference_arcs {}
  set latencies {}
  foreach corner {slow typical fast} {
    set name ${design}_$corner.lib
    set path [view_file $name]
    if { $path == "" } {
      continue
    }
    utl::teeStringBegin
    set status [catch { read_liberty $path } message]
    set problems [complaints [utl::teeStringEnd]]
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if { $status || [llength $problems] } {
      result 0 $name "does not read: [lindex [concat $problems [list $message]] 0]"
      continue
    }
    if { $cell == "" } {
      result 0 $name "holds no cell ${design}_$corner/$design"
      continue
    }

    set ports {}
    set iterator [$cell liberty_port_iterator]
    while { [$iterator has_next] } {
      set port [$iterator next]
      if { [$port is_pwr_gnd] } {
        continue
      }
      if { [$port is_bus] } {
        set members [$port member_iterator]
        while { [$members has_next] } {
          lappend ports [[$members next] name]
        }
        $members finish
      } else {
        lappend ports [$port name]
      }
    }
    $iterator finish
    set ports [lsort $ports]

    set arcs {}
    set roles {}
    foreach arc_set [$cell timing_arc_sets] {
      set role [$arc_set role]
      set to [get_name [$arc_set to]]
      # Insertion delay arcs have no related pin.
      set clock [expr { [$arc_set from] == "NULL" ? $to : [get_name [$arc_set from]] }]
      lappend arcs [list $clock $to $role]
      dict incr roles "$clock $role"
    }
    set arcs [lsort $arcs]

    set faults {}
    if { $ports != $signal_ports } {
      lappend faults "[llength $ports] ports, the database has [llength $signal_ports]"
    }
    foreach clock {clk hclk} {
      set port [$cell find_liberty_port $clock]
      if { $port == "NULL" || ![get_property $port is_clock] } {
        lappend faults "$clock is not a clock"
      }
      foreach role {setup hold {Reg Clk to Q} {min clock tree path} {max clock tree path}} {
        if { ![dict exists $roles "$clock $role"] } {
          lappend faults "no $role arc of $clock"
        }
      }
    }
    if { $reference_arcs == "" } {
      set reference_arcs $arcs
      set reference_corner $corner
    } elseif { $arcs != $reference_arcs } {
      lappend faults "arcs differ from the $reference_corner model"
    }

    # Insertion delay of clk, for the order of the corners below.
    set file [open $path]
    set text [read $file]
    close $file
    if { [regexp {pin\("clk"\) \{.*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
            $text -> latency] } {
      dict set latencies $corner $latency
    }

    set counts {}
    foreach role {setup hold {Reg Clk to Q}} {
      set count 0
      foreach clock {clk hclk} {
        if { [dict exists $roles "$clock $role"] } {
          incr count [dict get $roles "$clock $role"]
        }
      }
      lappend counts $count
    }
    if { [llength $faults] } {
      result 0 $name [join $faults ", "]
    } else {
      result 1 $name [format "%d ports, %d setup, %d hold and %d clock-to-output arcs" [llength $ports] {*}$counts]
    }
  }

  # The clk insertion delay must fall from each corner to the next faster one
  # among the models that read.
  set ordered 1
  set previous ""
  set delays {}
  dict for {corner latency} $latencies {
    if { $previous != "" && $latency >= $previous } {
      set ordered 0
    }
    set previous $latency
    lappend delays [format "%.1f ps %s" $latency $corner]
  }
  if { [dict size $latencies] < 2 } {
    result 0 "Liberty corners" "clk insertion delay found in [dict size $latencies] models"
  } else {
    result $ordered "Liberty corners" "clk insertion delay [join $delays {, }]"
  }

  # PARASITICS
  # Most drivers must be annotated. The few left are pins without a routed
  # net, such as unread inputs and spare SRAM outputs.
  set drivers 0
  utl::redirectStringBegin
  report_parasitic_annotation
  regexp {Found (\d+) unannotated drivers} [utl::redirectStringEnd] -> drivers
  foreach corner {slow typical fast} {
    set name ${design}_$corner.spef
    set path [view_file $name]
    if { $path == "" } {
      continue
    }
    utl::teeStringBegin
    set status [catch { read_spef -name $corner $path } message]
    set problems [complaints [utl::teeStringEnd]]
    if { $status || [llength $problems] } {
      result 0 $name "does not read: [lindex [concat $problems [list $message]] 0]"
      continue
    }
    utl::redirectStringBegin
    report_parasitic_annotation -name $corner
    set report [utl::redirectStringEnd]
    if { ![regexp {Found (\d+) unannotated drivers} $report -> missing] || $drivers == 0 } {
      result 0 $name "no annotation report"
      continue
    }
    set share [expr { 100.0 * ($drivers - $missing) / $drivers }]
    result [expr { $share >= 99.0 }] $name [format "%.2f%% of %d drivers annotated (at least 99%%)" $share $drivers]
  }
}

if { $step == "constraints" } {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set name ${design}_${mode}_$corner.sdc

  # NETLIST AND CONSTRAINTS
  set netlist [view_file $design.v]
  set path [view_file $name]
  if { $netlist != "" && $path != "" } {
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    if { [catch { read_verilog $netlist; link_design $design } message] } {
      result 0 $name "the netlist does not link: $message"
    } else {
      utl::teeStringBegin
      set status [catch { read_sdc $path } message]
      set problems [complaints [utl::teeStringEnd]]
      set file [open $path]
      set text [read $file]
      close $file
      set clocks {}
      foreach clock [get_clocks -quiet *] {
        lappend clocks [get_name $clock]
      }
      set clocks [lsort $clocks]
      if { $status || [llength $problems] } {
        result 0 $name "[llength $problems] warnings or errors, first: [lindex [concat $problems [list $message]] 0]"
      } elseif { [string match "*-reference_pin*" $text] } {
        result 0 $name "a port delay still has a reference pin"
      } elseif { $clocks != {clk hclk} } {
        result 0 $name "clocks '$clocks', not clk and hclk"
      } else {
        set delays [regexp -all -line {^set_(input|output)_delay } $text]
        result 1 $name "read on the netlist, clocks $clocks, $delays port delays"
      }
    }
  }

  # SLOW AGAINST FAST
  # Every port delay holds its corner's mean clock arrival, which is later at
  # the slow corner, so each one must differ between the slow and fast files
  # by the same amount for every port of a clock. A file resolved at one
  # corner and copied to the other fails here.
  set label "Arrivals $mode slow and fast"
  set slow_path $views/${design}_${mode}_slow.sdc
  set fast_path $views/${design}_${mode}_fast.sdc
  if { $corner == "slow" && (![file isfile $slow_path] || ![file isfile $fast_path]) } {
    result 0 $label "no slow or no fast SDC"
  } elseif { $corner == "slow" } {
    set slow [port_delays $slow_path]
    set fast [port_delays $fast_path]
    set faults {}
    set shifts {}
    if { [dict size $slow] == 0 } {
      lappend faults "no port delays"
    }
    if { [lsort [dict keys $slow]] != [lsort [dict keys $fast]] } {
      lappend faults "the files constrain different ports"
    } else {
      set equal 0
      dict for {key delay} $slow {
        lassign $key command clock
        set shift [expr { [dict get $fast $key] - $delay }]
        if { $command == "set_input_delay" } {
          set shift [expr { -$shift }]
        }
        if { abs($shift) < 0.00005 } {
          incr equal
        }
        if { ![dict exists $shifts $clock] } {
          dict set shifts $clock $shift
        } elseif { abs($shift - [dict get $shifts $clock]) > 0.0002 } {
          lappend faults "the $clock delays move by different amounts"
        }
      }
      if { $equal } {
        lappend faults "$equal of [dict size $slow] port delays are equal"
      }
      dict for {clock shift} $shifts {
        if { $shift < -0.00005 } {
          lappend faults [format "%s arrives %.2f ps earlier at the slow corner" $clock [expr { -$shift }]]
        }
      }
    }
    set found {}
    dict for {clock shift} $shifts {
      lappend found [format "%s %.2f ps" $clock $shift]
    }
    if { [llength $faults] } {
      result 0 $label [join [lsort -unique $faults] ", "]
    } else {
      result 1 $label "[dict size $slow] port delays, later at slow by [join $found {, }]"
    }
  }
}

if { $step == "timing" } {
  set mode $::env(VIEWS_MODE)
  set name ${design}_${mode}_$corner.sdc
  set label "Port timing $mode $corner"

  # PORT PATHS AT THE OWN CORNER
  # The SDC is timed on the final database with the SPEF of its corner. Every
  # path from an input port and to an output port must have non-negative
  # setup and hold slack.
  set spef $views/${design}_$corner.spef
  set path $views/$name
  if { ![file isfile $spef] || [file size $spef] == 0 } {
    result 0 $label "no SPEF ${design}_$corner.spef"
  } elseif { ![file isfile $path] || [file size $path] == 0 } {
    result 0 $label "no SDC $name"
  } else {
    read_db $::env(VIEWS_ODB)
    if { [catch { read_spef $spef } message] } {
      result 0 $label "${design}_$corner.spef does not read: $message"
    } elseif { [catch { read_sdc $path } message] } {
      result 0 $label "$name does not read: $message"
    } else {
      set faults {}
      set found {}
      foreach {group ports} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
        foreach {check side} {setup max hold min} {
          set ends [find_timing_paths {*}$ports -path_delay $side -group_path_count 1 -sort_by_slack]
          if { [llength $ends] == 0 } {
            lappend faults "no $check path of the $group"
            continue
          }
          set worst [lindex $ends 0]
          set slack [get_property $worst slack]
          set pin [get_full_name [get_property $worst [expr { $group == "inputs" ? "startpoint" : "endpoint" }]]]
          lappend found [format "%s %s %+.1f ps (%s)" $group $check $slack $pin]
          if { $slack < 0 } {
            lappend faults [format "%s %s %+.1f ps at %s" $group $check $slack $pin]
          }
        }
      }
      if { [llength $faults] } {
        result 0 $label [join $faults ", "]
      } else {
        result 1 $label [join $found ", "]
      }
    }
  }
}

if { $failures } {
  puts "VIEWS CHECK FAIL: $step, $failures failed"
  exit 1
}
puts "VIEWS CHECK PASS: $step"
