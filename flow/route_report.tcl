# SLEW AFTER THE TIMING REPAIR
# The stock step repairs slews (with SLEW_MARGIN) before it repairs timing,
# and the timing repair resizes and buffers without that margin. In the
# layout of release 1.3 it left one net at 313 ps on this estimate (limit
# 320 ps at SS), which extraction put at 358 ps and sign-off failed. Slews
# are repaired once more here, with the same margin, and the changed cells
# are legalized and their nets routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing

# SLACK ON GLOBAL-ROUTE PARASITICS
foreach corner {slow fast} {
  utl::info FLW 960 [format "Global route, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
