# PLACEMENT REGIONS
# PLACE_REGIONS holds entries parted by colons, each a pattern of register
# names and the box x0,y0,x1,y1 in microns that the placer keeps them in,
# as pattern,x0,y0,x1,y1. A shift register whose stages meet only each
# other has nothing to hold it where its data come and go, so the placer's
# spreading can carry it into free space far from both ends. The placer
# closes a region to all other cells, so a box is sized for its own cells,
# and the regions are taken out after global placement (flow/scan_stitch.tcl).
set block [ord::get_db_block]
set number {([0-9]+(?:\.[0-9]+)?)}
foreach entry [split $::env(PLACE_REGIONS) :] {
  if { ![regexp "^(\[^,\]+),$number,$number,$number,$number\$" $entry -> pattern x0 y0 x1 y1] } {
    utl::error FLW 95 "PLACE_REGIONS needs pattern,x0,y0,x1,y1 for each entry, not '$entry'"
  }
  set region [odb::dbRegion_create $block "region_[llength [$block getRegions]]"]
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set count 0
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] && ![$inst isFixed] } {
      $region addInst $inst
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 96 "PLACE_REGIONS: no movable cell matches '$pattern'"
  }
  utl::info FLW 97 "$count cells matching $pattern kept in ($x0 $y0) ($x1 $y1)."
}
