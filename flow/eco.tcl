# ECO ON THE ROUTED DATABASE: CHOICE OF SWAPS
# Reads the routed database, extracts it, and chooses threshold-voltage
# swaps for what is left of slew, setup and hold on the extracted
# parasitics: a cell becomes its LVT or SLVT twin, which has the same
# outline and pins, so no wire moves and no net is routed again. Writes the
# swaps to 5_eco_swaps.txt; flow/eco_apply.tcl makes them on a fresh copy
# of the database. This session writes no database, because extraction
# drops the router's patches from the wires in memory.
#
# A first version re-routed touched nets with global_route
# -start_incremental and detailed_route on a loaded database; the router
# then took every net as new (1.1 million violations at 30% of its first
# pass, 31 GB on 4 threads). The resizer's own swaps (repair_timing
# -sequence vt_swap) crash in the global router's callback unless that is
# started. A database written after extraction lost its patches (23,012
# M2 minimum-area markers at sign-off).
source [file join [file dirname [info script]] eco_load.tcl]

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

# The twin of a master in the other threshold voltage (LVT for SLVT and
# the reverse), if it has the same outline and pins.
proc twin { master } {
  set name [$master getName]
  if { [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name] == 0 &&
       [regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin_name] == 0 } {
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

proc is_fast { inst } {
  return [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
}

proc swap { inst } {
  set other [twin [$inst getMaster]]
  if { $other == "NULL" } {
    return 0
  }
  $inst swapMaster $other
  return 1
}

# The swaps kept, as instance and final master.
proc chosen_swaps { } {
  set result {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::masters_before $name] && [dict get $::masters_before $name] ne [[$inst getMaster] getName] } {
      lappend result [list $name [[$inst getMaster] getName]]
    }
  }
  return $result
}

# The worst path to an endpoint pin, and its slack.
proc endpoint_slack { pin kind } {
  set paths [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
  if { [llength $paths] == 0 } {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# The database instance of a pin, or NULL for a port.
proc pin_instance { pin } {
  if { [catch { set cells [get_cells -quiet -of_objects $pin] }] || $cells eq "" } {
    return "NULL"
  }
  return [sta::sta_to_db_inst $cells]
}

# The database instances on a path's data part (the path's own points;
# clock buffers of the launch are not among them).
proc path_instances { path } {
  set result {}
  foreach point [get_property $path points] {
    set inst [pin_instance [get_property $point pin]]
    if { $inst != "NULL" && [lsearch -exact $result $inst] < 0 } {
      lappend result $inst
    }
  }
  return $result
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

report_check_types -max_slew -max_capacitance -violators

set setup_margin [setting ECO_SETUP_MARGIN]
set swaps 0
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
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
    set inst [pin_instance $driver]
    if { $inst != "NULL" && ![is_fast $inst] && [swap $inst] } {
      incr swaps
    }
  }
}

# SETUP
# The LVT cell with the largest delay on the worst path takes its SLVT twin,
# until every path has the margin or its path has no LVT cell left.
set setup_swaps 0
set given_up {}
for { set round 0 } { $round < 400 } { incr round } {
  set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -slack_max $setup_margin -sort_by_slack] {
    if { [lsearch -exact $given_up [get_full_name [get_property $path endpoint]]] < 0 } {
      set worst $path
      break
    }
  }
  if { $worst eq "" } {
    break
  }
  set best "NULL"
  set best_delay -1
  set previous 0
  foreach point [get_property $worst points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    set inst [pin_instance $pin]
    if { $inst != "NULL" && [get_property $pin direction] == "output" } {
      if { ![is_fast $inst] && [twin [$inst getMaster]] != "NULL" &&
           $arrival - $previous > $best_delay } {
        set best $inst
        set best_delay [expr { $arrival - $previous }]
      }
    }
    set previous $arrival
  }
  if { $best == "NULL" } {
    lappend given_up [get_full_name [get_property $worst endpoint]]
    continue
  }
  swap $best
  incr setup_swaps
}
utl::info FLW 983 "ECO: $setup_swaps setup swaps; [llength $given_up] endpoints left with no LVT cell to swap."

# HOLD
# On each path under the hold margin, each cell of the data part and the
# capturing register is tried in its other threshold voltage. A swap stays
# when the endpoint gains and neither setup nor hold gets worse elsewhere.
set hold_margin [setting ECO_HOLD_MARGIN]
set hold_swaps 0
# Paths are asked for again after every swap, since a swap frees the ones
# found before it.
foreach corner {fast slow} {
  set done {}
  for { set round 0 } { $round < 200 } { incr round } {
    set endpoint ""
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 50 -slack_max $hold_margin] {
      set name [get_full_name [get_property $path endpoint]]
      if { [lsearch -exact $done $name] < 0 } {
        set endpoint [get_property $path endpoint]
        set candidates [path_instances $path]
        break
      }
    }
    if { $endpoint eq "" } {
      break
    }
    lappend done [get_full_name $endpoint]
    set capture [pin_instance $endpoint]
    if { $capture != "NULL" && [lsearch -exact $candidates $capture] < 0 } {
      lappend candidates $capture
    }
    # The leaf buffer of the capturing register, or the buffers of an SRAM's
    # own clock branch (each driving only the next, up to the branch's tap):
    # in SLVT they clock the registers or the SRAM earlier, which the checks
    # below weigh against setup and against the hold of the paths that start
    # there. The SRAMs' write-data pins need 50 ps of hold, and on the layout
    # of e95aa14 one of them missed by 0.2 ps at FF with no data-path cell
    # left that a swap slows down; the last buffer alone gave 1.7 ps.
    if { $capture != "NULL" } {
      foreach clock_pin {CLK clk} {
        set clock_iterm [$capture findITerm $clock_pin]
        if { $clock_iterm == "NULL" || [$clock_iterm getNet] == "NULL" } {
          continue
        }
        set leaf [[[$clock_iterm getNet] getFirstOutput] getInst]
        while { [string match BUF* [[$leaf getMaster] getName]] } {
          if { ![is_fast $leaf] } {
            lappend candidates $leaf
          }
          if { [[$capture getMaster] isBlock] == 0 } {
            break
          }
          set input_net [[$leaf findITerm A] getNet]
          if { $input_net == "NULL" || [llength [$input_net getITerms]] != 2 ||
               [$input_net getFirstOutput] == "NULL" } {
            break
          }
          set leaf [[$input_net getFirstOutput] getInst]
        }
        break
      }
    }
    foreach inst $candidates {
      set before_end [endpoint_slack $endpoint min]
      if { $before_end >= $hold_margin } {
        break
      }
      set before_setup [worst_slack -max]
      set before_hold [worst_slack -min]
      if { ![swap $inst] } {
        continue
      }
      set after_end [endpoint_slack $endpoint min]
      set after_setup [worst_slack -max]
      set after_hold [worst_slack -min]
      if { $after_end > $before_end && $after_setup >= min($before_setup, $setup_margin) &&
           $after_hold >= min($before_hold, $after_end) } {
        incr hold_swaps
        utl::info FLW 984 [format "ECO: %s to %s, hold at %s %.2f to %.2f ps." [$inst getName] \
          [[$inst getMaster] getName] [get_full_name $endpoint] $before_end $after_end]
      } else {
        swap $inst
      }
    }
  }
}
utl::info FLW 985 "ECO: $hold_swaps hold swaps."

# SWAP LIST
set swaps_file [open $::env(RESULTS_DIR)/5_eco_swaps.txt w]
puts $swaps_file "# instance master, written by flow/eco.tcl"
set chosen [chosen_swaps]
foreach entry $chosen {
  puts $swaps_file [join $entry " "]
}
close $swaps_file
utl::info FLW 982 "ECO: $swaps slew swaps, $setup_swaps setup swaps, $hold_swaps hold swaps; [llength $chosen] instances change master."
slack_line "With the swaps"
report_check_types -max_slew -max_capacitance -violators
