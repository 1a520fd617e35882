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
#   power   by GRT_POWER_METHOD: recover gives the setup slack beyond
#           SETUP_SLACK_MARGIN back as smaller cells and fewer buffers, on
#           RECOVER_POWER_PERCENT of the paths; unbuffer takes out the
#           buffers that stand far from any setup miss and repairs setup to
#           POWER_SETUP_MARGIN, which leaves the hold session some setup
#           slack to spend. Both repair the slew and load limits again.
#   chains  rebuilds the buffer chains of the inputs of HOLD_INPUT_CHAINS
#           that miss the hold margin (flow/input_chains.tcl): at the fast
#           corner it only times them, and at the slow one it builds them
#   hold    repairs hold to HOLD_SLACK_MARGIN
#   check   repairs setup again where the hold repair took it. With
#           GRT_CHECK_KEEP_SLACK it works on the paths under
#           SETUP_SLACK_MARGIN only: it removes no buffer, makes no cell
#           smaller and gives no slack back, so that the hold which the fast
#           session left stands (release 1.4's check gave slack back,
#           removed 1,890 cells and left hold at +0.075 ns, run r31)
#   glitch  takes out the cells that the setup repair put in front of early
#           inputs against glitches, after the hold rounds, so that the
#           sessions before it run as they did (KEEP_GLITCH_CELLS = 0)
#   reroute routes every net anew, as the first global route does, since
#           each session before it routes only the nets that it changes
#           (GRT_FINAL_REROUTE = 1); with GRT_REROUTE_UNTIMED = 1 no net is
#           weighed by its slack
#   report  repairs nothing
#
# GRT_SDC, where set, names the constraints of another mode (the capture
# mode's) in place of LAYOUT_SDC, and GRT_HOLD_MARGIN the hold margin of that
# session in place of HOLD_SLACK_MARGIN.
#
# With GRT_REQUIRE=1, a report fails the stage where the slow corner's setup
# is under SETUP_SLACK_MARGIN or the fast corner's hold under
# HOLD_SLACK_MARGIN.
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
if { [env_var_exists_and_non_empty GRT_HOLD_MARGIN] } {
  set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN)
}
set name $::env(GRT_NAME)
set corners $::env(CORNERS)
if { [llength $corners] != 1 } {
  error "$name: a session after global routing loads one corner, not '$corners'"
}
if { $step ni {setup power chains hold check glitch reroute report} } {
  error "$name: unknown step '$step'"
}
if { $step eq "power" && $::env(GRT_POWER_METHOD) ni {recover unbuffer} } {
  error "$name: GRT_POWER_METHOD is recover or unbuffer, not '$::env(GRT_POWER_METHOD)'"
}

# LOAD
# The constraints are read again, as after the tree, so that the port
# budgets count from this corner's clock arrivals, as sign-off counts them.
# With ESTIMATE_BEFORE_SDC the wires are estimated before the SDC is read,
# so that its reference is the register nearest the mean with its wires
# (run r32).
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/$::env(GRT_IN)
set estimate_first [env_var_equals ESTIMATE_BEFORE_SDC 1]
if { $estimate_first } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join [file dirname [info script]] .. tools grt_estimate.tcl]
  if { ![grt::have_routes] } {
    error "$name: $::env(GRT_IN) has no global routes"
  }
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
if { [env_var_exists_and_non_empty GRT_SDC] } {
  source $::env(GRT_SDC)
} else {
  source $::env(LAYOUT_SDC)
}
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if { !$estimate_first } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join [file dirname [info script]] .. tools grt_estimate.tcl]
}
set_propagated_clock [all_clocks]
if { [env_var_equals WORKLOAD_POWER 1] } {
  source [file join [file dirname [info script]] .. tools power_test.tcl]
}
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file join [file dirname [info script]] padding.tcl]
if { !$estimate_first && ![grt::have_routes] } {
  error "$name: $::env(GRT_IN) has no global routes"
}

