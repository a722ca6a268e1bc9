# SETUP REPAIR AFTER DETAILED PLACEMENT
# Hold waits for the clock tree. The slow corner sets every setup path here.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
