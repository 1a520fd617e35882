set block [ord::get_db_block]

# TIE CELL PADDING
# A conb_1 that abuts some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK GATES AT THEIR BANKS
# The placer leaves a gate where its enable logic pulls it, up to 190 um
# from its registers (run r23). Each gate moves to the centre of the
# registers that it clocks, so that its branch of the tree starts there. A
# gate in front of an SRAM goes to the macro's pin with its clock group below.
set moved_gates 0
foreach gate [$block getInsts] {
  if { ![regexp {__sdlclkp_} [[$gate getMaster] getName]] } {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if { $gated_net == "NULL" } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  set macro_load 0
  foreach iterm [$gated_net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set macro_load 1
    }
  }
  if { $macro_load } {
    continue
  }
  foreach iterm [$gated_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    incr count
  }
  if { $count == 0 } {
    continue
  }
  $gate setLocation [expr { $sum_x / $count }] [expr { $sum_y / $count }]
  incr moved_gates
}
if { $moved_gates > 0 } {
  detailed_placement
}
utl::info FLW 73 "Moved $moved_gates clock gates to the centres of their registers."

# SRAM CLOCK GROUPS
# Each macro's read data turn unknown just after its next rising edge, so its
# capture registers must not be clocked after it, and its write and address
# registers must not be clocked before it. Every macro, with these registers,
# gets a small tree of its own at its pin edge, which the main tree balances
# as a single sink. Registers on another clock net (behind a gate) are left
# to the main tree.
proc sram_registers { macro pins } {
  set found {}
  foreach pin $pins {
    set inst [get_cells -quiet -of_objects $pin]
    if { $inst == "" } {
      continue
    }
    set register [[ord::get_db_block] findInst [get_full_name $inst]]
    if { $register != "NULL" && $register != $macro && ![[$register getMaster] isBlock] } {
      lappend found $register
    }
  }
  return [lsort -unique $found]
}

# The sinks are split into small clusters of nearly equal size, each behind a
# leaf buffer of one size, so that the macro sees the arrival of its capture
# registers. All of it is dont_touch.
set root_cell sky130_fd_sc_hd__clkbuf_16
set delay_cell sky130_fd_sc_hd__clkbuf_4
set macro_leaf_cell sky130_fd_sc_hd__clkbuf_4
set ::sram_leaf_cell sky130_fd_sc_hd__clkbuf_8
set ::sram_cluster_size 8

proc pin_of { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc centre { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr { $sum_x / $count }]] [ord::dbu_to_microns [expr { $sum_y / $count }]]]
}

proc driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Halves a set of pins across its longer side until each part has at most
# size pins.
proc split_sinks { iterms size } {
  if { [llength $iterms] <= $size } {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [expr { [$box xMin] + [$box xMax] }]
    lappend ys [expr { [$box yMin] + [$box yMax] }]
  }
  set along_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set ordered [lsort -integer -index 0 [lmap iterm $iterms x $xs y $ys {
    list [expr { $along_x ? $x : $y }] $iterm
  }]]
  set ordered [lmap entry $ordered { lindex $entry 1 }]
  set half [expr { [llength $ordered] / 2 }]
  return [concat [split_sinks [lrange $ordered 0 $half-1] $size] [split_sinks [lrange $ordered $half end] $size]]
}

# Leaf buffers over clusters of the given pins; returns their input pins and
# adds the new cells and nets to the list held.
proc leaf_buffers { sinks prefix held_name } {
  upvar $held_name held
  set inputs {}
  if { $sinks == {} } {
    return {}
  }
  set index 0
  foreach members [split_sinks $sinks $::sram_cluster_size] {
    set name "${prefix}_$index"
    insert_buffer -buffer_cell $::sram_leaf_cell -load_pins [lmap iterm $members { pin_of $iterm }] \
      -location [centre $members] -buffer_name $name -net_name $name
    set leaf_net [[lindex $members 0] getNet]
    set leaf [driver_inst $leaf_net]
    if { $leaf == "NULL" || [[$leaf getMaster] getName] != $::sram_leaf_cell } {
      utl::error FLW 71 "No leaf clock buffer drives [[[lindex $members 0] getInst] getName]."
    }
    lappend held [$leaf getName] [$leaf_net getName]
    lappend inputs [$leaf findITerm A]
    incr index
  }
  return $inputs
}

