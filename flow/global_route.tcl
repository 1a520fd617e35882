# TIE CELL PADDING
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# LAYERS
# met5 carries power only. The reductions here are for the router alone, since
# the placer reads them too and packs cells where they are set earlier.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05

# GAP BETWEEN THE CHANNELS
# The gap between the two channels' blocks of SRAMs is under 50 um and holds
# no cells, so every horizontal track in it is free for wires that cross the
# wall. The reductions above model pin access among cells and are taken off
# there, and in front of its mouths, where the wires crowd in.
set block [ord::get_db_block]
set mouth [ord::microns_to_dbu 30]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend srams [$inst getBBox]
  }
}
foreach lower $srams {
  foreach upper $srams {
    set gap [expr { [$upper yMin] - [$lower yMax] }]
    if { $gap <= 0 || $gap > [ord::microns_to_dbu 100]
         || [$upper xMin] >= [$lower xMax] || [$lower xMin] >= [$upper xMax] } {
      continue
    }
    set region [lmap value [list [expr { max([$lower xMin], [$upper xMin]) - $mouth }] [$lower yMax] \
      [expr { min([$lower xMax], [$upper xMax]) + $mouth }] [$upper yMin]] { ord::dbu_to_microns $value }]
    foreach layer {met1 met3} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 0
    }
    utl::info FLW 80 "No capacity cut on met1 and met3 in the gap $region."
  }
}
