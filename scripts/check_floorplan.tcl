# TARGETS
set target_utilization 46.0
set utilization_tolerance 0.5
set target_aspect 5.0
set aspect_tolerance 0.01
set slvt_limit 32.0
set chain_limit 1000
set top_signal_layer M7
set supply_layers {M8 M9}
set west_macros {u_obs_buf0 u_lm_bank0 u_pose_bank0}
set east_macros {u_pose_bank1 u_lm_bank1 u_obs_buf1}
set min_keepout 1.0
set min_row_width 14.0

source [file join [file dirname [info script]] .. flow netlist_trace.tcl]

set failures 0
proc result { ok item figure } {
  global failures
  if { $ok } {
    puts [format "PASS  %-28s %s" $item $figure]
  } else {
    puts [format "FAIL  %-28s %s" $item $figure]
    incr failures
  }
}

proc read_settings { path } {
  set settings [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*include\s+\S*/(\S+)\s*$} $line -> included] } {
      set settings [dict merge $settings [read_settings [file join [file dirname $path] $included]]]
    } elseif { [regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc layer_number { name } {
  if { ![regexp {^M(\d+)$} $name -> number] } {
    return 99
  }
  return $number
}

proc inside_keepout { box keepouts } {
  set count 0
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if { [$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top } {
      incr count
    }
  }
  return $count
}

proc microns { value } {
  global dbu
  return [expr { double($value) / $dbu }]
}

# Scan inputs and scan output ports on a net, also behind buffers and
# inverters.
proc chain_loads { net } {
  set loads {}
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_flop $inst] } {
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend loads $iterm
      }
    } elseif { [single_input $inst] != "NULL" ||
               ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] == "A") } {
      # Buffers, inverters, and the AND2 that passes a chain's end to its
      # scan output on A while scan_en is high.
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          set loads [concat $loads [chain_loads [$out getNet]]]
        }
      }
    }
  }
  return $loads
}

