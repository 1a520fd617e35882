# INPUT CHAINS
# The inputs of HOLD_INPUT_CHAINS that miss the hold margin have their chain
# of buffers, from the port to the registers, rebuilt before each hold
# repair. The repair gave the chirp start 0.19 ns at the fast corner where it
# lacked 0.04 ns, by sizing its delay cell up from clkdlybuf4s18_1 to
# clkdlybuf4s50_1, and so took 0.41 ns of setup at the slow corner, where an
# input's window between setup and hold is narrow (run r34).
#
# Every chain of one to three cells of the types below is timed in two
# sessions on the same database. The fast one writes the chains that meet
# the hold margin, with their hold slack, to input_chains.tsv in the reports,
# and the slow one times their setup and builds the chain that leaves the
# most setup slack. An input with no chain that meets the margin is left to
# the repair. A chain that is built is held, because the setup check, which
# aims a little beyond its margin, sized its weak driver up again and took
# the hold back.
set chain_target [expr { $::env(HOLD_SLACK_MARGIN) + 0.005 }]
set chain_cells {clkbuf_1 clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
set chain_table $::env(REPORTS_DIR)/input_chains.tsv

proc input_slack { port delay } {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -from $port -group_path_count 64 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# The buffers that follow the port one to one, and the last one, which may
# drive several loads
proc input_chain { port } {
  set cells {}
  set net [get_nets -of_objects $port]
  while { 1 } {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if { [llength $loads] != 1 } {
      return $cells
    }
    set cell [get_cells -of_objects $loads]
    if { ![regexp {__(buf|clkbuf|clkdlybuf4s\d+)_\d+$} [get_property [get_lib_cells -of_objects $cell] name]] } {
      return $cells
    }
    lappend cells [get_full_name $cell]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
}

# Cells are taken out or put in at the port's end, next to the first cell
# that stays, and routed at once: a chain timed on unrouted nets read 0.03 ns
# more setup slack than on its routes.
proc chain_of_length { port chain length } {
  if { [llength $chain] == $length } {
    return $chain
  }
  while { [llength $chain] > $length } {
    remove_buffers [lindex $chain 0]
    set chain [lrange $chain 1 end]
  }
  while { [llength $chain] < $length } {
    set next [[ord::get_db_block] findInst [lindex $chain 0]]
    lassign [$next getLocation] x y
    set added [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -net [get_nets -of_objects $port] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_chain -net_name hold_chain]
    set chain [linsert $chain 0 [get_full_name $added]]
  }
  detailed_placement
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
  return $chain
}

proc set_chain { chain masters } {
  foreach cell $chain master $masters {
    replace_cell $cell sky130_fd_sc_hd__$master
  }
}

proc chain_choices { length } {
  if { $length == 0 } {
    return {{}}
  }
  set choices {}
  foreach rest [chain_choices [expr { $length - 1 }]] {
    foreach cell $::chain_cells {
      lappend choices [linsert $rest 0 $cell]
    }
  }
  return $choices
}

# HOLD AT THE FAST CORNER
if { $corners eq "fast" } {
  global_route -start_incremental
  set out [open $chain_table w]
  foreach port [get_ports $::env(HOLD_INPUT_CHAINS)] {
    if { [get_property $port direction] ne "input" } {
      continue
    }
    set slack [input_slack $port min]
    set chain [input_chain $port]
    if { $slack eq "" || $slack >= $chain_target || $chain == {} } {
      continue
    }
    unset_dont_touch $chain
    set met 0
    foreach length {1 2 3} {
      set chain [chain_of_length $port $chain $length]
      foreach choice [chain_choices $length] {
        set_chain $chain $choice
        set slack [input_slack $port min]
        if { $slack >= $chain_target } {
          puts $out "[get_name $port]\t[join $choice ,]\t[format %.4f $slack]"
          incr met
        }
      }
    }
    utl::info FLW 95 "[get_name $port]: $met chains meet the hold margin."
  }
  close $out
  global_route -end_incremental
}

# SETUP AT THE SLOW CORNER
if { $corners eq "slow" } {
  set found {}
  set in [open $chain_table]
  foreach line [split [string trim [read $in]] \n] {
    if { $line eq "" } {
      continue
    }
    lassign [split $line \t] port choice hold
    dict lappend found $port [list [split $choice ,] $hold]
  }
  close $in
  dict for {port choices} $found {
    set chain [input_chain [get_ports $port]]
    unset_dont_touch $chain
    set best {}
    foreach length {1 2 3} {
      set chain [chain_of_length [get_ports $port] $chain $length]
      foreach entry $choices {
        lassign $entry choice hold
        if { [llength $choice] != $length } {
          continue
        }
        set_chain $chain $choice
        set slack [input_slack [get_ports $port] max]
        if { $best == {} || $slack > [lindex $best 0] } {
          set best [list $slack $choice $hold]
        }
      }
    }
    lassign $best slack choice hold
    set chain [chain_of_length [get_ports $port] $chain [llength $choice]]
    set_chain $chain $choice
    set_dont_touch $chain
    utl::info FLW 96 "$port: [join $choice { and }], setup slack [format %.3f $slack] ns, hold slack $hold ns."
  }
}
