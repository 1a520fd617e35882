# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now. The flow clears SDC_FILE before this step. With
# ESTIMATE_BEFORE_SDC the wires are estimated first, so that the SDC takes
# as its reference the register nearest the mean with its wires, as sign-off
# does with its extraction; taken before the wires, the reference stood
# 0.05 ns off the mean on the global routes (run r32).
if { [env_var_equals ESTIMATE_BEFORE_SDC 1] } {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# REPAIR
if { [env_var_equals WORKLOAD_POWER 1] } {
  source [file join [file dirname [info script]] .. tools power_test.tcl]
}
estimate_parasitics -placement
repair_timing_helper

# ROOT DELAY
# The chain at the root delays every sink of the clock alike, and the port
# budgets follow the registers' mean arrival, so it goes in after the repair.
# Only the derates on the added delay reach the ports' paths, about 0.1 ns
# for each ns at the slow corner, which took the derivative's tree-stage
# hold to +0.14 ns (run r44).
if { [env_var_exists_and_non_empty CLOCK_ROOT_DELAY] } {
  source [file join [file dirname [info script]] root_delay.tcl]
}
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
