# LOAD
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

proc routed_nets { block } {
  set count 0
  foreach net [$block getNets] {
    if { [$net getWire] != "NULL" } {
      incr count
    }
  }
  return $count
}
set block [ord::get_db_block]
set routed [routed_nets $block]
puts "routed nets at start: $routed"

# GLOBAL ROUTE
# A placed database is routed here with the platform's layer set-up; a routed
# one keeps its wires and only has its guides read again.
if { $routed == 0 } {
  set ::env(MIN_ROUTING_LAYER) met1
  set ::env(MIN_CLK_ROUTING_LAYER) met1
  set ::env(MAX_ROUTING_LAYER) met4
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -congestion_report_file $out/congestion.rpt -allow_congestion
  estimate_parasitics -global_routing -spef_file $out/estimate.spef
} elseif { [catch { estimate_parasitics -global_routing -spef_file $out/estimate.spef }] } {
  estimate_parasitics -placement -spef_file $out/estimate.spef
  set routed -1
}

# GLOBAL ROUTE TIMING
set report [open $out/estimate_timing.txt w]
puts $report "wns_ns [sta::format_time [sta::worst_slack_cmd max] 4]"
puts $report "tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 4]"
puts $report "hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 4]"
puts $report "estimate [expr { $routed >= 0 ? {global_route} : {placement} }]"
close $report
report_checks -path_delay max -fields {slew cap} -digits 3 > $out/estimate_paths.txt

# DETAILED ROUTE
if { $routed == 0 } {
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $out/route_drc.rpt -verbose 0
}
write_db $out/routed.odb

# EXTRACTION
extract_parasitics -ext_model_file $::env(RULES_FILE)
write_spef $out/extracted.spef
write_def $out/routed.def
