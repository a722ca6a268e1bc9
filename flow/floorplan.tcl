# SYNTHESIS BUFFERS
# They are removed before the area is taken, and placement buffers what it
# needs. The stock step would resize for minutes before anything is placed.
remove_buffers

# SYNTHESIZED AREA
# Flops are swapped for their scan twins right after this stage, so they are
# counted at the scan flop's area.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set tallest_macro 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [regsub {^DFFHQN(x[0-9])} $master_name {SDFH\1} scan_name] } {
    set master [$db findMaster $scan_name]
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    set tallest_macro [expr { max($tallest_macro, double([$master getHeight]) / $dbu) }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# OUTLINE
# The core is sized so that cells and macros fill the target share of it,
# with whole rows and a width of exactly aspect times the height.
set utilization $::env(OUTLINE_UTILIZATION)
set aspect $::env(OUTLINE_ASPECT)
set margin $::env(OUTLINE_MARGIN)
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set row_height [expr { double([$site getHeight]) / $dbu }]
set core_target [expr { ($cell_area + $macro_area) / $utilization }]
set rows [expr { round(sqrt($core_target / $aspect) / $row_height) }]
if { [info exists ::env(OUTLINE_ROWS)] && $::env(OUTLINE_ROWS) ne "" } {
  set rows $::env(OUTLINE_ROWS)
}
set core_height [expr { $rows * $row_height }]
set core_width [expr { $aspect * $core_height }]

if { $core_height <= $tallest_macro } {
  utl::error FLW 901 "Core height $core_height um does not hold the $tallest_macro um macros."
}

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr { 2 * $margin + $core_width }] [expr { 2 * $margin + $core_height }]]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows), utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $rows \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
