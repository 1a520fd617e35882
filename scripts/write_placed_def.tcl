# PLACED DEF FOR THE EARLY CHECK
# The partial blockages of PLACE_DENSITY_BOXES guide the placer alone, and a
# DEF blockage may not be both soft and partial, which sign-off's reader
# refuses; the placed DEF is written without them, as the final one is.
read_db $::env(ODB_FILE)
set dropped 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage isSoft] && [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr dropped
  }
}
puts "partial blockages left out: $dropped"
write_def $::env(DEF_FILE)
