# ONE CORNER AFTER GLOBAL ROUTING
# From global routing on, the flow times and repairs each corner in a session
# of its own, as sign-off times each corner alone: setup at the slow corner,
# with wires priced from the kit's maximum extraction rules, and hold at the
# fast corner, with the minimum rules (tools/grt_estimate.tcl picks them by
# the session's corner). CORNERS names the one corner; GRT_STEP says what the
# session does:
#
#   setup   repairs setup to SETUP_SLACK_MARGIN, then antennas and the slew
#           and load limits (flow/post_global_route.tcl)
#   power   gives the setup slack beyond SETUP_SLACK_MARGIN back as smaller
#           cells and fewer buffers, on RECOVER_POWER percent of the paths,
#           then repairs the slew and load limits again
#   hold    repairs hold to HOLD_SLACK_MARGIN
#   check   repairs setup again where the hold repair took it
#   report  repairs nothing
#
# Antennas and limits come before hold, so that the hold repair sees the
# final nets: after them, run r17's first build lost 0.030 ns of hold.
#
# The session reads GRT_IN from the results folder, writes GRT_OUT there
# unless it only reports, and writes its slack before and after to
# REPORTS_DIR/GRT_NAME.txt.
source $::env(SCRIPTS_DIR)/load.tcl
# The stock global-route step's settings, as it clears them.
erase_non_stage_variables grt
set step $::env(GRT_STEP)
set name $::env(GRT_NAME)
set corners $::env(CORNERS)
if { [llength $corners] != 1 } {
  error "$name: a session after global routing loads one corner, not '$corners'"
}
if { $step ni {setup power hold check report} } {
  error "$name: unknown step '$step'"
}

# LOAD
# The constraints are read again, as after the tree, so that the port
# budgets count from this corner's clock arrivals, as sign-off counts them.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(GRT_IN)
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. tools grt_estimate.tcl]
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file join [file dirname [info script]] padding.tcl]
if { ![grt::have_routes] } {
  error "$name: $::env(GRT_IN) has no global routes"
}

# SLACK
proc slack_lines { when } {
  set lines {}
  lappend lines "${when}_setup_wns_ns [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  lappend lines "${when}_setup_tns_ns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  lappend lines "${when}_hold_wns_ns [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  lappend lines "${when}_hold_tns_ns [format %.4f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
  return $lines
}
set cells_before [llength [[ord::get_db_block] getInsts]]
log_cmd estimate_parasitics -global_routing
set report [slack_lines before]
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Every change is routed incrementally, so the routes and their estimate stay
# current for the next session.
if { $step ne "report" } {
  log_cmd global_route -start_incremental
  if { $step eq "hold" } {
    repair_timing_helper -hold
  } elseif { $step eq "power" } {
    log_cmd repair_timing -recover_power $::env(RECOVER_POWER) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    log_cmd repair_design
  } else {
    repair_timing_helper -setup
  }
  log_cmd detailed_placement
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  if { $step eq "setup" } {
    source [file join [file dirname [info script]] post_global_route.tcl]
  }
  log_cmd estimate_parasitics -global_routing
}
lappend report {*}[slack_lines after]
lappend report "wns_ns [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
lappend report "cells_added [expr { [llength [[ord::get_db_block] getInsts]] - $cells_before }]"
report_worst_slack -max
report_worst_slack -min

set out [open $::env(REPORTS_DIR)/$name.txt w]
puts $out "corner $corners"
puts $out "step $step"
puts $out [join $report \n]
close $out
puts [join $report \n]

if { $step ne "report" } {
  # The guides as they stand, for the congestion map of the last session.
  write_guides $::env(RESULTS_DIR)/route.guide
  orfs_write_db $::env(RESULTS_DIR)/$::env(GRT_OUT)
}
