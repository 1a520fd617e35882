# ENDPOINT SLACK AT GLOBAL ROUTE
# One corner's session on a globally routed database (ODB_FILE), priced as
# PRICING says: rules (the kit's rules of the corner, as the flow's sessions
# after global routing price wires), layer (the layer values and crowding
# factors of LAYER_VALUES, without rules) or spef (the estimate in SPEF_FILE,
# read as it stands). Writes the worst path's slack to each endpoint under
# SLACK_MAX, setup at the slow corner and hold at the fast one.
source [file join [file dirname [info script]] .. scripts corner_session.tcl]

# PRICING
set pricing $::env(PRICING)
if { $pricing eq "rules" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join [file dirname [info script]] grt_estimate.tcl]
  estimate_parasitics -global_routing
} elseif { $pricing eq "layer" } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(LAYER_VALUES)
  estimate_parasitics -global_routing
} elseif { $pricing eq "spef" } {
  read_spef $::env(SPEF_FILE)
} else {
  error "PRICING must be rules, layer or spef, not '$pricing'"
}

# ENDPOINTS
source [file join [file dirname [info script]] .. scripts endpoint_table.tcl]
write_endpoint_table $::env(OUT) $::env(SLACK_MAX) [expr { $corner eq "slow" ? "max" : "min" }]
puts "wns_ns [sta::format_time [sta::worst_slack_cmd max] 4]"
puts "hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 4]"
