# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now. The flow clears SDC_FILE before this step.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
