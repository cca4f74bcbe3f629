# setup repair on the placement, both corners loaded
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_tns
report_wns
