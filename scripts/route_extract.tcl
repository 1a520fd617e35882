# LOAD
# Both corners are loaded, as the flow's placement loads them, because the
# router's estimate of the same wires changes with the number of corners in
# the session.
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

# PLACEMENT ESTIMATE
# The same nets priced from the cell positions alone, as placement and the
# tree see them, with the fitted values.
estimate_parasitics -placement -spef_file $out/placement.spef

# GLOBAL ROUTE
# A placed database is routed here with the platform's layer set-up; a routed
# one keeps its wires and its guides. The global-route estimate of each corner
# is made from the guides in a session of that corner alone
# (scripts/route_estimate.tcl), as the flow makes it.
if { $routed == 0 } {
  set ::env(MIN_ROUTING_LAYER) met1
  set ::env(MIN_CLK_ROUTING_LAYER) met1
  set ::env(MAX_ROUTING_LAYER) met4
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -congestion_report_file $out/congestion.rpt -allow_congestion
}

# DETAILED ROUTE
if { $routed == 0 } {
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $out/route_drc.rpt -verbose 0
}
write_db $out/routed.odb

# EXTRACTION
# The maximum rules are those of the slow corner; the minimum rules, those of
# the fast corner, are extracted as well for its own comparison.
extract_parasitics -ext_model_file $::env(RULES_FILE)
write_spef $out/extracted.spef
if { [info exists ::env(FAST_RULES_FILE)] && $::env(FAST_RULES_FILE) ne "" } {
  extract_parasitics -ext_model_file $::env(FAST_RULES_FILE)
  write_spef $out/extracted_fast.spef
}
write_def $out/routed.def
