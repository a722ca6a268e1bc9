# EXTRACTED PARASITICS AT EACH CORNER
# The stock report reads the SPEF once. Read for each corner, the fast-corner
# hold agrees with sign-off's.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# SLACK AND LIMITS
set summary [open $::env(REPORTS_DIR)/6_final_timing.txt w]
foreach corner {slow fast} {
  set line [format "%s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  utl::info FLW 970 $line
  puts $summary $line
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout
report_clock_latency -include_internal_latency -digits 1