proc check { } {
  global env dbu target_utilization utilization_tolerance target_aspect aspect_tolerance
  global slvt_limit chain_limit top_signal_layer supply_layers west_macros east_macros
  global min_keepout min_row_width

  set settings [read_settings $env(FLOW_CONFIG)]

  # UTILIZATION AT THE FLOORPLAN
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $env(FLOORPLAN_ODB)
  set floorplan [[$floorplan_db getChip] getBlock]
  set dbu [$floorplan getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_WELLTAP" || [string match TAPCELL* [$master getName]] } {
      continue
    }
    set area [expr { $area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
  set core [$floorplan getCoreArea]
  set utilization [expr { 100.0 * $area / ([microns [$core dx]] * [microns [$core dy]]) }]
  result [expr { abs($utilization - $target_utilization) <= $utilization_tolerance }] \
    "utilization at floorplan" [format "%.2f %% (target %.0f %%)" $utilization $target_utilization]
  set setting [expr { 100.0 * [dict get $settings OUTLINE_UTILIZATION] }]
  result [expr { abs($setting - $target_utilization) < 0.01 }] "utilization setting" \
    [format "%.2f %%" $setting]

  # OUTLINE
  read_db $env(PLACED_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set aspect [expr { double([$core dx]) / [$core dy] }]
  result [expr { abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance }] "core aspect ratio" \
    [format "%.3f (%.2f x %.2f um)" $aspect [microns [$core dx]] [microns [$core dy]]]

  # MACRO ROW
  set found_macros [dict create]
  foreach name [concat $west_macros $east_macros] {
    set found {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] && [string match "*$name*" [$inst getName]] } {
        lappend found $inst
      }
    }
    result [expr { [llength $found] == 1 }] "macro $name" "[llength $found] found"
    if { [llength $found] == 1 } {
      dict set found_macros $name [lindex $found 0]
    }
  }
  set macros [dict values $found_macros]

  set keepout_x [dict get $settings MACRO_ROWS_HALO_X]
  set keepout_y [dict get $settings MACRO_ROWS_HALO_Y]
  result [expr { $keepout_x >= $min_keepout && $keepout_y >= $min_keepout }] "macro keep-out setting" \
    "$keepout_x x $keepout_y um"
  dict for {name inst} $found_macros {
    set box [$inst getBBox]
    set wanted [expr { [lsearch $west_macros $name] >= 0 ? "MY" : "R0" }]
    result [expr { [$inst getOrient] == $wanted }] "orientation $name" "[$inst getOrient] (wanted $wanted)"
    set gap [microns [expr { [$core yMax] - [$box yMax] }]]
    result [expr { $gap >= 0 && $gap < 0.1 }] "north row $name" [format "%.3f um under the core edge" $gap]
    set legal [expr { [$inst isFixed] && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] }]
    result $legal "placement $name" "[$inst getPlacementStatus], inside the core"
  }

  if { [llength $macros] == 6 } {
    set order {}
    foreach inst $macros {
      lappend order [list [[$inst getBBox] xMin] $inst]
    }
    set west_to_east {}
    foreach item [lsort -integer -index 0 $order] {
      lappend west_to_east [lindex $item 1]
    }
    result [expr { $west_to_east == $macros }] "macro order" \
      [join [lmap inst $west_to_east { lindex [split [$inst getName] "/."] end-1 }] " "]

    set centre2 [expr { [$core xMin] + [$core xMax] }]
    foreach west $west_macros east [lreverse $east_macros] {
      set west_box [[dict get $found_macros $west] getBBox]
      set east_box [[dict get $found_macros $east] getBBox]
      set offset [expr { [$west_box xMin] + [$east_box xMax] - $centre2 }]
      set ok [expr { $offset == 0 && [$west_box yMin] == [$east_box yMin] }]
      result $ok "symmetry $west $east" [format "%.3f um off" [microns $offset]]
    }
  }

  # KEEP-OUTS AND ROWS
  set halo_x [expr { round($keepout_x * $dbu) - 1 }]
  set halo_y [expr { round($keepout_y * $dbu) - 1 }]
  set intruders 0
  set short_rows 0
  set keepouts {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
      [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [microns [$box dx]] < $min_row_width } {
      incr short_rows
    }
    set intruders [expr { $intruders + [inside_keepout $box $keepouts] }]
  }
  result [expr { $intruders == 0 }] "macro keep-outs" "$intruders rows inside"
  result [expr { $short_rows == 0 }] "rows of 14 um or more" "$short_rows shorter"

  # PINS
  # Stream pins belong between the pose banks, or on the whole edge when a
  # bank is missing.
  set centre_left [$core xMin]
  set centre_right [$core xMax]
  if { [dict exists $found_macros u_pose_bank0] && [dict exists $found_macros u_pose_bank1] } {
    set centre_left [[[dict get $found_macros u_pose_bank0] getBBox] xMax]
    set centre_right [[[dict get $found_macros u_pose_bank1] getBBox] xMin]
  }
  set misplaced {}
  set wrong_layer {}
  set supply_pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { $type == "POWER" || $type == "GROUND" } {
          incr supply_pins
          if { $layer != "M9" } {
            lappend wrong_layer "$name:$layer"
          }
          continue
        }
        if { [string match s_axis_* $name] } {
          set side [expr { [$box yMax] == [$die yMax] && [$box xMin] >= $centre_left
                           && [$box xMax] <= $centre_right }]
          set layers {M5 M7}
        } elseif { [string match m_axis_* $name] } {
          set side [expr { [$box yMin] == [$die yMin] && [$box xMin] >= $centre_left
                           && [$box xMax] <= $centre_right }]
          set layers {M5 M7}
        } else {
          set side [expr { [$box xMin] == [$die xMin] }]
          set layers {M4 M6}
        }
        if { !$side } {
          lappend misplaced $name
        }
        if { [lsearch $layers $layer] < 0 } {
          lappend wrong_layer "$name:$layer"
        }
      }
    }
    if { [llength [$bterm getBPins]] == 0 && $type != "POWER" && $type != "GROUND" } {
      lappend misplaced $name
    }
  }
  result [expr { [llength $misplaced] == 0 }] "pin sides" \
    "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
  result [expr { [llength $wrong_layer] == 0 && $supply_pins > 0 }] "pin layers" \
    "[llength $wrong_layer] on a wrong layer [lrange $wrong_layer 0 4], $supply_pins supply pins"

  # ROUTING LAYERS
  set top_setting [dict get $settings MAX_ROUTING_LAYER]
  result [expr { $top_setting == $top_signal_layer }] "signal routing layers" \
    "[dict get $settings MIN_ROUTING_LAYER] to $top_setting"
  set high_signal 0
  set supply_shapes [dict create]
  foreach net [$block getNets] {
    set supply [expr { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" }]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if { $layer == "NULL" } {
          continue
        }
        set number [layer_number [$layer getName]]
        if { $supply } {
          dict incr supply_shapes [$layer getName]
        } elseif { $number > [layer_number $top_signal_layer] } {
          incr high_signal
        }
      }
    }
  }
  set missing {}
  foreach layer $supply_layers {
    if { ![dict exists $supply_shapes $layer] } {
      lappend missing $layer
    }
  }
  result [expr { $high_signal == 0 }] "signals on M1 to M7" "$high_signal signal shapes above $top_signal_layer"
  result [expr { [llength $missing] == 0 }] "supply straps on M8 and M9" "missing: [join $missing]"

  # SCAN CHAINS
  set domains [dict create]
  set flops 0
  foreach inst [$block getInsts] {
    if { [is_flop $inst] } {
      incr flops
      dict set domains [$inst getName] [clock_port [$inst findITerm CLK]]
    }
  }
  set chained [dict create]
  set index 0
  set traced {}
  while { [set scan_in [$block findBTerm "scan_in\[$index\]"]] != "NULL" } {
    set order {}
    set chain_domains [dict create]
    set net [$scan_in getNet]
    set end ""
    while { $net != "NULL" } {
      set loads [chain_loads $net]
      if { [llength $loads] != 1 } {
        set end "[llength $loads] scan loads after [llength $order] flops"
        break
      }
      set load [lindex $loads 0]
      if { [$load getName] == "scan_out\[$index\]" } {
        set end "scan_out"
        break
      }
      if { [string match "scan_out*" [$load getName]] } {
        set end "wrong port [$load getName]"
        break
      }
      set inst [$load getInst]
      if { [dict exists $chained [$inst getName]] } {
        set end "flop [$inst getName] met twice"
        break
      }
      dict set chained [$inst getName] $index
      lappend order [$inst getName]
      dict set chain_domains [dict get $domains [$inst getName]] 1
      set net [[$inst findITerm QN] getNet]
    }
    set wanted [expr { $index == 0 ? "hclk" : "clk" }]
    set last_crosses [expr { [llength $order] > 0 && [takes_crossing [$block findInst [lindex $order end]] $domains] }]
    set ok [expr { $end == "scan_out" && [llength $order] > 0 && [llength $order] <= $chain_limit
                   && [dict keys $chain_domains] == $wanted && !$last_crosses }]
    result $ok "scan chain $index" \
      "[llength $order] flops, domain [dict keys $chain_domains] (wanted $wanted), ends at $end[expr { $last_crosses ? " after a crossing flop" : "" }]"
    lappend traced $order
    incr index
  }
  result [expr { $index > 0 && [dict size $chained] == $flops }] "every flop in a chain" \
    "[dict size $chained] of $flops flops in $index chains"

  if { [file exists $env(SCAN_CHAIN_FILE)] } {
    set listed {}
    set file [open $env(SCAN_CHAIN_FILE)]
    foreach line [split [read $file] "\n"] {
      if { [regexp {^chain } $line] } {
        lappend listed {}
      } elseif { [regexp {^\s+(\S+)$} $line -> name] } {
        lset listed end [concat [lindex $listed end] [list $name]]
      }
    }
    close $file
    result [expr { $listed == $traced }] "chain order file" "[llength $listed] chains listed"
  } else {
    result 0 "chain order file" "missing $env(SCAN_CHAIN_FILE)"
  }

  # THRESHOLD VOLTAGES
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] ||
         [string match DECAP* [$master getName]] } {
      continue
    }
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
  set share [expr { 100.0 * $slvt / max($cells, 1) }]
  result [expr { $cells > 0 && $share <= $slvt_limit }] "SLVT share" \
    [format "%.1f %% of %d cells (limit %.0f %%)" $share $cells $slvt_limit]
}

if { [catch { check } message] } {
  puts "FAIL  could not complete the check: $message"
  exit 1
}
if { $failures > 0 } {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
