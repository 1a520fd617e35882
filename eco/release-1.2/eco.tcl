# A change of function in metal and vias alone, on the spare clusters of a
# routed database. The change file (ECO_CHANGE) lists gates and the sink pins
# that they take over:
#
#   eco_gate PATCH CELL OUTPUT {PIN NET ...}
#   eco_drive PATCH INSTANCE PIN OUTPUT
#
# CELL is inv, nand2, nor2, mux2 or buf. A NET is a net of the database, the
# net that a pin holds at the start (@INSTANCE/PIN), an OUTPUT of the same
# patch, or LOW, the cluster's own tie net. Each patch is placed on the one
# cluster with its cells free that lies nearest the cells that it joins. No
# cell is added, removed, moved or resized.
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set tech_dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
set patches {}
set gates [dict create]
set drives [dict create]

proc eco_gate { patch cell output pins } {
  if { $patch ni $::patches } {
    lappend ::patches $patch
  }
  dict lappend ::gates $patch [list $cell $output $pins]
}

proc eco_drive { patch instance pin output } {
  dict lappend ::drives $patch [list $instance $pin $output]
}

proc note { text } {
  puts $::report $text
  puts $text
}

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    error "ECO: no instance $name"
  }
  return $inst
}

proc find_iterm { name pin } {
  set iterm [[find_inst $name] findITerm $pin]
  if { $iterm == "NULL" } {
    error "ECO: no pin $name/$pin"
  }
  return $iterm
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc microns { dbu } {
  return [format %.1f [expr { double($dbu) / $::tech_dbu }]]
}

# CHANGE
source $::env(ECO_CHANGE)

# SPARE CLUSTERS
# A spare is free while every input is on its cluster's tie net.
set cell_masters {
  inv sky130_fd_sc_hd__inv_2
  nand2 sky130_fd_sc_hd__nand2_2
  nor2 sky130_fd_sc_hd__nor2_2
  mux2 sky130_fd_sc_hd__mux2_2
  buf sky130_fd_sc_hd__buf_2
}
set ties [dict create]
set tie_cells [dict create]
set places [dict create]
set cluster_cells [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^spare_(\d+)_(\d+)$} [$inst getName] -> cluster index] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { $master == "sky130_fd_sc_hd__conb_1" } {
    dict set ties $cluster [[$inst findITerm LO] getNet]
    dict set tie_cells $cluster $inst
    dict set places $cluster [centre $inst]
    continue
  }
  dict lappend cluster_cells $cluster $inst
}
set free_cells [dict create]
dict for {cluster cells} $cluster_cells {
  set tie [dict get $ties $cluster]
  foreach inst $cells {
    set free 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && ([$iterm getNet] == "NULL" || [[$iterm getNet] getName] != [$tie getName]) } {
        set free 0
      }
    }
    if { $free } {
      dict lappend free_cells $cluster [$inst getName]
    }
  }
}
note "spare clusters [dict size $ties], [dict size $free_cells] of them with free cells"

# NETS AT THE START
# @INSTANCE/PIN names are resolved before any edit.
proc start_net { reference } {
  if { ![regexp {^@(.+)/([^/]+)$} $reference -> name pin] } {
    set net [$::block findNet $reference]
    if { $net == "NULL" } {
      error "ECO: no net $reference"
    }
    return $net
  }
  set net [[find_iterm $name $pin] getNet]
  if { $net == "NULL" } {
    error "ECO: $name/$pin is not connected"
  }
  return $net
}

set resolved [dict create]
foreach patch $patches {
  set outputs {}
  foreach gate [dict get $gates $patch] {
    lappend outputs [lindex $gate 1]
  }
  foreach gate [dict get $gates $patch] {
    foreach {pin reference} [lindex $gate 2] {
      if { $reference ni $outputs && $reference ni {LOW HIGH} } {
        dict set resolved $reference [start_net $reference]
      }
    }
  }
}