# BUFFERS FAR FROM ANY SETUP MISS
# Placement buffers under ideal clocks and rough wires, where it saw slacks
# near -11 ns, and keeps what it adds; behind the tree many of these buffers
# stand on paths with far more slack than the margin (run r31: 9,182 over
# 1.5 ns at sign-off). The buffers of the flow's repairs on paths with more
# than the given setup slack are taken out; the slew and load limits and
# setup are repaired again after it.
proc remove_spare_slack_buffers { slack } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isDoNotTouch] || ![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]] } {
      continue
    }
    if { ![regexp {^(rebuffer|load_slew|split)} [$inst getName]] } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    set path_slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
    if { $path_slack ne "INF" && $path_slack > $slack } {
      lappend names [$inst getName]
    }
  }
  utl::info FLW 81 "[llength $names] buffers of the repairs stand on paths with over $slack ns of setup slack."
  if { $names != {} } {
    remove_buffers {*}$names
  }
  estimate_parasitics -global_routing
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
set changes [expr { $step ne "report" && !($step eq "chains" && $corners eq "fast") }]
# The repair also pads endpoints that meet the margin narrowly. In another
# mode's session that would lengthen paths that the functional mode bounds
# (the derivative's ring reset, whose 5 ns bound it broke), so that session
# repairs only where hold is under its margin.
if { $step eq "hold" && [env_var_exists_and_non_empty GRT_SDC]
     && [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::env(HOLD_SLACK_MARGIN) } {
  set changes 0
}
if { $step eq "chains" && $corners eq "fast" } {
  source [file join [file dirname [info script]] input_chains.tcl]
}
if { $changes && $step eq "reroute" } {
  set reroute_args {}
  if { [env_var_equals GRT_REROUTE_UNTIMED 1] } {
    lappend reroute_args -critical_nets_percentage 0
  }
  log_cmd global_route -congestion_iterations 30 -verbose {*}$reroute_args \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  log_cmd estimate_parasitics -global_routing
} elseif { $changes } {
  log_cmd global_route -start_incremental
  if { $step eq "chains" } {
    source [file join [file dirname [info script]] input_chains.tcl]
  } elseif { $step eq "hold" } {
    repair_timing_helper -hold
  } elseif { $step eq "check" } {
    set keep_slack [env_var_equals GRT_CHECK_KEEP_SLACK 1]
    set check_args {-setup}
    if { $keep_slack } {
      source [file join [file dirname [info script]] .. tools keep_slack.tcl]
      lappend check_args -skip_size_down -skip_buffer_removal
    }
    # A capture clock made later for setup at an input whose hold binds costs
    # more hold delay at the slow corner than it gains (GRT_CHECK_KEEP_TREE).
    if { [env_var_equals GRT_CHECK_KEEP_TREE 1] } {
      lappend check_args -skip_last_gasp
    }
    repair_timing_helper {*}$check_args
    if { $keep_slack } {
      source [file join [file dirname [info script]] .. tools opt_config.tcl]
    }
  } elseif { $step eq "glitch" } {
    source [file join [file dirname [info script]] .. tools glitch_cells.tcl]
    utl::info FLW 83 "[remove_glitch_cells] glitch cells of the setup repair taken out."
  } elseif { $step eq "power" && $::env(GRT_POWER_METHOD) eq "unbuffer" } {
    remove_spare_slack_buffers $::env(UNBUFFER_SLACK)
    log_cmd repair_design
    set stage_margin $::env(SETUP_SLACK_MARGIN)
    set ::env(SETUP_SLACK_MARGIN) $::env(POWER_SETUP_MARGIN)
    repair_timing_helper -setup
    set ::env(SETUP_SLACK_MARGIN) $stage_margin
  } elseif { $step eq "power" } {
    log_cmd repair_timing -recover_power $::env(RECOVER_POWER_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    log_cmd repair_design
  } else {
    if { [env_var_equals RESET_TREE_REBUILD 1] } {
      source [file join [file dirname [info script]] reset_trees.tcl]
    }
    repair_timing_helper -setup
  }
  log_cmd detailed_placement
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  if { $step eq "setup" } {
    source [file join [file dirname [info script]] post_global_route.tcl]
  }
  # The antenna and limit repairs after the setup repair put repeaters and
  # buffers on the reset trees, which cost a clock gate's reset enable up to
  # 0.8 ns that no later session gave back. With SETUP_AFTER_LIMITS = 1
  # setup is repaired once more behind them.
  if { $step eq "setup" && [env_var_equals SETUP_AFTER_LIMITS 1] } {
    log_cmd estimate_parasitics -global_routing
    log_cmd global_route -start_incremental
    repair_timing_helper -setup
    log_cmd detailed_placement
    log_cmd global_route -end_incremental \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  }
  log_cmd estimate_parasitics -global_routing
}
lappend report {*}[slack_lines after]
lappend report "wns_ns [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
lappend report "cells_added [expr { [llength [[ord::get_db_block] getInsts]] - $cells_before }]"
if { $corners eq "slow" } {
  set met [expr { [sta::time_sta_ui [sta::worst_slack_cmd max]] >= $::env(SETUP_SLACK_MARGIN) }]
  lappend report "setup_margin_met $met"
} else {
  set met [expr { [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::env(HOLD_SLACK_MARGIN) }]
  lappend report "hold_margin_met $met"
}
report_worst_slack -max
report_worst_slack -min

set out [open $::env(REPORTS_DIR)/$name.txt w]
puts $out "corner $corners"
puts $out "step $step"
puts $out [join $report \n]
close $out
puts [join $report \n]

# STAGE MARGINS
# The last report fails the stage, once its slack is written, where the slow
# corner's setup (in its own sessions) or this corner's hold is under the
# margin of doc/margins.rst.
if { $step eq "report" && [env_var_equals GRT_REQUIRE 1] } {
  if { $corners eq "slow" } {
    set kind setup
    set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set margin $::env(SETUP_SLACK_MARGIN)
  } else {
    set kind hold
    set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set margin $::env(HOLD_SLACK_MARGIN)
  }
  if { $slack < $margin } {
    error "$name: $kind slack [format %.4f $slack] ns at the $corners corner is under the stage margin of $margin ns"
  }
}

if { $changes } {
  # The guides as they stand, for the congestion map of the last session.
  write_guides $::env(RESULTS_DIR)/route.guide
  orfs_write_db $::env(RESULTS_DIR)/$::env(GRT_OUT)
}
