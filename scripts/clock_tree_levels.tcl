# DESIGN
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) != "" } {
  read_spef $::env(SPEF_FILE)
  set wires "extracted ($::env(SPEF_FILE))"
} else {
  source $::env(SETRC)
  estimate_parasitics -placement
  set wires "placement estimate ($::env(SETRC))"
}

set clock core_clk
if { [info exists ::env(CLOCK)] } {
  set clock $::env(CLOCK)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ARRIVALS
# Arrival of the clock's rising edge at a pin, midway between early and late
# as sign-off takes it; below an inverting stage the pin falls.
proc arrival { pin } {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($::clock ^) "
  foreach line [split $text "\n"] {
    if { [string first $head $line] != 0 } {
      continue
    }
    foreach {edge times} [lrange [split [string range $line [string length $head] end] " "] 0 3] {
      if { [scan $times %f:%f early late] == 2 } {
        return [expr { ($early + $late) / 2 }]
      }
    }
  }
  error "no arrival of $::clock at $pin"
}

proc iterm_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

proc is_sink { inst iterm } {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    return 1
  }
  if { [regexp {__sdlclkp_} [$master getName]] } {
    return 0
  }
  return [get_property [iterm_pin $iterm] is_register_clock]
}

# WIRES
# Routed length by layer from the net's wire, or the half perimeter of its
# pins where it has none.
proc net_lengths { net } {
  set lengths {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { $found } {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if { $found } {
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] > 1 } {
      set half [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      dict set lengths hpwl [expr { double($half) / $::dbu }]
    }
    return $lengths
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif { $op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA] } {
      set layer [[$decoder getLayer] getName]
    } elseif { $op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $last != {} } {
        set step [expr { abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]) }]
        set sum [expr { [dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0 }]
        dict set lengths $layer [expr { $sum + double($step) / $::dbu }]
      }
      set last $point
    }
  }
  return $lengths
}

# TREE WALK
# From the clock port through buffers, inverters and clock gates; a cell's
# level is its count of tree cells from the port, itself included.
set port_net [[$block findBTerm $clock] getNet]
set front [list [list $port_net 0 "NULL"]]
set cells {}
set sinks {}
set nets {}
while { $front != {} } {
  set next {}
  foreach item $front {
    lassign $item net level driver
    dict set nets [$net getName] [list $level $net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_sink $inst $iterm] } {
        lappend sinks [list $iterm $level $driver]
        continue
      }
      set output [output_iterm $inst]
      if { $output == "NULL" } {
        continue
      }
      lappend cells [list $inst [expr { $level + 1 }] $iterm $output $driver]
      lappend next [list [$output getNet] [expr { $level + 1 }] $inst]
    }
  }
  set front $next
}
if { [llength $sinks] == 0 } {
  error "no sinks below $clock"
}

# CELLS BY LEVEL
set report [open $::env(REPORT) w]
puts $report "$clock tree of [file tail $::env(ODB_FILE)], $wires"
puts $report ""
set arrival_of {}
foreach entry $cells {
  lassign $entry inst level input output
  dict set arrival_of [$input getInst] [list [arrival [iterm_pin $input]] [arrival [iterm_pin $output]]]
}
set by_level {}
foreach entry $cells {
  lassign $entry inst level input output driver
  lassign [dict get $arrival_of $inst] in_time out_time
  set wire_delay [expr { $driver == "NULL" ? $in_time : $in_time - [lindex [dict get $arrival_of $driver] 1] }]
  set fanout [expr { [llength [[$output getNet] getITerms]] - 1 }]
  dict lappend by_level $level [list [[$inst getMaster] getName] $in_time [expr { $out_time - $in_time }] $wire_delay $fanout]
}
set net_length_by_level {}
set layers {}
dict for {name entry} $nets {
  lassign $entry level net
  dict for {layer length} [net_lengths $net] {
    dict set net_length_by_level $level $layer [expr { [dict exists $net_length_by_level $level $layer] ?
      [dict get $net_length_by_level $level $layer] + $length : $length }]
    if { $layer ni $layers } {
      lappend layers $layer
    }
  }
}
set layers [lsort $layers]