# CLUSTER CHOICE
# Distance is Manhattan, from the cluster's tie cell to every cell that
# drives a net the patch reads and to every sink that it takes over.
proc patch_cells { patch } {
  set cells {}
  foreach gate [dict get $::gates $patch] {
    foreach {pin reference} [lindex $gate 2] {
      if { [dict exists $::resolved $reference] } {
        foreach iterm [[dict get $::resolved $reference] getITerms] {
          if { [$iterm isOutputSignal] } {
            lappend cells [$iterm getInst]
          }
        }
      }
    }
  }
  if { [dict exists $::drives $patch] } {
    foreach drive [dict get $::drives $patch] {
      lappend cells [find_inst [lindex $drive 0]]
    }
  }
  return $cells
}

set chosen [dict create]
foreach patch $patches {
  set needed [dict create]
  foreach gate [dict get $gates $patch] {
    dict incr needed [dict get $cell_masters [lindex $gate 0]]
  }
  set best {}
  dict for {cluster names} $free_cells {
    set have [dict create]
    foreach name $names {
      dict incr have [[[$block findInst $name] getMaster] getName]
    }
    set fits 1
    dict for {master count} $needed {
      if { ![dict exists $have $master] || [dict get $have $master] < $count } {
        set fits 0
      }
    }
    if { !$fits || [dict exists $chosen $cluster] } {
      continue
    }
    lassign [dict get $places $cluster] x y
    set cost 0
    foreach inst [patch_cells $patch] {
      lassign [centre $inst] cell_x cell_y
      incr cost [expr { abs($cell_x - $x) + abs($cell_y - $y) }]
    }
    if { $best == {} || $cost < [lindex $best 1] } {
      set best [list $cluster $cost]
    }
  }
  if { $best == {} } {
    error "ECO: no cluster has the cells of patch $patch free"
  }
  dict set chosen [lindex $best 0] $patch
  dict set patch_cluster $patch [lindex $best 0]
  lassign [dict get $places [lindex $best 0]] x y
  note "patch $patch on cluster [lindex $best 0] at ([microns $x], [microns $y]) um"
}

# LENGTHS AT THE START
proc wire_length { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  return [$wire getLength]
}

set start_lengths [dict create]
foreach net [concat [dict values $resolved] [dict values $ties]] {
  dict set start_lengths [$net getName] [wire_length $net]
}
dict for {patch entries} $drives {
  foreach drive $entries {
    set net [[find_iterm [lindex $drive 0] [lindex $drive 1]] getNet]
    dict set start_lengths [$net getName] [wire_length $net]
  }
}

