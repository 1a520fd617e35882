# Times the placed design as the flow does at placement, writes its endpoint
# table, then repairs setup on the same ideal clocks and placement wires and
# writes the table again, so that the paths that only lack sizing stand apart
# from those that the logic or the floorplan limits. Nothing is saved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
source [file join [file dirname [info script]] endpoint_table.tcl]
set out $::env(PROBE_DIR)

# AS PLACED
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_endpoint_table $out/placed.tsv 2.0

# AFTER A SETUP REPAIR
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_endpoint_table $out/repaired.tsv 2.0
