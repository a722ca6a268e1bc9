# HOLD BUFFER CENSUS
# Counts, in one database, the hold buffers by what they serve, the scan
# links whose two flops hang on different leaf clock buffers, the placed
# cells and their area, and, given the sign-off run's per-instance power
# table, the power of each group. Fails when the hold buffers exceed
# CENSUS_MAX_HOLD, or when anything can't be read.
#
#   CENSUS_ODB       database to count
#   CENSUS_REPORT    report to write
#   CENSUS_MAX_HOLD  most hold buffers allowed
#   CENSUS_POWER     optional: power/instances.tsv of a sign-off run
#
# A hold buffer is a cell that the resizer's hold repair inserted: its name
# is hold<N> (RSZ names them so, at the tree and at global route).
source [file join [file dirname [info script]] .. flow netlist_trace.tcl]

set failures 0
proc line { text } {
  puts $text
  puts $::report $text
}
proc verdict { passed text } {
  line [format "%-5s %s" [expr { $passed ? "PASS" : "FAIL" }] $text]
  if { !$passed } {
    incr ::failures
  }
}
proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc is_hold_buffer { inst } {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc is_filler { master } {
  return [regexp {^(TAPCELL|FILLER|FILL|DECAP)} [$master getName]]
}

# The flop that drives a scan input, "port" for an input port, or "".
proc link_source { net } {
  set block [ord::get_db_block]
  set name [lindex [scan_source $net] 0]
  if { [$block findBTerm $name] != "NULL" } {
    return port
  }
  set inst [$block findInst $name]
  if { $inst != "NULL" && [is_flop $inst] } {
    return $inst
  }
  return ""
}

# The loads that a hold buffer serves: every pin reached forward through
# hold buffers.
proc served_loads { inst } {
  set loads {}
  set queue [list $inst]
  while { [llength $queue] > 0 } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach out [$current getITerms] {
      if { ![$out isOutputSignal] || [$out getNet] == "NULL" } {
        continue
      }
      foreach bterm [[$out getNet] getBTerms] {
        lappend loads [list port [$bterm getName]]
      }
      foreach iterm [[$out getNet] getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [is_hold_buffer $load] } {
          lappend queue $load
        } else {
          lappend loads [list pin $iterm]
        }
      }
    }
  }
  return $loads
}

proc class_of { inst } {
  if { [link_source [[single_input $inst] getNet]] eq "port" } {
    return input_port
  }
  set classes {}
  foreach load [served_loads $inst] {
    if { [lindex $load 0] eq "port" } {
      lappend classes output_port
      continue
    }
    set iterm [lindex $load 1]
    set owner [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [[$owner getMaster] isBlock] } {
      lappend classes macro
    } elseif { [is_flop $owner] && $pin eq "SI" } {
      lappend classes scan_link
    } elseif { [is_flop $owner] } {
      lappend classes register_data
    } else {
      lappend classes logic
    }
  }
  foreach class {scan_link register_data macro output_port logic} {
    if { $class in $classes } {
      return $class
    }
  }
  return unloaded
}

set report [open [expr { [info exists ::env(CENSUS_REPORT)] ? $::env(CENSUS_REPORT) : "/dev/null" }] w]

set status [catch {
  set max_hold [setting CENSUS_MAX_HOLD]
  read_db [setting CENSUS_ODB]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  line "database [setting CENSUS_ODB]"

  # PLACED CELLS AND AREA
  set placed 0
  set area 0.0
  set hold_cells {}
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [is_filler $master] } {
      continue
    }
    incr placed
    set cell_area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    set area [expr { $area + $cell_area }]
    if { [is_hold_buffer $inst] } {
      lappend hold_cells $inst
      set hold_area [expr { $hold_area + $cell_area }]
    }
  }
  line [format "placed cells %d (no tap, fill or decap), area %.1f um2" $placed $area]
  line [format "hold buffers %d, area %.1f um2" [llength $hold_cells] $hold_area]

  # HOLD BUFFERS BY CLASS
  set by_class [dict create]
  set class_of_inst [dict create]
  foreach inst $hold_cells {
    set class [class_of $inst]
    dict incr by_class $class
    dict set class_of_inst [$inst getName] $class
  }
  foreach class {scan_link input_port register_data macro output_port logic unloaded} {
    line [format "  %-14s %6d" $class [expr { [dict exists $by_class $class] ? [dict get $by_class $class] : 0 }]]
  }
  # Scan-link buffers split by whether the link's two flops share a leaf.
  set same 0
  set across 0
  foreach inst $hold_cells {
    if { [dict get $class_of_inst [$inst getName]] ne "scan_link" } {
      continue
    }
    set source [link_source [[single_input $inst] getNet]]
    set load ""
    foreach item [served_loads $inst] {
      if { [lindex $item 0] eq "pin" && [[[lindex $item 1] getMTerm] getName] eq "SI" } {
        set load [[lindex $item 1] getInst]
      }
    }
    if { $source ni {"" port} && $load ne "" && [leaf_buffer $source] eq [leaf_buffer $load] } {
      incr same
    } else {
      incr across
    }
  }
  line [format "  scan-link buffers on links within one leaf %d, across leaves or from a port %d" $same $across]

  # SCAN LINKS ACROSS LEAVES
  set links 0
  set cross 0
  set port_links 0
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    dict set leaves [leaf_buffer $inst] 1
    set net [[$inst findITerm SI] getNet]
    set source [link_source $net]
    if { $source eq "port" } {
      incr port_links
    } elseif { $source ne "" } {
      incr links
      if { [leaf_buffer $source] ne [leaf_buffer $inst] } {
        incr cross
      }
    } else {
      error "scan input of [$inst getName] comes from [lindex [scan_source $net] 0]"
    }
  }
  line [format "scan links %d between flops (%d from ports), %d across leaf buffers, %d leaf buffers" \
    $links $port_links $cross [dict size $leaves]]

  # POWER BY GROUP
  if { [info exists ::env(CENSUS_POWER)] && $::env(CENSUS_POWER) ne "" } {
    set file [open $::env(CENSUS_POWER)]
    gets $file header
    if { $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
      error "unexpected header in $::env(CENSUS_POWER): $header"
    }
    set power [dict create]
    set matched 0
    while { [gets $file row] >= 0 } {
      set fields [split $row "\t"]
      if { [llength $fields] != 6 } {
        error "unparsed power row: $row"
      }
      set name [lindex $fields 0]
      set total [lindex $fields 5]
      if { [dict exists $class_of_inst $name] } {
        dict set power hold_$name $total
        incr matched
      }
      dict set power all [expr { ([dict exists $power all] ? [dict get $power all] : 0.0) + $total }]
    }
    close $file
    if { $matched != [llength $hold_cells] } {
      error "$matched of [llength $hold_cells] hold buffers found in $::env(CENSUS_POWER)"
    }
    set hold_power 0.0
    foreach inst $hold_cells {
      set hold_power [expr { $hold_power + [dict get $power hold_[$inst getName]] }]
    }
    line [format "power of the hold buffers %.3f mW of %.3f mW in the table" \
      [expr { $hold_power * 1e3 }] [expr { [dict get $power all] * 1e3 }]]
  }

  verdict [expr { [llength $hold_cells] <= $max_hold }] \
    "hold buffers [llength $hold_cells] (at most $max_hold)"
} message]

if { $status } {
  line "FAIL  census did not complete: $message"
  incr failures
}
line [expr { $failures > 0 ? "HOLD CENSUS FAIL" : "HOLD CENSUS PASS" }]
close $report
exit [expr { $failures > 0 }]
