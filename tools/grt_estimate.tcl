# GLOBAL-ROUTE WIRE ESTIMATE
# From global routing on, wires are priced from the kit's maximum extraction
# rules, as the routed stage extracts them. With one value a layer the
# estimate of the global routes priced nets under 5 um at 2.4 times their
# extraction and nets of 10 to 20 um at 1.4 times, because a route from gcell
# to gcell is longer than the wire that it stands for, and the global route
# read 0.306 ns less setup slack than sign-off (run r15, on the layout of
# commit 2befda9). From the rules the
# estimate lies within 3% of extraction in the median for nets of every
# length. The rules are read once for both corners, as in the routed stage,
# so the fast corner is priced from the maximum rules too. Placement and the
# clock tree keep the fitted values of layer_rc.tcl.
# Sourced by flow/global_route.tcl and by the wire correlation
# (scripts/route_extract.tcl), so that the estimate measured is the one the
# flow times with. The router's -flow option keeps the rules in force when the
# platform's setRC.tcl sets layer values again.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_max.rules