# EDITS
# The router's incremental mode follows every connection made from here on.
global_route -start_incremental
set touched [dict create]
set extended [dict create]
set endpoints {}
foreach patch $patches {
  set cluster [dict get $patch_cluster $patch]
  set tie [dict get $ties $cluster]
  set free [dict get $free_cells $cluster]
  set outputs [dict create]

  # spare cells and their output nets
  set placed {}
  foreach gate [dict get $gates $patch] {
    lassign $gate cell output pins
    set master [dict get $cell_masters $cell]
    # The free cell of the type nearest the cells that the gate joins.
    set joined {}
    foreach {pin reference} $pins {
      if { [dict exists $resolved $reference] } {
        foreach iterm [[dict get $resolved $reference] getITerms] {
          if { [$iterm isOutputSignal] } {
            lappend joined [$iterm getInst]
          }
        }
      }
    }
    if { [dict exists $drives $patch] } {
      foreach drive [dict get $drives $patch] {
        if { [lindex $drive 2] == $output } {
          lappend joined [find_inst [lindex $drive 0]]
        }
      }
    }
    set inst {}
    set best_cost {}
    foreach name $free {
      set candidate [$block findInst $name]
      if { [[$candidate getMaster] getName] != $master } {
        continue
      }
      lassign [centre $candidate] x y
      set cost 0
      foreach cell $joined {
        lassign [centre $cell] cell_x cell_y
        incr cost [expr { abs($cell_x - $x) + abs($cell_y - $y) }]
      }
      if { $inst == {} || $cost < $best_cost } {
        set inst $candidate
        set best_cost $cost
      }
    }
    set free [lsearch -all -inline -not -exact $free [$inst getName]]
    $inst setDoNotTouch 0
    set net [odb::dbNet_create $block "eco_${patch}_$output"]
    dict set outputs $output $net
    lappend placed [list $inst $pins $net]
  }
  $tie setDoNotTouch 0

  foreach entry $placed {
    lassign $entry inst pins net
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set out_pin [[$iterm getMTerm] getName]
      }
    }
    [$inst findITerm $out_pin] connect $net
    dict set touched [$net getName] $net
    note "  [$inst getName]/$out_pin drives [$net getName]"
    foreach {pin reference} $pins {
      set iterm [$inst findITerm $pin]
      if { $reference == "LOW" } {
        note "  [$inst getName]/$pin stays on tie net [$tie getName]"
        continue
      }
      if { $reference == "HIGH" } {
        set tie_cell [dict get $tie_cells $cluster]
        set target [[$tie_cell findITerm HI] getNet]
        if { $target == "NULL" } {
          set target [odb::dbNet_create $block "eco_${patch}_high"]
          $tie_cell setDoNotTouch 0
          [$tie_cell findITerm HI] connect $target
          note "  [$tie_cell getName]/HI drives [$target getName]"
        }
      } elseif { [dict exists $outputs $reference] } {
        set target [dict get $outputs $reference]
      } else {
        set target [dict get $resolved $reference]
      }
      $iterm disconnect
      $iterm connect $target
      dict set touched [$tie getName] $tie
      dict set extended [$target getName] $target
      note "  [$inst getName]/$pin from tie net [$tie getName] to [$target getName]"
    }
  }

  # sinks taken over
  if { [dict exists $drives $patch] } {
    foreach drive [dict get $drives $patch] {
      lassign $drive name pin output
      set iterm [find_iterm $name $pin]
      set old [$iterm getNet]
      set new [dict get $outputs $output]
      $iterm disconnect
      $iterm connect $new
      dict set touched [$old getName] $old
      lappend endpoints $name/$pin
      note "  $name/$pin from [$old getName] to [$new getName]"
    }
  }
}

# A net that lost a pin is routed again whole. A net that only gained one
# keeps its wires, and the router adds the branch, so fewer masks change.
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
note "nets routed again whole [dict size $touched]: [lsort [dict keys $touched]]"
set branched {}
dict for {name net} $extended {
  if { ![dict exists $touched $name] } {
    lappend branched $name
    dict set touched $name $net
  }
}
note "nets given a branch [llength $branched]: [lsort $branched]"

# Timing looks at the sinks taken over and at the drivers given a load.
set drivers {}
foreach name $branched {
  foreach iterm [[$block findNet $name] getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
}
set points [open $::env(ECO_POINTS) w]
puts $points [list endpoints $endpoints]
puts $points [list drivers $drivers]
close $points

# New wiring stays on met1 and met2, so that met3 and above keep their masks
# unless the router has to move a neighbour.
set_routing_layers -signal met1-met2
global_route -end_incremental

# DETAILED ROUTING
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
if { ![design_is_routed] } {
  error "ECO: nets are left unrouted"
}
set_routing_layers -signal met1-met4 -clock met3-met4

# LENGTHS
# A net that gained a branch grew by the branch's length.
note "routed lengths of the touched nets, and at the start"
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set length [wire_length $net]
  if { [dict exists $start_lengths $name] } {
    set before [dict get $start_lengths $name]
    note "  $name [microns $length] um, [microns $before] um at the start, [llength [$net getITerms]] pins"
  } else {
    note "  $name [microns $length] um, new, [llength [$net getITerms]] pins"
  }
}
close $report
write_db $::env(ECO_OUT)
