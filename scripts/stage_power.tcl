# Power estimate of a flow stage at the typical corner, for judging a change
# before routing. Registers, macros and ports take the activity of a
# sign-off workload run by name, and the logic between them is propagated.
# The clock network and the registers' clock pins need no activity beyond
# the clock itself, so their share is close to sign-off's.

read_liberty $::env(PDK_ROOT)/$::env(PDK)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_db $::env(ODB_FILE)
set sdc [open $::env(SDC_FILE)]
set text [read $sdc]
close $sdc
file mkdir $::env(WORK_DIR)
set typical $::env(WORK_DIR)/typical.sdc
set sdc [open $typical w]
puts $sdc [regsub -all -- {-library \S+ } $text {}]
close $sdc
read_sdc $typical
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ACTIVITY
# Only pins of registers and macros, and ports, are taken from the run.
# The run's file gives transitions per second and the share of time high.
set run [open $::env(ACTIVITY_FILE)]
array set activity {}
while { [gets $run line] >= 0 } {
  if { [regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}} $line -> name density duty] } {
    set activity([string map {\\ {}} $name]) [list $density $duty]
  }
}
close $run
set block [ord::get_db_block]
set annotated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![regexp {__(s?df|sdlclkp)} [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [string map {\\ {}} "[$inst getName].[[$iterm getMTerm] getName]"]
    if { [info exists activity($name)] } {
      lassign $activity($name) density duty
      set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
      set_power_activity -pins $pin -density [expr { $density * 1e-9 }] -duty $duty
      incr annotated
    }
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [info exists activity($name)] } {
    lassign $activity($name) density duty
    set_power_activity -input_ports $port -density [expr { $density * 1e-9 }] -duty $duty
  }
}
puts "annotated register and macro pins: $annotated"

# GROUPS
# Clock cells are those whose output net the tree marks as a clock.
report_power
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" && ![$master isBlock] } {
    continue
  }
  set cell [$master getName]
  set name [$inst getName]
  set group logic
  if { [$master isBlock] } {
    set group macros
  } elseif { [regexp {sdlclkp} $cell] } {
    set group clock_gates
  } elseif { [regexp {__s?df} $cell] } {
    set group registers
  } elseif { [regexp {^hold} $name] } {
    set group hold_buffers
  } else {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set group clock_tree
      }
    }
    if { $group eq "logic" && [regexp {__(buf|inv|clkbuf|clkinv)_} $cell] } {
      set group buffers
    }
  }
  set sta_inst [get_cells [string map {[ \\[ ] \\]} $name]]
  set power [sta::instance_power $sta_inst [sta::cmd_scene]]
  if { ![dict exists $groups $group] } {
    dict set groups $group [list 0 0.0 0.0 0.0]
  }
  lassign [dict get $groups $group] count internal switching leakage
  dict set groups $group [list [incr count] [expr { $internal + [lindex $power 0] }] \
    [expr { $switching + [lindex $power 1] }] [expr { $leakage + [lindex $power 2] }]]
}
set total 0.0
puts [format "%-14s %7s %9s %9s %9s %9s" group cells internal switching leakage total_mw]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] count internal switching leakage
  set sum [expr { ($internal + $switching + $leakage) * 1e3 }]
  set total [expr { $total + $sum }]
  puts [format "%-14s %7d %9.3f %9.3f %9.3f %9.3f" $group $count [expr { $internal * 1e3 }] \
    [expr { $switching * 1e3 }] [expr { $leakage * 1e3 }] $sum]
}
puts [format "%-14s %47.3f" total $total]
