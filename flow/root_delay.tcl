# ROOT DELAY
# CLOCK_ROOT_DELAY holds a clock and the mean register arrival, in ns at the
# slow corner on this stage's placement estimate, that its tree must reach
# (core_clk:3.89). Where the built tree arrives earlier, buffers are put in
# a chain between the clock port and the tree's root, so that every register
# and macro of the clock moves by the same delay and the skew stays as built.
# The chain is dont_touch, so that no repair sizes or removes it.
lassign [split $::env(CLOCK_ROOT_DELAY) :] root_clock root_target
set ::root_cell sky130_fd_sc_hd__clkbuf_8
set root_scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]
foreach scene [sta::scenes] {
  if { [$scene name] eq "slow" } {
    set root_scene slow
  }
}

proc root_mean { clock scene } {
  estimate_parasitics -placement
  return [mean_clock_arrival $clock $scene]
}

# One buffer after the port, with its output on the tree's root net
proc add_root_buffer { clock index } {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set root_load [lindex [$port_net getITerms] 0]
  lassign [$root_load getAvgXY] found x y
  set name "root_delay_${clock}_$index"
  insert_buffer -buffer_cell $::root_cell -net [get_nets [$port_net getName]] -buffer_name $name -net_name $name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  set_dont_touch [list [$buffer getName] [[[$buffer getFirstOutput] getNet] getName]]
}

set root_mean_before [root_mean $root_clock $root_scene]
set root_count 0
if { $root_mean_before < $root_target } {
  add_root_buffer $root_clock $root_count
  incr root_count
  set root_mean_now [root_mean $root_clock $root_scene]
  set root_step [expr { $root_mean_now - $root_mean_before }]
  if { $root_step <= 0 } {
    utl::error FLW 91 "A $::root_cell at the root of $root_clock made its mean arrival no later."
  }

  # More buffers while over half a step is left
  while { $root_target - $root_mean_now > $root_step / 2 && $root_count < 16 } {
    add_root_buffer $root_clock $root_count
    incr root_count
    set root_last $root_mean_now
    set root_mean_now [root_mean $root_clock $root_scene]
    set root_step [expr { $root_mean_now - $root_last }]
  }
} else {
  set root_mean_now $root_mean_before
}
utl::info FLW 90 [format "%s: mean arrival %.3f ns at %s, %d buffers at the root, now %.3f ns against %.3f ns." \
  $root_clock $root_mean_before $root_scene $root_count $root_mean_now $root_target]
