# TAP STORE CHANNELS
# The placer filled the 60 um channel between each tap-store SRAM and the
# chirp-buffer SRAM east of it, whose pins face it, and global routing
# overflowed there by 92 tracks in release 1.3 (run r27). A soft blockage
# keeps logic out, and repair can still put buffers there.
foreach store [$block getInsts] {
  if { ![[$store getMaster] isBlock] || ![regexp {^u_tap_store\.} [$store getName]] } {
    continue
  }
  set store_box [$store getBBox]
  foreach east $walls {
    set east_box [$east getBBox]
    set gap [expr { [$east_box xMin] - [$store_box xMax] }]
    if { $gap <= 0 || $gap > [ord::microns_to_dbu 200]
         || [$east_box yMax] <= [$store_box yMin] || [$east_box yMin] >= [$store_box yMax] } {
      continue
    }
    set x0 [expr { [$store_box xMax] + [[$store getHalo] xMax] }]
    set x1 [expr { [$east_box xMin] - [[$east getHalo] xMin] }]
    set y0 [expr { max([$store_box yMin], [$east_box yMin]) }]
    set y1 [expr { min([$store_box yMax], [$east_box yMax]) }]
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
    utl::info FLW 54 [format "Soft blockage over the tap-store channel (%.2f, %.2f) - (%.2f, %.2f)." \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
  }
}

# SRAM CORNERS
# Wires into an inner channel and to the west pins of the west column's
# SRAMs meet at the SRAM's corner beside the channel, where the global route
# overflowed once the tap-store channels were blocked. The 40 um west of each
# such corner are kept free of logic.
set corner_w [ord::microns_to_dbu 40]
set corner_h [ord::microns_to_dbu 30]
set west_column [tcl::mathfunc::min {*}[lmap macro $walls { [$macro getBBox] xMin }]]
foreach macro $walls {
  set box [$macro getBBox]
  if { [$box xMin] != $west_column } {
    continue
  }
  set x1 [expr { [$box xMin] - [[$macro getHalo] xMin] }]
  set x0 [expr { $x1 - $corner_w }]
  if { [$macro getOrient] eq "R0" } {
    set y0 [expr { [$box yMin] - $corner_h }]
    set y1 [expr { [$box yMin] + $corner_h }]
  } else {
    set y0 [expr { [$box yMax] - $corner_h }]
    set y1 [expr { [$box yMax] + $corner_h }]
  }
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setSoft
}

# PORT REGISTERS
# At 8 ns an ADC input has 2.2 ns inside its pin, which a register placed
# across the core spends on repeaters (run r27). Each register that an ADC
# input reaches through buffers alone goes to the free site nearest its pin,
# and a row away from the pin costs its height. The chirp start's flops
# stand at its pin too, between the two channels' pins.
set port_count 0
foreach port [$block getBTerms] {
  if { ![string match adc_* [$port getName]] || [$port getIoType] ne "INPUT" } {
    continue
  }
  set box [$port getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set registers {}
  set nets [list [$port getNet]]
  for { set depth 0 } { $depth < 3 && $nets != {} } { incr depth } {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { [$load isOutputSignal] } {
          continue
        }
        if { [is_register $inst] && [[$load getMTerm] getName] == "D" } {
          lappend registers $inst
        } elseif { [is_repeater $inst] } {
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

  foreach inst $registers {
    if { [dict exists $placed [$inst getName]] } {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach y [dict keys $segments] {
      set rise [expr { abs($y + $row_h / 2 - $pin_y) }]
      if { $rise > [ord::microns_to_dbu 60] } {
        continue
      }
      set slot [nearest_slot $segments $taken $y $pin_x $width $site_w]
      if { $slot == {} } {
        continue
      }
      set cost [expr { [lindex $slot 1] + $rise }]
      if { $best == {} || $cost < [lindex $best 2] } {
        set best [list [lindex $slot 0] $y $cost]
      }
    }
    if { $best == {} } {
      utl::warn FLW 55 "No room for [$inst getName] beside [$port getName]."
      continue
    }
    lassign $best x y
    fix_in_row $block $inst $x $y
    dict lappend taken $y [list $x [expr { $x + $width }]]
    dict set placed [$inst getName] 1
    incr port_count
  }
}
utl::info FLW 56 "Placed $port_count registers at the ADC pins."
