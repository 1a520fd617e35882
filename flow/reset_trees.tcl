# RESET TREES
# The repairs before global routing grow each reset net into chains of
# buffers, one sink at a time: the core reset reached a selector's clock gate
# through some 20 buffers, 5.4 ns, where the gate's own clock comes 2.1 ns
# early. The buffers behind each reset synchronizer's output are taken out
# and the nets buffered again as a whole for their limits, before the setup
# repair works on them.
proc reset_tree_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match u_*reset*.held* [$inst getName]] } {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    lappend roots $net
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [$iterm getInst] != $inst } {
        set load [$iterm getInst]
        if { [string match *mux2* [[$load getMaster] getName]] } {
          lappend roots [[$load getFirstOutput] getNet]
        }
      }
    }
  }
  return $roots
}

proc reset_tree_buffers { roots } {
  set names {}
  set queue $roots
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [$inst isDoNotTouch] || ![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]] } {
        continue
      }
      lappend names [$inst getName]
      lappend queue [[$inst getFirstOutput] getNet]
    }
  }
  return $names
}

set reset_roots [reset_tree_roots]
set reset_buffers [reset_tree_buffers $reset_roots]
utl::info FLW 84 "[llength $reset_buffers] buffers behind [llength $reset_roots] reset nets taken out and the nets buffered again."
if { $reset_buffers != {} } {
  remove_buffers {*}$reset_buffers
}
log_cmd repair_design
