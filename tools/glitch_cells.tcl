# The setup repair on global routes, with the workload priced, puts delay
# cells in front of early inputs of busy logic so that their glitches die
# (RSZ-9990), and names them even*. On release 1.8's layout the 466 of them
# took 3,147 um2, and sign-off's power fell by 0.51 mW with them taken out.
# Removes them and returns their count.
proc remove_glitch_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match even* [$inst getName]] && ![$inst isDoNotTouch] } {
      lappend names [$inst getName]
    }
  }
  if { $names != {} } {
    remove_buffers {*}$names
  }
  return [llength $names]
}
