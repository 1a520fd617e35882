# LOAD
# Both corners are loaded, as in the flow, because the router's estimate of the
# same routes changes with the number of corners in the session.
if { ![info exists ::env(FAST_LIB_FILES)] || $::env(FAST_LIB_FILES) eq "" } {
  error "FAST_LIB_FILES is not set; the flow's estimate needs both corners"
}
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# FITTED LAYERS
# The fitted values replace the platform's for the estimate only, and end any
# estimate from extraction rules; the extraction itself stays as the kit
# gives it. Each estimate is written once a corner (NAME_slow.spef, NAME_fast.spef).
source $::env(LAYER_RC)
estimate_parasitics -global_routing -spef_file $::env(OUT_DIR)/estimate_fitted.spef
set report [open $::env(OUT_DIR)/estimate_fitted_timing.txt w]
puts $report "wns_ns [sta::format_time [sta::worst_slack_cmd max] 4]"
puts $report "tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 4]"
puts $report "hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 4]"
close $report
estimate_parasitics -placement -spef_file $::env(OUT_DIR)/placement_fitted.spef
