# ONE CORNER'S GLOBAL-ROUTE ESTIMATE
# The flow times each corner after global routing in a session of its own,
# with that corner's extraction rules (flow/grt_corner.tcl). This session
# does the same on the guides of the routed copy that scripts/route_extract.tcl
# wrote, and writes the estimate of CORNER (slow or fast) and its slack.
set corner $::env(CORNER)
if { $corner ni {slow fast} } {
  error "CORNER must be slow or fast, not '$corner'"
}
source [file join [file dirname [info script]] corner_session.tcl]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. tools grt_estimate.tcl]
set out $::env(OUT_DIR)

if { ![grt::have_routes] } {
  error "[file tail $::env(ODB_FILE)] has no global routes to estimate from"
}
file delete -force $out/estimate_$corner.spef
estimate_parasitics -global_routing -spef_file $out/estimate_$corner.spef
if { ![file exists $out/estimate_$corner.spef] } {
  error "no estimate was written for the $corner corner"
}

set report [open $out/estimate_timing_$corner.txt w]
puts $report "corner $corner"
puts $report "wns_ns [sta::format_time [sta::worst_slack_cmd max] 4]"
puts $report "tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 4]"
puts $report "hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 4]"
close $report
report_checks -path_delay [expr { $corner eq "slow" ? "max" : "min" }] -fields {slew cap} -digits 3 \
  > $out/estimate_paths_$corner.txt
