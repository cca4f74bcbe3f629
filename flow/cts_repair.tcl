# timing repair behind the tree
# The flow drops SDC_FILE before this step, so the constraints are read again
# from their own variable with the tree marked as built.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
