if { [env_var_equals WORKLOAD_POWER 1] } {
  source [file join [file dirname [info script]] .. tools power_test.tcl]
}

set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h [$site getHeight]

# A buf_4 gives a sharp edge into one SRAM pin and a short wire, even from an
# input slew at the design limit. The buffers and their pin nets are
# dont_touch, so that no repair removes them, resizes them or puts a cell
# between them and the pin. Hold buffers go in ahead of them instead.
set buffer_cell sky130_fd_sc_hd__buf_4
set buffer_w [[[ord::get_db] findMaster $buffer_cell] getWidth]

# FREE ROW SPACE
# Only fixed cells (taps, the SRAM registers) and the macros with their halos
# count as taken. The buffers are placed FIRM, so the rest of the logic is
# legalized around them.
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst isBlock] } {
    set halo [$inst getHalo]
    set x0 [expr { [$box xMin] - [$halo xMin] }]
    set y0 [expr { [$box yMin] - [$halo yMin] }]
    set x1 [expr { [$box xMax] + [$halo xMax] }]
    set y1 [expr { [$box yMax] + [$halo yMax] }]
    dict for {y spans} $segments {
      if { $y + $row_h > $y0 && $y < $y1 } {
        dict lappend taken $y [list $x0 $x1]
      }
    }
  } elseif { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_h } {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Free site nearest to x in one row, as {x distance}, or {} when full.
proc nearest_site { spans used target width site_w } {
  set best {}
  foreach span $spans {
    lassign $span seg_x0 seg_x1
    set free_x0 $seg_x0
    foreach interval [concat [lsort -integer -index 0 $used] [list [list $seg_x1 $seg_x1]]] {
      lassign $interval used_x0 used_x1
      if { $used_x1 <= $free_x0 } {
        continue
      }
      set free_x1 [expr { min($used_x0, $seg_x1) }]
      set x [expr { max($free_x0, min($free_x1 - $width, $target - $width / 2)) }]
      set x [expr { $seg_x0 + (($x - $seg_x0 + $site_w - 1) / $site_w) * $site_w }]
      if { $x + $width <= $free_x1 } {
        set distance [expr { abs($x + $width / 2 - $target) }]
        if { $best == {} || $distance < [lindex $best 1] } {
          set best [list $x $distance]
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

# BUFFER AT EACH SRAM INPUT
set reach [ord::microns_to_dbu 32]       ;# rows searched around the pin
set held {}
set count 0
set tied_pins 0
foreach macro [$block getInsts] {
  if { ![string match sky130_sram_* [[$macro getMaster] getName]] } {
    continue
  }
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^(addr[01]|din0|wmask0|csb[01]|web0)(\[|$)} $pin] || [$iterm getNet] == "NULL" } {
      continue
    }

    # A pin tied off by synthesis never switches, so it keeps its tie cell.
    set tied 0
    foreach other [[$iterm getNet] getITerms] {
      if { [[$other getMTerm] getName] in {HI LO} && [$other isOutputSignal] } {
        set tied 1
      }
    }
    if { $tied } {
      incr tied_pins
      continue
    }

    # Nearest free site
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    dict for {y spans} $segments {
      if { abs($y + $row_h / 2 - $pin_y) > $reach } {
        continue
      }
      set used [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }]
      set slot [nearest_site $spans $used $pin_x $buffer_w $site_w]
      if { $slot == {} } {
        continue
      }
      set cost [expr { [lindex $slot 1] + abs($y + $row_h / 2 - $pin_y) }]
      if { $best == {} || $cost < [lindex $best 0] } {
        set best [list $cost [lindex $slot 0] $y [lindex $spans 0 2]]
      }
    }
    if { $best == {} } {
      utl::error FLW 85 "No free site near [$macro getName]/$pin."
    }
    lassign $best cost x y orient

    # insert_buffer crashes unless both names are given.
    set name "sram_in_$count"
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins "[$macro getName]/$pin"] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
    set net [$iterm getNet]
    set buffer "NULL"
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } {
        set buffer [$driver getInst]
      }
    }
    if { $buffer == "NULL" || [[$buffer getMaster] getName] != $buffer_cell } {
      utl::error FLW 86 "No buffer drives [$macro getName]/$pin."
    }
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr { $x + $buffer_w }]]
    lappend held [$buffer getName] [$net getName]
    incr count
  }
}
set_dont_touch $held
utl::info FLW 87 "Placed $count buffers at SRAM input pins, left $tied_pins tied pins as they are."
