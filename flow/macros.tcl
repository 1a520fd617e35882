set db [ord::get_db]
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_y0 [ord::dbu_to_microns [[$block getDieArea] yMin]]
set halo 10.0

# ARRANGEMENT
# Each product's arrangement is a table (MACRO_TABLE): one line a macro, with
# a key, a pattern that its instance name must match, an x rule, a y rule and
# the orientation. Every SRAM must match exactly one line.
set table_file [open $::env(MACRO_TABLE)]
set table {}
foreach line [split [read $table_file] "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  if { [llength $line] != 5 } {
    utl::error FLW 10 "Macro table line has not five fields: $line"
  }
  lappend table $line
}
close $table_file

set macros [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set keys {}
  foreach entry $table {
    if { [regexp [lindex $entry 1] [$inst getName]] } {
      lappend keys [lindex $entry 0]
    }
  }
  if { [llength $keys] != 1 } {
    utl::error FLW 11 "Macro [$inst getName] matches [llength $keys] lines of the macro table."
  }
  dict set macros [lindex $keys 0] $inst
}
foreach entry $table {
  if { ![dict exists $macros [lindex $entry 0]] } {
    utl::error FLW 12 "No macro matches the line [lindex $entry 0] of the macro table."
  }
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

# RULES
# x: {east GAP} puts the macro's east edge GAP inside the core's, {west_of
# KEY GAP} leaves GAP to the west of macro KEY. y: {top} and {bottom} sit at
# the core edge less the step to the routing grid, {below KEY GAP} and
# {above KEY GAP} leave about GAP to macro KEY. x snaps to the sites.
# The hook runs inside a procedure, so what the rules read is global.
set ::site_w [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set ::placed_at [dict create]
set ::macro_table $table
set ::macros $macros
set ::macro_edges [list $core_x0 $core_y0 $core_x1 $core_y1 $die_y0]

proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc resolve { key } {
  if { [dict exists $::placed_at $key] } {
    return [dict get $::placed_at $key]
  }
  lassign $::macro_edges core_x0 core_y0 core_x1 core_y1 die_y0
  set site_w $::site_w
  set macros $::macros
  set entry [lsearch -inline -index 0 $::macro_table $key]
  lassign $entry - - x_rule y_rule orient
  lassign [macro_size [dict get $macros $key]] width height
  switch [lindex $x_rule 0] {
    east {
      set x [snap [expr { $core_x1 - [lindex $x_rule 1] - $width }] $site_w]
    }
    west_of {
      set x [snap [expr { [lindex [resolve [lindex $x_rule 1]] 0] - [lindex $x_rule 2] - $width }] $site_w]
    }
    default {
      utl::error FLW 13 "Unknown x rule $x_rule for $key."
    }
  }
  switch [lindex $y_rule 0] {
    top {
      set y [drop_to_grid $core_y1 $height $die_y0]
    }
    bottom {
      set y [lift_to_grid $core_y0 $height $die_y0]
    }
    below {
      set y [nearest_on_grid [expr { [lindex [resolve [lindex $y_rule 1]] 1] - [lindex $y_rule 2] - $height }] \
        $height $die_y0]
    }
    above {
      set other [dict get $macros [lindex $y_rule 1]]
      set y [nearest_on_grid [expr { [lindex [resolve [lindex $y_rule 1]] 1] + [lindex [macro_size $other] 1] \
        + [lindex $y_rule 2] }] $height $die_y0]
    }
    default {
      utl::error FLW 14 "Unknown y rule $y_rule for $key."
    }
  }
  dict set ::placed_at $key [list $x $y $orient]
  return [list $x $y $orient]
}

# PLACE
foreach entry $table {
  set key [lindex $entry 0]
  lassign [resolve $key] x y orient
  place_sram [dict get $macros $key] $x $y $orient $halo
}