proc mean { values } {
  return [expr { [llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0 }]
}

puts $report "Level  Cells  Mean in  Cell delay  Wire in  Fanout  Net length (um) by layer driven      Cells by size"
foreach level [lsort -integer [dict keys $by_level]] {
  set rows [dict get $by_level $level]
  set sizes {}
  foreach row $rows {
    dict incr sizes [string map {sky130_fd_sc_hd__ {}} [lindex $row 0]]
  }
  set lengths {}
  foreach layer $layers {
    if { [dict exists $net_length_by_level $level $layer] } {
      lappend lengths "$layer [format %.0f [dict get $net_length_by_level $level $layer]]"
    }
  }
  puts $report [format "%5d  %5d  %7.3f  %10.3f  %7.3f  %6.1f  %-36s %s" $level [llength $rows] \
    [mean [lmap row $rows { lindex $row 1 }]] [mean [lmap row $rows { lindex $row 2 }]] \
    [mean [lmap row $rows { lindex $row 3 }]] [mean [lmap row $rows { lindex $row 4 }]] [join $lengths ", "] \
    [join [lmap {size count} [lsort -stride 2 -index 0 $sizes] { list $size $count }] ", "]]
}
# POWER
# Of the tree's cells, with the nets that they drive, at the corner of the
# library read; the clock's own activity, no workload.
set tree_pins [lmap entry $cells { iterm_pin [lindex $entry 2] }]
with_output_to_variable text [list report_power -instances [get_cells -of_objects $tree_pins] -digits 6]
set power 0.0
set rows 0
foreach line [split $text "\n"] {
  if { [scan $line "%e %e %e %e %s" internal switching leakage cell_total name] == 5 } {
    set power [expr { $power + $cell_total }]
    incr rows
  }
}
if { $rows != [llength $cells] } {
  error "power of $rows cells read, of [llength $cells] tree cells"
}

set total {}
dict for {level entry} $net_length_by_level {
  dict for {layer length} $entry {
    dict set total $layer [expr { [dict exists $total $layer] ? [dict get $total $layer] + $length : $length }]
  }
}
puts $report "tree cells [llength $cells], net length [join [lmap {layer length} $total { format "%s %.0f" $layer $length }] ", "] um"
puts $report [format "tree power %.3f mW" [expr { $power * 1e3 }]]
puts $report ""

# TRUNK
# From the port down the single-load nets to the first net that branches.
puts $report "Trunk to the first branch"
set net $port_net
while { 1 } {
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  set length [join [lmap {layer value} [net_lengths $net] { format "%s %.0f" $layer $value }] ", "]
  if { [llength $loads] != 1 || [is_sink [[lindex $loads 0] getInst] [lindex $loads 0]] } {
    puts $report [format "  net %s: %d loads, %s um" [$net getName] [llength $loads] $length]
    break
  }
  set inst [[lindex $loads 0] getInst]
  lassign [dict get $arrival_of $inst] in_time out_time
  lassign [$inst getLocation] x y
  puts $report [format "  %-28s %-26s at %7.1f %7.1f  in %.3f out %.3f  net in %s um" [$inst getName] \
    [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
    $in_time $out_time $length]
  set net [[output_iterm $inst] getNet]
}
set branch_driver [[lindex [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0] getInst]
set trunk [expr { $branch_driver == "NULL" ? 0.0 : [lindex [dict get $arrival_of $branch_driver] 1] }]
puts $report [format "trunk delay %.3f ns" $trunk]
puts $report ""

# SINKS
# Register clock pins, as sign-off's mean arrival counts them (no macros, no
# clock gates), split at the input of the leaf cell that drives each.
set times {}
set leaf_inputs {}
set depths {}
foreach entry $sinks {
  lassign $entry iterm level driver
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] || $driver == "NULL" } {
    continue
  }
  set pin [iterm_pin $iterm]
  if { [llength [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output && is_clock"]] } {
    continue
  }
  lappend times [arrival $pin]
  lappend leaf_inputs [lindex [dict get $arrival_of $driver] 0]
  dict incr depths $level
}
set count [llength $times]
set average [mean $times]
set spread [expr { sqrt([mean [lmap time $times { expr { ($time - $average) ** 2 } }]]) }]
puts $report [format "sinks %d, arrival min %.3f mean %.3f max %.3f ns, spread %.3f ns, deviation %.3f ns" $count \
  [tcl::mathfunc::min {*}$times] $average [tcl::mathfunc::max {*}$times] \
  [expr { [tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times] }] $spread]
puts $report [format "mean insertion %.3f = trunk %.3f + branches %.3f + leaf stage %.3f ns" $average $trunk \
  [expr { [mean $leaf_inputs] - $trunk }] [expr { $average - [mean $leaf_inputs] }]]
puts $report "sinks by level of their leaf: [join [lmap {level number} [lsort -integer -stride 2 -index 0 $depths] { list $level $number }] ", "]"
puts $report [format "sign-off's mean arrival %.3f ns" [mean_clock_arrival $clock]]
close $report
