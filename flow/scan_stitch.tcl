set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set ring_chain 15

proc is_repeater { inst } {
  return [regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Port that a clock pin is fed from, through buffers, inverters and gates.
proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" && [is_repeater $inst] } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Net a port reaches through repeaters: input ports forward, output ports
# back. Output ports come back with the pin to reconnect.
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 60 "No port $name."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}__net"]
    $bterm connect $net
  }
  if { [$bterm getIoType] == "INPUT" } {
    while { [llength [$net getITerms]] == 1 && [is_repeater [[lindex [$net getITerms] 0] getInst]] } {
      set repeater [[lindex [$net getITerms] 0] getInst]
      set out [[lindex [$repeater getITerms] end] getNet]
      foreach iterm [$repeater getITerms] {
        if { [$iterm isOutputSignal] } {
          set out [$iterm getNet]
        }
      }
      set net $out
    }
    return $net
  }
  set sink $bterm
  while { 1 } {
    set driver [driver_of $net]
    if { $driver == "NULL" || ![is_repeater [$driver getInst]] } {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

# SCAN REGISTERS
set registers {}
foreach inst [$block getInsts] {
  if { ![regexp {__se?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if { $clock_pin == "NULL" } {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  set clock [clock_source $clock_pin]
  if { $clock ni {core_clk ring_clk} } {
    utl::error FLW 61 "[$inst getName] is clocked from '$clock', neither core_clk nor ring_clk."
  }
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    utl::error FLW 62 "[$inst getName] is not placed; stitch after global placement."
  }
  set box [$inst getBBox]
  # the first stage of a synchronizer is the register named meta in its wrapper
  set first_stage [regexp {(^|[./])meta($|[^A-Za-z0-9])} [$inst getName]]
  lappend registers [list $inst $clock [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }] $falling $first_stage]
}

# CHAIN ORDER
# Core registers are cut into equal strips by x, one a chain. A chain runs up
# the west half of its strip and down the east half, so it starts and ends
# at the south edge where its ports are.
proc serpentine { registers } {
  set registers [lsort -integer -index 2 $registers]
  set half [expr { [llength $registers] / 2 }]
  return [concat [lsort -integer -index 3 [lrange $registers 0 [expr { $half - 1 }]]] \
    [lsort -integer -decreasing -index 3 [lrange $registers $half end]]]
}

set core_registers [lsort -integer -index 2 [lsearch -all -inline -index 1 $registers core_clk]]
set ring_registers [lsearch -all -inline -index 1 $registers ring_clk]
set core_chains [expr { $chain_count - 1 }]
if { [llength $core_registers] < $core_chains || [llength $ring_registers] < 1 } {
  utl::error FLW 63 "Too few registers for $chain_count chains."
}
set chains {}
set total [llength $core_registers]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $total / $core_chains }]
  set last [expr { ($chain + 1) * $total / $core_chains - 1 }]
  lappend chains [serpentine [lrange $core_registers $first $last]]
}
lappend chains [serpentine $ring_registers]

# Falling-edge registers lead their chain, so every shift moves one place.
# No chain may end on the first stage of a synchronizer.
set ordered {}
foreach chain $chains {
  set chain [concat [lsearch -all -inline -index 4 $chain 1] [lsearch -all -inline -index 4 $chain 0]]
  if { [lindex $chain end 5] } {
    set last [lindex [lsearch -all -index 5 $chain 0] end]
    if { $last == "" } {
      utl::error FLW 64 "A chain holds only synchronizer first stages."
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  }
  lappend ordered $chain
}

# The tie that held a scan output low in the RTL is left without a load. It
# and its net are removed, since the net keeps the port's name and a netlist
# written from the layout would give that name a second driver.
proc remove_dead_tie { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set driving 0
    foreach other [$tie getITerms] {
      if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
        incr driving
      }
    }
    if { [regexp {__conb_[0-9]+$} [[$tie getMaster] getName]] && $driving == 0 } {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

# STITCH
set index 0
foreach chain $ordered {
  set previous [port_net $block "scan_in\[$index\]"]
  foreach entry $chain {
    set inst [lindex $entry 0]
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set sink [port_net $block "scan_out\[$index\]"]
  set old_net [$sink getNet]
  $sink disconnect
  $sink connect $previous
  remove_dead_tie $old_net
  utl::info FLW 65 [format "Chain %2d: %5d registers on %s." $index [llength $chain] [lindex $chain 0 1]]
  incr index
}

# SCAN ENABLE TREE
# Sinks are split four ways by location down to 24 a buffer.
set scan_en_net [[[lindex $registers 0 0] findITerm SCE] getNet]
set sinks {}
foreach iterm [$scan_en_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set box [[$iterm getInst] getBBox]
  lappend sinks [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set leaf_master [$db findMaster sky130_fd_sc_hd__buf_4]
set node_master [$db findMaster sky130_fd_sc_hd__buf_8]
set ::scan_en_buffers 0

proc scan_en_node { block master sinks vdd vss } {
  set number [incr ::scan_en_buffers]
  set buffer [odb::dbInst_create $block $master "scan_en_tree_$number"]
  set net [odb::dbNet_create $block "scan_en_net_$number"]
  [$buffer findITerm X] connect $net
  foreach pin {VPWR VPB} {
    if { $vdd != "NULL" } { [$buffer findITerm $pin] connect $vdd }
  }
  foreach pin {VGND VNB} {
    if { $vss != "NULL" } { [$buffer findITerm $pin] connect $vss }
  }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign $sink iterm sink_x sink_y
    $iterm disconnect
    $iterm connect $net
    set x [expr { $x + $sink_x }]
    set y [expr { $y + $sink_y }]
  }
  set x [expr { $x / [llength $sinks] }]
  set y [expr { $y / [llength $sinks] }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

proc scan_en_tree { block leaf node sinks vdd vss } {
  if { [llength $sinks] <= 24 } {
    return [scan_en_node $block $leaf $sinks $vdd $vss]
  }
  set children {}
  set by_x [lsort -integer -index 1 $sinks]
  set half [expr { [llength $by_x] / 2 }]
  foreach part [list [lrange $by_x 0 [expr { $half - 1 }]] [lrange $by_x $half end]] {
    set by_y [lsort -integer -index 2 $part]
    set quarter [expr { [llength $by_y] / 2 }]
    foreach group [list [lrange $by_y 0 [expr { $quarter - 1 }]] [lrange $by_y $quarter end]] {
      if { $group != {} } {
        lappend children [scan_en_tree $block $leaf $node $group $vdd $vss]
      }
    }
  }
  return [scan_en_node $block $node $children $vdd $vss]
}

set root [scan_en_tree $block $leaf_master $node_master $sinks $vdd $vss]
[lindex $root 0] connect $scan_en_net
utl::info FLW 66 "scan_en drives [llength $sinks] pins through $::scan_en_buffers buffers."

# PLACEMENT REGIONS
# The regions of PLACE_REGIONS (flow/place_regions.tcl) hold their cells
# through global placement alone: the placer closes a region to every other
# cell, so the repairs' buffers on their nets would otherwise have to stand
# outside it.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
