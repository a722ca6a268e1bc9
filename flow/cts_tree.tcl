set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRE ESTIMATE
# The platform estimates every clock wire at 51 ohm/um. Clock nets are routed
# on M4 and above, at 12 to 20 ohm/um, so the builder and the repair after it
# take M5's figures.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# SRAM CLOCK PINS
# The builder would give the macros a tree of their own and balance it
# against the registers only coarsely. Their clock pins are taken off the
# clock net here, and cts_repair.tcl hangs each on the register tree.
set ::macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] } {
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] \
          [get_name $clock]]
        $iterm disconnect
      }
    }
  }
}
utl::info FLW 950 "Took [llength $::macro_clock_pins] macro clock pins off the clock nets."

# TREE SHAPE
# Both clocks enter at the west edge, and the compute clock crosses most of
# the strip to its farthest registers. The root and the trunk use the
# strongest buffers, with one every CTS_BUFFER_DISTANCE um of M5.
set east_most 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set east_most [expr { max($east_most, [[$inst getBBox] xMax]) }]
  }
}
utl::info FLW 951 [format "Farthest register %.1f um from the west edge." \
  [expr { double($east_most - [[$block getDieArea] xMin]) / $dbu }]]

set ::env(CTS_ARGS) [list \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_LEAF_SINKS) \
  -sink_clustering_max_diameter $::env(CTS_LEAF_DIAMETER) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFER) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_TRUNK_BUFFERS) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets]
