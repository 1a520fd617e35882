# ENDPOINT SLACK AT GLOBAL ROUTE
# One corner's session on a globally routed database (ODB_FILE), priced as
# PRICING says: rules (the kit's rules of the corner, as the flow's sessions
# after global routing price wires), layer (the layer values and crowding
# factors of the table LAYER_VALUES, without rules, vias folded in) or spef (the estimate in SPEF_FILE,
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
  set values [open $::env(LAYER_VALUES)]
  set count 0
  foreach line [split [read $values] \n] {
    if { [string match "#*" $line] || [llength $line] != 6 } {
      continue
    }
    lassign $line value_corner layer capacitance resistance lone crowded
    if { $value_corner eq $corner } {
      set_layer_rc -layer $layer -capacitance $capacitance -resistance $resistance -crowding [list $lone $crowded]
      incr count
    }
  }
  close $values
  if { $count != 4 } {
    error "$::env(LAYER_VALUES) gives $count layers for the $corner corner, not 4"
  }
  foreach via {mcon via via2 via3 via4} {
    set_layer_rc -via $via -resistance 0
  }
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
