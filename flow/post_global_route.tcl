# ANTENNAS
# The SRAM LEFs carry gate areas on their inputs, so their nets are repaired
# too. A margin of 30% keeps them clean once the detailed routes differ.
repair_antennas -iterations 5 -ratio_margin 30

# The repair splits some long nets with buffers, whose inputs can then see
# slow edges, so the slew and load limits are repaired once more.
#
# The SDC holds test_mode by case analysis, and timing then computes no slew
# on the nets that it holds constant, so their limits go unrepaired: run r08
# read 0.86 ns against 0.75 on the test_mode tree at sign-off, where the flow
# read none. Its transitions are real when the tester changes mode, so the
# case analysis is lifted for this repair, which changes no timing path.
set held [get_ports test_mode]
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis $held
repair_design
set_case_analysis 0 $held
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
