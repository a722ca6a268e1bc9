set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc bit_order { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] } {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Pins of a group alternate between two layers, each on its own track grid.
proc spread_pins { names edge first last layers } {
  set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
  set widths {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
  set pin_length 0.192
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $names]
  set step [expr { ($last - $first) / max($count - 1, 1) }]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    lassign [dict get $tracks $layer] offset pitch
    set width [dict get $widths $layer]
    set along [expr { $first + $index * $step }]
    set along [expr { $offset + round(($along - $offset) / $pitch) * $pitch }]
    switch $edge {
      north {
        set location [list $along [expr { [$die yMax] / double($dbu) }]]
        set size [list $width $pin_length]
      }
      south {
        set location [list $along [expr { [$die yMin] / double($dbu) }]]
        set size [list $width $pin_length]
      }
      west {
        set location [list [expr { [$die xMin] / double($dbu) }] $along]
        set size [list $pin_length $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

proc macro_box { name } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "*$name*" [$inst getName]] } {
      return [$inst getBBox]
    }
  }
  utl::error FLW 930 "No macro matching $name."
}

# STREAMS OVER AND UNDER THE CENTRE
# The stream pins keep 20 um clear of the pose banks, whose pin edges face
# the centre and carry 520 pins each.
set centre_left [expr { [[macro_box u_pose_bank0] xMax] / double($dbu) + 20.0 }]
set centre_right [expr { [[macro_box u_pose_bank1] xMin] / double($dbu) - 20.0 }]

set data [bit_order {s_axis_tdata*}]
set north [concat [lrange $data 0 63] {s_axis_tvalid s_axis_tlast s_axis_tready} [lrange $data 64 end]]
spread_pins $north north $centre_left $centre_right {M5 M7}

set data [bit_order {m_axis_tdata*}]
set south [concat [lrange $data 0 63] {m_axis_tvalid m_axis_tlast m_axis_tready} [lrange $data 64 end]]
spread_pins $south south $centre_left $centre_right {M5 M7}

# WEST EDGE
# From the south upwards: scan, compute clock and reset, fabric clock and
# reset, then the AHB-Lite slave. The band ends 2 um under the lowest macro
# at this end.
set macro_bottom [expr { [[macro_box u_obs_buf0] yMin] / double($dbu) }]
set west_first [expr { [$core yMin] / double($dbu) + 1.0 }]
set west_last [expr { $macro_bottom - $::env(MACRO_ROWS_HALO_Y) - 2.0 }]

set west [concat [bit_order {scan_out*}] [bit_order {scan_in*}] {scan_en clk rst_n hclk hresetn} \
  [bit_order {ahb_h*}]]
spread_pins $west west $west_first $west_last {M4 M6}

set unplaced {}
foreach bterm [$block getBTerms] {
  if { [lsearch -exact [concat $north $south $west] [$bterm getName]] < 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 931 "Ports without a place in the pin plan: $unplaced"
}
