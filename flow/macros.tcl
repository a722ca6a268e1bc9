set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_top [$core yMax]
set channel [expr { round($::env(MACRO_CHANNEL) * $dbu) }]

proc find_macro { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "*$name*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 920 "Expected one macro matching $name, found [llength $found]."
  }
  return [lindex $found 0]
}

# The macro pins sit on the M4 tracks (pitch 48 nm from the die origin) only
# when the macro origin is a multiple of that pitch, so the row is lowered to
# the nearest multiple under the core's top edge.
set m4_pitch [expr { round(0.048 * $dbu) }]

# MACRO ROW
# The kit macros have their pins on the left edge, so the west group is
# mirrored (MY) and every pin edge faces the centre. Each east macro mirrors
# its west twin about the core's centre line.
set x $core_left
foreach name {u_obs_buf0 u_lm_bank0 u_pose_bank0} {
  set inst [find_macro $name]
  set master [$inst getMaster]
  set width [$master getWidth]
  set y [expr { (($core_top - [$master getHeight]) / $m4_pitch) * $m4_pitch }]
  place_macro -macro_name [$inst getName] -orientation MY -exact \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]

  set mirror [find_macro [string map {0 1} $name]]
  set mirror_x [expr { $core_left + $core_right - $x - $width }]
  place_macro -macro_name [$mirror getName] -orientation R0 -exact \
    -location [list [expr { double($mirror_x) / $dbu }] [expr { double($y) / $dbu }]]

  set x [expr { $x + $width + $channel }]
}
