# THE ROUTER'S DENSITY SCALING, PROBED
# One session of the slow corner on a routed database: the global-route
# estimate is written to OUT after CROWDING (two factors, lone and crowded;
# empty for none) is set on met1 to met4. With RULES set, the estimate is
# priced from the kit's rules as the flow prices it and the factors go to
# set_layer_rc alone; without RULES, the values of flow/layer_rc.tcl
# (LAYER_RC) are given again with the factors, since -crowding goes with a
# layer's value. Called by tools/crowding_probe.sh.
define_corners slow
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

set factors $::env(CROWDING)
if { $::env(RULES) ne "" } {
  set_extraction_rules_file -flow $::env(RULES)
  if { $factors ne "" } {
    foreach layer {met1 met2 met3 met4} {
      set_layer_rc -layer $layer -crowding $factors
    }
  }
} elseif { $factors ne "" } {
  # The fitted layer values again, each with the factors.
  rename ::set_layer_rc ::probe_set_layer_rc
  proc ::set_layer_rc { args } {
    if { "-layer" in $args } {
      lappend args -crowding $::env(CROWDING)
    }
    ::probe_set_layer_rc {*}$args
  }
  source $::env(LAYER_RC)
}
estimate_parasitics -global_routing -spef_file $::env(OUT)
puts "wns_ns [sta::format_time [sta::worst_slack_cmd max] 4]"
