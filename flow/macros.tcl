set db [ord::get_db]
set block [ord::get_db_block]

set buffer_master [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set store_master [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set buffer_w [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_h [ord::dbu_to_microns [$buffer_master getHeight]]
set store_w [ord::dbu_to_microns [$store_master getWidth]]
set store_h [ord::dbu_to_microns [$store_master getHeight]]

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_y0 [ord::dbu_to_microns [[$block getDieArea] yMin]]

set east_strip 144.0                     ;# selectors and output registers
set column_gap 60.0
set inner_channel 150.0
set store_gap 60.0
set halo 10.0

# INSTANCES BY CHANNEL AND PATH
# Each path's pair is told apart only by name order; either macro of a pair
# can take either row.
set buffers [dict create]
set stores {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getMaster] == $buffer_master } {
    if { ![regexp {u_channel([01])(.*)$} $name -> channel rest] } {
      utl::error FLW 10 "Buffer macro $name is not under u_channel0 or u_channel1."
    }
    set paths [regexp -all -inline -nocase {(?:^|[^a-z])(hg|lg)} $rest]
    set paths [lsort -unique [lmap {match path} $paths { string tolower $path }]]
    if { [llength $paths] != 1 } {
      utl::error FLW 11 "Buffer macro $name names no single path (hg or lg)."
    }
    dict lappend buffers "$channel [lindex $paths 0]" $inst
  } elseif { [$inst getMaster] == $store_master } {
    lappend stores $inst
  }
}
foreach key {{0 hg} {0 lg} {1 hg} {1 lg}} {
  if { ![dict exists $buffers $key] || [llength [dict get $buffers $key]] != 2 } {
    utl::error FLW 12 "Channel [lindex $key 0] [lindex $key 1] needs exactly two buffer macros."
  }
}
if { [llength $stores] != 2 } {
  utl::error FLW 13 "Found [llength $stores] tap store macros, expected 2."
}

# GRID
# x on the site grid, y on the manufacturing grid; the global router's cells
# are 6.9 um tall from the die origin, and an SRAM routes best with its top
# edge 0.8 to 1.5 um above a cell boundary.
proc snap { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}

proc top_fits { top origin } {
  set offset [expr { fmod($top - $origin, 6.9) }]
  if { $offset < 0 } {
    set offset [expr { $offset + 6.9 }]
  }
  return [expr { $offset >= 0.8 - 1e-6 && $offset <= 1.5 + 1e-6 }]
}

proc nearest_on_grid { y height origin } {
  for { set step 0 } { $step < 700 } { incr step } {
    foreach sign {1 -1} {
      set bottom [expr { $y + $sign * $step * 0.005 }]
      if { [top_fits [expr { $bottom + $height }] $origin] } {
        return $bottom
      }
    }
  }
}

proc lift_to_grid { bottom height origin } {
  for { set step 0 } { $step < 1400 } { incr step } {
    set y [expr { $bottom + $step * 0.005 }]
    if { [top_fits [expr { $y + $height }] $origin] } {
      return $y
    }
  }
}

proc drop_to_grid { top height origin } {
  for { set step 0 } { $step < 1400 } { incr step } {
    set y [expr { $top - $step * 0.005 }]
    if { [top_fits $y $origin] } {
      return [expr { $y - $height }]
    }
  }
}

proc place_sram { inst x y orient halo } {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if { [$box xMin] != [ord::microns_to_dbu $x] || [$box yMin] != [ord::microns_to_dbu $y] } {
    $inst setLocation [expr { 2 * [ord::microns_to_dbu $x] - [$box xMin] }] \
      [expr { 2 * [ord::microns_to_dbu $y] - [$box yMin] }]
  }
  set halo_dbu [ord::microns_to_dbu $halo]
  if { [$inst getHalo] == "NULL" } {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
  utl::info FLW 16 [format "%-12s %-4s at (%.3f, %.3f) %s" \
    [[$inst getMaster] getName] $orient $x $y [$inst getName]]
}

# BUFFER WALL
# Two columns east of centre, HG west and LG east. Channel 0 has the top
# two rows, channel 1 the bottom two; the rows of a channel face each other
# across its inner channel (R0 pins down above, MX pins up below) and the
# outer rows sit at the core edge, less the step to the routing grid.
set site_w [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set lg_x [snap [expr { $core_x1 - $east_strip - $buffer_w }] $site_w]
set hg_x [snap [expr { $lg_x - $column_gap - $buffer_w }] $site_w]

set row_a [drop_to_grid $core_y1 $buffer_h $die_y0]
set row_b [nearest_on_grid [expr { $row_a - $inner_channel - $buffer_h }] $buffer_h $die_y0]
set row_d [lift_to_grid $core_y0 $buffer_h $die_y0]
set row_c [nearest_on_grid [expr { $row_d + $buffer_h + $inner_channel }] $buffer_h $die_y0]
if { $row_c + $buffer_h + $column_gap > $row_b } {
  utl::warn FLW 17 [format "Only %.1f um between the channels' blocks." \
    [expr { $row_b - $row_c - $buffer_h }]]
}

foreach {channel path x} [list 0 hg $hg_x 0 lg $lg_x 1 hg $hg_x 1 lg $lg_x] {
  set names [lsort -dictionary [lmap inst [dict get $buffers "$channel $path"] { $inst getName }]]
  lassign [lmap name $names { $block findInst $name }] first second
  if { $channel == 0 } {
    place_sram $first $x $row_a R0 $halo
    place_sram $second $x $row_b MX $halo
  } else {
    place_sram $first $x $row_d MX $halo
    place_sram $second $x $row_c R0 $halo
  }
}

# TAP STORE
# West of the wall at the north and south edges, pins toward the channel's
# logic.
set names [lsort -dictionary [lmap inst $stores { $inst getName }]]
set stores [lmap name $names { $block findInst $name }]
set store_x [snap [expr { $hg_x - $store_gap - $store_w }] $site_w]
place_sram [lindex $stores 0] $store_x [drop_to_grid $core_y1 $store_h $die_y0] R0 $halo
place_sram [lindex $stores 1] $store_x [lift_to_grid $core_y0 $store_h $die_y0] MX $halo
