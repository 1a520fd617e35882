set block [ord::get_db_block]

# The pins follow the SRAMs, so the wall is placed first when this runs
# ahead of macro placement.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {NONE UNPLACED} } {
    source [file join [file dirname [info script]] macros.tcl]
    break
  }
}

set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set side_layer met3                      ;# west and east edges
set end_layer met2                       ;# north and south edges
if { [info exists ::env(IO_PLACER_H)] } {
  set side_layer $::env(IO_PLACER_H)
}
if { [info exists ::env(IO_PLACER_V)] } {
  set end_layer $::env(IO_PLACER_V)
}

# PORT BITS
# Each port expands to its bits, most significant first, in the order given.
proc port_bits { block names } {
  set bits {}
  foreach name $names {
    set found {}
    foreach bterm [$block getBTerms] {
      set bterm_name [$bterm getName]
      if { $bterm_name == $name } {
        lappend found [list -1 $bterm_name]
      } elseif { [regexp [format {^%s\[([0-9]+)\]$} $name] $bterm_name -> index] } {
        lappend found [list $index $bterm_name]
      }
    }
    if { $found == {} } {
      utl::error FLW 30 "No port named $name."
    }
    foreach bit [lsort -integer -decreasing -index 0 $found] {
      lappend bits [lindex $bit 1]
    }
  }
  return $bits
}

# A group is centred on a point along an edge at a fixed pitch.
proc place_group { bits edge centre pitch layer box } {
  lassign $box x0 y0 x1 y1
  set count [llength $bits]
  set start [expr { $centre - ($count - 1) * $pitch / 2.0 }]
  set index 0
  foreach bit $bits {
    set along [expr { $start + $index * $pitch }]
    switch $edge {
      west { set location [list $x0 $along]; set size {1.0 0.3} }
      east { set location [list $x1 $along]; set size {1.0 0.3} }
      south { set location [list $along $y0]; set size {0.3 1.0} }
      north { set location [list $along $y1]; set size {0.3 1.0} }
    }
    place_pin -pin_name $bit -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

set die_box [list $die_x0 $die_y0 $die_x1 $die_y1]

# FREE EDGES
# North and south pins stay west of every macro that sits on those edges.
set west_band_x1 $core_x1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    if { $x < $west_band_x1 } {
      set west_band_x1 $x
    }
  }
}
set west_band_x1 [expr { $west_band_x1 - 20.0 }]

# ADC AND CORE CLOCK, WEST
set adc_fields {hg_i hg_q hg_valid hg_ovr lg_i lg_q lg_valid lg_ovr}
set core_mid [expr { ($core_y0 + $core_y1) / 2.0 }]
place_group [port_bits $block [lmap field $adc_fields { string cat adc_ch0_ $field }]] \
  west [expr { ($core_mid + $core_y1) / 2.0 }] 10.0 $side_layer $die_box
place_group [port_bits $block {adc_chirp_start core_clk core_rst_n}] \
  west $core_mid 10.0 $side_layer $die_box
place_group [port_bits $block [lmap field $adc_fields { string cat adc_ch1_ $field }]] \
  west [expr { ($core_y0 + $core_mid) / 2.0 }] 10.0 $side_layer $die_box

# FFT, EAST
# Each channel's outputs face the mouth of its inner channel where the wall
# has four rows. With one row a channel, they face the middle of the
# channel's half of the band between the rows.
set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {^u_channel[01]\.u_(hg|lg)_buffer\.} [$inst getName]] } {
    set box [$inst getBBox]
    lappend rows [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set rows [lsort -unique -real -index 0 $rows]
if { [llength $rows] == 4 } {
  set ch1_mouth [expr { ([lindex $rows 0 1] + [lindex $rows 1 0]) / 2.0 }]
  set ch0_mouth [expr { ([lindex $rows 2 1] + [lindex $rows 3 0]) / 2.0 }]
} elseif { [llength $rows] == 2 } {
  set band_y0 [lindex $rows 0 1]
  set band_y1 [lindex $rows 1 0]
  set ch1_mouth [expr { (3 * $band_y0 + $band_y1) / 4.0 }]
  set ch0_mouth [expr { ($band_y0 + 3 * $band_y1) / 4.0 }]
} else {
  utl::error FLW 31 "The buffer macros stand in neither four rows nor two."
}
set fft_fields {i q valid chirp_start path}
place_group [port_bits $block [lmap field $fft_fields { string cat fft_ch0_ $field }]] \
  east $ch0_mouth 6.8 $side_layer $die_box
place_group [port_bits $block [lmap field $fft_fields { string cat fft_ch1_ $field }]] \
  east $ch1_mouth 6.8 $side_layer $die_box

# RING, NORTH
# A pitch of 10 um where the edge west of the macros leaves room.
set ring_bits [port_bits $block {ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data}]
set ring_pitch [expr { min(10.0, ($west_band_x1 - $core_x0 - 40.0) / [llength $ring_bits]) }]
place_group $ring_bits north [expr { ($core_x0 + $west_band_x1) / 2.0 }] $ring_pitch $end_layer $die_box

# TEST, SOUTH
# Chain inputs and outputs alternate, chain 0 westmost.
set test_bits [port_bits $block {scan_en test_mode}]
foreach scan_in [lreverse [port_bits $block scan_in]] scan_out [lreverse [port_bits $block scan_out]] {
  lappend test_bits $scan_in $scan_out
}
set test_pitch [expr { min(30.0, ($west_band_x1 - $core_x0 - 40.0) / [llength $test_bits]) }]
place_group $test_bits south [expr { ($core_x0 + $west_band_x1) / 2.0 }] $test_pitch $end_layer $die_box

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    utl::error FLW 32 "Port [$bterm getName] has no side."
  }
}