set group_count 0
foreach macro [$block getInsts] {
  if { ![regexp {^sky130_sram_} [[$macro getMaster] getName]] } {
    continue
  }
  set name [$macro getName]
  set clock_iterm [$macro findITerm clk0]
  set clock_net [$clock_iterm getNet]

  # A macro behind a clock gate (the tap store) gets no group. Its gate stands
  # at the clock pin and the main tree balances it as a gated branch: with
  # the gate inside a group the tree delayed every other sink to the gate's
  # arrival, 0.5 ns later, for 4.6 mW more in the tree (run r24).
  set gate [driver_inst $clock_net]
  if { $gate != "NULL" && [regexp {__sdlclkp_} [[$gate getMaster] getName]] } {
    lassign [$clock_iterm getAvgXY] found pin_x pin_y
    $gate setLocation $pin_x $pin_y
    utl::info FLW 74 "[$macro getName]: clocked through [$gate getName] at its pin, in the main tree."
    continue
  }
  set capture [sram_registers $macro [get_fanout -from [get_pins $name/dout0*] -endpoints_only -levels 6]]
  set feeding [sram_registers $macro [get_fanin -startpoints_only -levels 5 \
    -to [get_pins "$name/din0* $name/addr0* $name/wmask0* $name/csb0 $name/web0"]]]
  set capture_sinks {}
  set write_sinks {}
  foreach register [lsort -unique [concat $capture $feeding]] {
    set clock_pin [$register findITerm CLK]
    if { $clock_pin == "NULL" || [$clock_pin getNet] != $clock_net } {
      continue
    }
    if { $register in $capture } {
      lappend capture_sinks $clock_pin
    } else {
      lappend write_sinks $clock_pin
    }
  }

  # Leaves of the macro and its capture registers, then of the write and
  # address registers, which come one stage later. The macro's clock pin lies
  # on its edge, away from the capture registers, so it has a leaf of its own
  # at the pin; a smaller cell there matches the leaves of eight registers.
  set held {}
  set name "sram_clock_${group_count}_macro"
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  insert_buffer -buffer_cell $macro_leaf_cell -load_pins [list [pin_of $clock_iterm]] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] -buffer_name $name -net_name $name
  set macro_net [$clock_iterm getNet]
  set macro_leaf [driver_inst $macro_net]
  lappend held [$macro_leaf getName] [$macro_net getName]
  set capture_leaves [list [$macro_leaf findITerm A]]
  lappend capture_leaves {*}[leaf_buffers $capture_sinks "sram_clock_${group_count}_read" held]
  set write_leaves [leaf_buffers $write_sinks "sram_clock_${group_count}_write" held]
  set roots $capture_leaves
  if { $write_leaves != {} } {
    set name "sram_clock_${group_count}_delay"
    insert_buffer -buffer_cell $delay_cell -load_pins [lmap iterm $write_leaves { pin_of $iterm }] \
      -location [centre $write_leaves] -buffer_name $name -net_name $name
    set delay_net [[lindex $write_leaves 0] getNet]
    set delay [driver_inst $delay_net]
    lappend held [$delay getName] [$delay_net getName]
    lappend roots [$delay findITerm A]
  }

  # Group root
  set name "sram_clock_$group_count"
  insert_buffer -buffer_cell $root_cell -load_pins [lmap iterm $roots { pin_of $iterm }] \
    -location [centre $capture_leaves] -buffer_name $name -net_name $name
  set root_net [[lindex $roots 0] getNet]
  set root [driver_inst $root_net]
  if { $root == "NULL" || [[$root getMaster] getName] != $root_cell } {
    utl::error FLW 72 "No clock buffer drives the leaves of [$macro getName]."
  }
  set_dont_touch [concat $held [list [$root getName] [$root_net getName]]]
  utl::info FLW 70 [format "%s: clock group %s, %d capture and %d write and address registers on %d and %d leaves." \
    [$macro getName] [$root getName] [llength $capture_sinks] [llength $write_sinks] \
    [llength $capture_leaves] [llength $write_leaves]]
  incr group_count
}
