set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]

# One cluster holds the gates that metal fixes need most, and a flop with
# reset.
set cluster_cells {
  sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_2
  sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nand2_2
  sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__nor2_2
  sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__buf_2
  sky130_fd_sc_hd__dfrtp_2
}
set tie_cell sky130_fd_sc_hd__conb_1
set spare_share 0.01                     ;# spare gates per placed cell
set columns 12                           ;# tiles of about 270 x 250 um
set rows 8

# CELLS BY TILE
set tile_w [expr { double([$core dx]) / $columns }]
set tile_h [expr { double([$core dy]) / $rows }]
set tiles [dict create]
set total 0
foreach inst [$block getInsts] {
  if { [$inst isBlock] || [[$inst getMaster] getType] != "CORE" || [$inst getPlacementStatus] in {NONE UNPLACED} } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set column [expr { min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_w))) }]
  set row [expr { min($rows - 1, max(0, int(($y - [$core yMin]) / $tile_h))) }]
  dict lappend tiles "$column $row" [list $x $y]
  incr total
}

# CLUSTERS PER TILE
# Each tile gets its share of the clusters, rounded by largest remainder.
set clusters [expr { max(1, round($spare_share * $total / [llength $cluster_cells])) }]
set given 0
set remainders {}
set quota [dict create]
dict for {tile points} $tiles {
  set exact [expr { double($clusters) * [llength $points] / $total }]
  dict set quota $tile [expr { int($exact) }]
  incr given [expr { int($exact) }]
  lappend remainders [list $tile [expr { $exact - int($exact) }]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr { $clusters - $given - 1 }]] {
  dict incr quota [lindex $entry 0]
}

# A tile with several clusters is cut into as many groups of equal cell
# count along its longer side, and each cluster aims at a group's centre.
set targets {}
dict for {tile count} $quota {
  if { $count == 0 } {
    continue
  }
  set index [expr { $tile_w >= $tile_h ? 0 : 1 }]
  set points [lsort -integer -index $index [dict get $tiles $tile]]
  set size [expr { double([llength $points]) / $count }]
  for { set part 0 } { $part < $count } { incr part } {
    set group [lrange $points [expr { int($part * $size) }] [expr { int(($part + 1) * $size) - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    lappend targets [list [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]]
  }
}

# ROWS WIDE ENOUGH FOR A CLUSTER
# Clusters keep 40 um from every macro, out of the rows of SRAM registers
# and pin buffers, whose wiring to the pins is the densest of the block.
set keep_off [ord::microns_to_dbu 40]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr { [$box xMin] - $keep_off }] [expr { [$box yMin] - $keep_off }] \
                           [expr { [$box xMax] + $keep_off }] [expr { [$box yMax] + $keep_off }]]
  }
}
set cluster_w 0
foreach cell [concat $cluster_cells [list $tie_cell]] {
  incr cluster_w [[$db findMaster $cell] getWidth]
}
incr cluster_w [expr { 2 * $site_w }]
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] >= $cluster_w } {
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
  }
}

# PLACE AND TIE
# Each cluster goes in one row, left to right from the row and x nearest its
# target. Detailed placement legalizes it with the rest, and pads the tie
# cell by a site on either side, which is left free here too.
set held {}
set count 0
foreach target $targets {
  lassign $target target_x target_y
  set best {}
  foreach row_box $row_boxes {
    lassign $row_box x0 y0 x1 y1 orient
    set x [expr { min(max($target_x - $cluster_w / 2, $x0), $x1 - $cluster_w) }]
    set x [expr { $x0 + (($x - $x0) / $site_w) * $site_w }]
    set clear 1
    foreach macro_box $macro_boxes {
      lassign $macro_box box_x0 box_y0 box_x1 box_y1
      if { $x < $box_x1 && $x + $cluster_w > $box_x0 && $y0 < $box_y1 && $y1 > $box_y0 } {
        set clear 0
        break
      }
    }
    if { !$clear } {
      continue
    }
    set cost [expr { abs($x + $cluster_w / 2 - $target_x) + abs(($y0 + $y1) / 2 - $target_y) }]
    if { $best == {} || $cost < [lindex $best 0] } {
      set best [list $cost $x $y0 $orient]
    }
  }
  lassign $best cost x y orient

  set prefix "spare_$count"
  set tie_net "${prefix}_low"
  make_net $tie_net
  set index 0
  foreach cell [concat [list $tie_cell] $cluster_cells] {
    set name "${prefix}_$index"
    make_instance $name $cell
    set inst [$block findInst $name]
    if { $cell == $tie_cell } {
      incr x $site_w
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    if { $cell == $tie_cell } {
      incr x $site_w
      connect_pin $tie_net $name/LO
    } else {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          connect_pin $tie_net $name/[[$iterm getMTerm] getName]
        }
      }
    }

    # A dont_touch flop stops the clock tree builder (ODB-0370), so flops
    # are left free.
    if { ![[$inst getMaster] isSequential] } {
      lappend held $name
    }
    incr index
  }
  lappend held $tie_net
  incr count
}
set_dont_touch $held
utl::info FLW 90 "Placed $count spare clusters of [llength $cluster_cells] cells for $total placed cells."

if { [env_var_equals HOLD_PORT_BUFFERS 1] } {
  source [file join [file dirname [info script]] port_buffers.tcl]
}
