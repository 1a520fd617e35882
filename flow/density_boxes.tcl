# PARTIAL BLOCKAGES
# PLACE_DENSITY_BOXES holds boxes parted by colons, each x0,y0,x1,y1 in
# microns and the share of the box that a partial blockage takes, in
# percent. The placer fills what the blockage leaves to its own target
# density, so a share of 60 took a box from 48% to 14% of cells (run r36).
foreach box [split $::env(PLACE_DENSITY_BOXES) :] {
  set fields [split $box ,]
  if { [llength $fields] != 5 } {
    utl::error FLW 91 "PLACE_DENSITY_BOXES needs x0,y0,x1,y1,percent for each box, not '$box'"
  }
  lassign $fields x0 y0 x1 y1 percent
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  # The detailed placer takes a blockage as hard unless it is soft, and the
  # box holds tap cells.
  $blockage setSoft
  $blockage setMaxDensity $percent
  utl::info FLW 92 "Partial blockage of $percent% over ($x0 $y0) ($x1 $y1)."
}
