set block [ord::get_db_block]

proc is_register { inst } {
  return [regexp {__s?e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_repeater { inst } {
  return [regexp {__(clk)?(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

# A capture register with an enable has a mux or an and-or gate in front of
# its data pin.
proc is_enable_gate { inst } {
  return [regexp {__(mux2i?|a22oi?|o22ai?|a21oi?|o21ai?)_[0-9]+$} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# REGISTERS AT EACH SRAM PIN
# A register reaches the pin directly or through buffers and inverters
# only (capture registers also through an enable gate at the pin): capture registers
# from dout0, write and address registers into din0, addr0, wmask0, csb0
# and web0.
proc pin_registers { macro } {
  set found {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^(dout0|din0|addr0|wmask0|csb0|web0)(\[|$)} $pin -> bus] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    if { $bus == "dout0" } {
      set nets [list $net]
      for { set depth 0 } { $depth < 3 && $nets != {} } { incr depth } {
        set next {}
        foreach load_net $nets {
          foreach load [$load_net getITerms] {
            set inst [$load getInst]
            if { $inst == $macro || [$load isOutputSignal] } {
              continue
            }
            if { [is_register $inst] && [[$load getMTerm] getName] == "D" } {
              lappend found [list $inst $pin_x]
            } elseif { [is_repeater $inst] || ($depth == 0 && [is_enable_gate $inst]) } {
              foreach out [$inst getITerms] {
                if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
                  lappend next [$out getNet]
                }
              }
            }
          }
        }
        set nets $next
      }
    } else {
      for { set depth 0 } { $depth < 3 } { incr depth } {
        set driver [driver_of $net]
        if { $driver == "NULL" } {
          break
        }
        set inst [$driver getInst]
        if { [is_register $inst] } {
          lappend found [list $inst $pin_x]
          break
        }
        if { ![is_repeater $inst] } {
          break
        }
        set net "NULL"
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            set net [$input getNet]
          }
        }
        if { $net == "NULL" } {
          break
        }
      }
    }
  }
  return $found
}

# FREE ROW SPACE
# Rows are kept as segments per row height, less every placed cell (taps).
set site [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h [$site getHeight]
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED} } {
    continue
  }
  set box [$inst getBBox]
  for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_h } {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

# Nearest free site to x in one row, as {x distance}, or {} when full.
proc nearest_slot { segments taken y target width site_w } {
  if { ![dict exists $segments $y] } {
    return {}
  }
  set used {}
  if { [dict exists $taken $y] } {
    set used [lsort -integer -index 0 [dict get $taken $y]]
  }
  set best {}
  foreach segment [dict get $segments $y] {
    lassign $segment seg_x0 seg_x1
    set free_x0 $seg_x0
    foreach span [concat $used [list [list $seg_x1 $seg_x1]]] {
      lassign $span used_x0 used_x1
      if { $used_x1 <= $free_x0 && $used_x0 < $seg_x1 } {
        continue
      }
      set free_x1 [expr { min($used_x0, $seg_x1) }]
      if { $free_x1 - $free_x0 >= $width } {
        set x [expr { max($free_x0, min($free_x1 - $width, $target - $width / 2)) }]
        set x [expr { $seg_x0 + (($x - $seg_x0 + $site_w / 2) / $site_w) * $site_w }]
        if { $x < $free_x0 } {
          incr x $site_w
        }
        if { $x + $width > $free_x1 } {
          incr x -$site_w
        }
        if { $x >= $free_x0 && $x + $width <= $free_x1 } {
          set distance [expr { abs($x + $width / 2 - $target) }]
          if { $best == {} || $distance < [lindex $best 1] } {
            set best [list $x $distance]
          }
        }
      }
      set free_x0 [expr { max($free_x0, $used_x1) }]
      if { $free_x0 >= $seg_x1 } {
        break
      }
    }
  }
  return $best
}

# A register takes its row's orientation and is fixed there for the placer.
proc fix_in_row { block inst x y } {
  foreach row [$block getRows] {
    if { [[$row getBBox] yMin] == $y } {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# PLACE
# Each register goes to the free site nearest its pin in the rows beyond the
# pin edge's halo, and a row further out costs four microns.
set row_cost [expr { [ord::microns_to_dbu 4.0] }]
set placed [dict create]
set reach [dict create]
foreach macro [$block getInsts] {
  if { ![regexp {^sky130_sram_} [[$macro getMaster] getName]] } {
    continue
  }
  set box [$macro getBBox]
  set halo [$macro getHalo]
  set halo_y [expr { $halo == "NULL" ? 0 : [$halo yMin] }]
  set pins_up [expr { [$macro getOrient] in {MX R180} }]
  if { $pins_up } {
    set first_row [expr { [$box yMax] + $halo_y }]
    set row_step $row_h
  } else {
    set first_row [expr { [$box yMin] - $halo_y - $row_h }]
    set row_step -$row_h
  }
  set candidates {}
  foreach y [dict keys $segments] {
    set steps [expr { double($y - $first_row) / $row_step }]
    if { $steps > -0.01 && $steps < 12 } {
      lappend candidates [list $y [expr { int(ceil($steps - 0.01)) }]]
    }
  }

  set count 0
  foreach entry [lsort -integer -index 1 [pin_registers $macro]] {
    lassign $entry inst pin_x
    if { [dict exists $placed [$inst getName]] } {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set target [expr { max($pin_x, [$box xMin] + $width) }]
    set best {}
    foreach candidate $candidates {
      lassign $candidate y steps
      set slot [nearest_slot $segments $taken $y $target $width $site_w]
      if { $slot == {} } {
        continue
      }
      set cost [expr { [lindex $slot 1] + $steps * $row_cost }]
      if { $best == {} || $cost < [lindex $best 2] } {
        set best [list [lindex $slot 0] $y $cost]
      }
    }
    if { $best == {} } {
      utl::warn FLW 50 "No room for [$inst getName] beside [$macro getName]."
      continue
    }
    lassign $best x y
    fix_in_row $block $inst $x $y
    dict lappend taken $y [list $x [expr { $x + $width }]]
    dict set placed [$inst getName] 1
    dict lappend reach [$macro getName] $y
    incr count
  }
  utl::info FLW 51 "Placed $count registers at the pins of [$macro getName]."
}

# INNER CHANNELS
# The rest of each channel between facing SRAMs, and the gaps between the
# columns, are soft blockages, so the placer keeps logic out of them and
# repair can still put buffers there.
set walls {}
foreach macro [$block getInsts] {
  if { [[$macro getMaster] isBlock] && [regexp {^u_channel[01]\.u_(hg|lg)_buffer\.} [$macro getName]] } {
    lappend walls $macro
  }
}
set blockages 0
foreach upper $walls {
  foreach lower $walls {
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    if { [$upper getOrient] != "R0" || [$lower getOrient] != "MX"
         || [$upper_box xMin] != [$lower_box xMin]
         || [$lower_box yMax] >= [$upper_box yMin]
         || [$upper_box yMin] - [$lower_box yMax] > [ord::microns_to_dbu 300] } {
      continue
    }
    set y0 [expr { [$lower_box yMax] + [[$lower getHalo] yMax] }]
    set y1 [expr { [$upper_box yMin] - [[$upper getHalo] yMin] }]
    if { [dict exists $reach [$lower getName]] } {
      set y0 [expr { max($y0, [tcl::mathfunc::max {*}[dict get $reach [$lower getName]]] + $row_h) }]
    }
    if { [dict exists $reach [$upper getName]] } {
      set y1 [expr { min($y1, [tcl::mathfunc::min {*}[dict get $reach [$upper getName]]]) }]
    }
    if { $y1 > $y0 } {
      [odb::dbBlockage_create $block [$upper_box xMin] $y0 [$upper_box xMax] $y1] setSoft
      incr blockages
    }
  }
  foreach east $walls {
    set west_box [$upper getBBox]
    set east_box [$east getBBox]
    if { [$east_box yMin] == [$west_box yMin] && [$east_box xMin] > [$west_box xMax]
         && [$east_box xMin] - [$west_box xMax] < [ord::microns_to_dbu 200] } {
      [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]] setSoft
      incr blockages
    }
  }
}
utl::info FLW 52 "Placed [dict size $placed] SRAM registers and $blockages soft blockages."

# GAP BETWEEN THE CHANNELS
# The two channels' blocks turn their pin-free edges to each other, and the
# gap between them carries the wires that cross the wall. Logic placed there
# in run r10 took 280 of its 295 tracks of overflow, so the gap is blocked
# across both columns. The blockage is soft because the gap's rows hold tap
# cells.
set gaps [dict create]
foreach upper $walls {
  foreach lower $walls {
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    if { [$upper getOrient] != "MX" || [$lower getOrient] != "R0"
         || [$upper_box xMin] != [$lower_box xMin]
         || [$lower_box yMax] >= [$upper_box yMin]
         || [$upper_box yMin] - [$lower_box yMax] > [ord::microns_to_dbu 100] } {
      continue
    }
    set key [list [$lower_box yMax] [$upper_box yMin]]
    set span [list [$lower_box xMin] [$lower_box xMax]]
    if { [dict exists $gaps $key] } {
      lassign [dict get $gaps $key] x0 x1
      set span [list [expr { min($x0, [lindex $span 0]) }] [expr { max($x1, [lindex $span 1]) }]]
    }
    dict set gaps $key $span
  }
}
dict for {key span} $gaps {
  lassign $key y0 y1
  lassign $span x0 x1
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
  utl::info FLW 53 [format "Soft blockage over the gap (%.2f, %.2f) - (%.2f, %.2f)." \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
}

source [file join [file dirname [info script]] place_port_regs.tcl]

if { [info exists ::env(PLACE_DENSITY_BOXES)] && $::env(PLACE_DENSITY_BOXES) ne "" } {
  source [file join [file dirname [info script]] density_boxes.tcl]
}

if { [info exists ::env(PLACE_REGIONS)] && $::env(PLACE_REGIONS) ne "" } {
  source [file join [file dirname [info script]] place_regions.tcl]
}
