# REPAIR MARGINS AT GLOBAL ROUTE
# The hold repair here takes back up to 21 ps of setup, and detailed routing
# gave back only 2 ps, so setup is repaired to 30 ps at this stage. Slews
# are held 20% under the Liberty limit, because extraction put eight data
# pins up to 10% over it where the global-route estimate had them under.
set ::env(SETUP_SLACK_MARGIN) 30
set ::env(SLEW_MARGIN) 20

# LEGALIZATION REACH
# On the outline of 303 rows the slew repair here placed two wire buffers
# where no free site lay within the legalizer's default reach (500 sites and
# 100 rows), and the stage stopped with DPL-0036. The legalizer of this
# session may move a cell up to 100 um across and 40 um up or down.
if { [info commands ::detailed_placement_default] eq "" } {
  rename ::detailed_placement ::detailed_placement_default
  proc ::detailed_placement { args } {
    ::detailed_placement_default -max_displacement {100 40} {*}$args
  }
}
