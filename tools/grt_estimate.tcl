# GLOBAL-ROUTE WIRE ESTIMATE
# From global routing on, wires are priced from the kit's extraction rules,
# as the routed stage and sign-off extract them: the maximum rules in a
# session of the slow corner, the minimum rules in one of the fast corner.
# With one value a layer the estimate of the global routes priced nets under
# 5 um at 2.4 times their extraction and nets of 10 to 20 um at 1.4 times,
# because a route from gcell to gcell is longer than the wire that it stands
# for, and the global route read 0.306 ns less setup slack than sign-off
# (run r15, on the layout of commit 2befda9). The router reads one rules file
# a session, for every corner in it, so each corner is timed in a session of
# its own (flow/grt_corner.tcl); a session of both corners stops here.
# Placement and the clock tree keep the fitted values of layer_rc.tcl.
# Sourced by flow/global_route.tcl, flow/grt_corner.tcl and the wire
# correlation (scripts/route_extract.tcl), so that the estimate measured is
# the one the flow times with. The router's -flow option keeps the rules in
# force when the platform's setRC.tcl sets layer values again.
set grt_corners [lmap scene [sta::scenes] { $scene name }]
if { $grt_corners eq "slow" } {
  set grt_rules $::env(PLATFORM_DIR)/rcx_max.rules
} elseif { $grt_corners eq "fast" } {
  set grt_rules $::env(PLATFORM_DIR)/rcx_min.rules
} else {
  error "the global-route estimate prices one corner a session, slow or fast, not '$grt_corners'"
}
set_extraction_rules_file -flow $grt_rules
puts "global-route estimate of the $grt_corners corner from [file tail $grt_rules]"
