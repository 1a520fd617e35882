# ANTENNAS
# The SRAM LEFs carry gate areas on their inputs, so their nets are repaired
# too. A margin of 30% keeps them clean once the detailed routes differ.
repair_antennas -iterations 5 -ratio_margin 30

# The repair splits some long nets with buffers, whose inputs can then see
# slow edges, so the slew and load limits are repaired once more.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
