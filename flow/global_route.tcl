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

# WIRE ESTIMATE
# From global routing on, wires are priced from the kit's extraction rules of
# the session's one corner, as the routed stage extracts them (runs r16, r17).
source [file join [file dirname [info script]] .. tools grt_estimate.tcl]

# SPREAD BOXES
# GRT_SPREAD_BOXES holds boxes parted by colons, each x0,y0,x1,y1,sites in
# microns and sites. The cells in a box, the clock tree's own aside, are
# padded by that many sites on each side and legalized again before routing,
# so that the pins under gcell edges that overflow stand further apart. It
# acts after the tree, which it leaves where it is.
if { [env_var_exists_and_non_empty GRT_SPREAD_BOXES] } {
  set block [ord::get_db_block]
  foreach box [split $::env(GRT_SPREAD_BOXES) :] {
    set fields [split $box ,]
    if { [llength $fields] != 5 } {
      utl::error FLW 93 "GRT_SPREAD_BOXES needs x0,y0,x1,y1,sites for each box, not '$box'"
    }
    lassign $fields x0 y0 x1 y1 sites
    set spread {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$inst isFixed] || [$master isBlock] || [$master getType] ne "CORE" } {
        continue
      }
      if { [regexp {^clk(buf|load|inv)} [$inst getName]] } {
        continue
      }
      lassign [$inst getLocation] x y
      set x [ord::dbu_to_microns $x]
      set y [ord::dbu_to_microns $y]
      if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
        lappend spread [$inst getName]
      }
    }
    if { $spread != {} } {
      set_placement_padding -instances [get_cells $spread] -left $sites -right $sites
    }
    utl::info FLW 94 "[llength $spread] cells padded by $sites sites in ($x0 $y0) ($x1 $y1)."
  }
  detailed_placement
  check_placement -verbose
}
