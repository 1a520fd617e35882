# LOAD
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# FITTED LAYERS
# The fitted values replace the platform's for the estimate only; the
# extraction rules stay as the kit gives them.
source $::env(LAYER_RC)
estimate_parasitics -global_routing -spef_file $::env(OUT_DIR)/estimate_fitted.spef
set report [open $::env(OUT_DIR)/estimate_fitted_timing.txt w]
puts $report "wns_ns [sta::format_time [sta::worst_slack_cmd max] 4]"
puts $report "tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 4]"
close $report
