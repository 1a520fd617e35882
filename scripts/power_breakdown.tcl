# Workload power of a signed-off layout, by instance, with the clock network
# traced from the clock ports. Reads the layout, typical extraction, port
# loads and activity that sign-off's power check used, from its folder.

set signoff $::env(SIGNOFF_DIR)
set out $::env(OUT_DIR)
file mkdir $out

# DESIGN
read_liberty $::env(PDK_ROOT)/$::env(PDK)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [lsort [glob $signoff/power/macro*.lib]] { read_liberty $lib }
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/tt_025C_1v80.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# CLOCK NETWORK
# Walk from each clock port through buffers, inverters and clock gates to the
# clock pins of registers and macros. Each cell gets its depth below the port.
proc sequential {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} { return 1 }
  return [regexp {__(s?df|s?dl|dlx|dfx|edf)} [$master getName]]
}

proc plain {name} { return [string map {\\ {}} $name] }

set clock_cells [dict create]
set clock_nets [dict create]
set sinks [dict create]
foreach port {core_clk ring_clk} {
  set front [list [list [[$block findBTerm $port] getNet] 0 $port]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net depth root
      if {[dict exists $clock_nets [$net getName]]} continue
      dict set clock_nets [$net getName] [list $depth $root]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {sdlclkp} [[$inst getMaster] getName]] && $pin eq "CLK"} {
          dict set clock_cells [plain [$inst getName]] [list [expr {$depth + 1}] $root gate]
          lappend next [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] $root]
        } elseif {[sequential $inst]} {
          dict set sinks [plain [$inst getName]] [list $depth $root [$net getName] [$inst getName]]
        } else {
          dict set clock_cells [plain [$inst getName]] [list [expr {$depth + 1}] $root tree]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$depth + 1}] $root]
            }
          }
        }
      }
    }
    set front $next
  }
}

# INSTANCES
# Power as sign-off computes it, then again with every register pin but the
# clock held still, which leaves the clock pin's own share.
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_role\tclock_depth\tclock_root\tx_um\ty_um"
set dbu [$block getDbUnitsPerMicron]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set plain [string map {\\ {}} $name]
  set dbinst [sta::sta_to_db_inst $inst]
  set role ""
  set depth ""
  set root ""
  if {[dict exists $clock_cells $plain]} {
    lassign [dict get $clock_cells $plain] depth root role
  } elseif {[dict exists $sinks $plain]} {
    lassign [dict get $sinks $plain] depth root
    set role sink
  }
  if {$dbinst eq "NULL"} { error "no placed instance for $name" }
  set box [$dbinst getBBox]
  set x [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  set y [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  puts $table [join [list $plain [get_property $inst ref_name] {*}[sta::instance_power $inst $scene] $role $depth $root $x $y] \t]
}
close $table

set held {}
foreach name [dict keys $sinks] {
  set inst [get_cells [lindex [dict get $sinks $name] 3]]
  if {[llength $inst] != 1} { error "no single instance for $name" }
  lappend held $name $inst
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    if {[get_property $pin lib_pin_name] in {CLK clk0 clk1}} continue
    sta::set_power_pin_activity $pin 0 0
  }
}
set quiet [open $out/clock_pins.tsv w]
puts $quiet "instance\tinternal_w"
foreach {name inst} $held {
  puts $quiet "$name\t[lindex [sta::instance_power $inst $scene] 0]"
}
close $quiet

# CLOCK NETS
# Wire and pin capacitance from the extraction, for every net of the clock
# network.
set nets [open $out/clock_nets.tsv w]
puts $nets "net\tdepth\troot\tloads\twire_f\tpin_f"
foreach name [dict keys $clock_nets] {
  lassign [dict get $clock_nets $name] depth root
  set net [$block findNet $name]
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  set sta_net [get_nets -quiet $name]
  if {[llength $sta_net] != 1} { error "no single net for $name" }
  set wire_cap [$sta_net wire_capacitance $scene max]
  set pin_cap [$sta_net pin_capacitance $scene max]
  puts $nets [join [list [plain $name] $depth $root $loads $wire_cap $pin_cap] \t]
}
close $nets

# CONNECTIONS
# Driver and loads of every signal net, for the attribution of logic to units.
set links [open $out/nets.tsv w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set entry "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} { lappend drivers $entry } elseif {[$iterm isInputSignal]} { lappend loads $entry }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers "port/[$bterm getName]" } else { lappend loads "port/[$bterm getName]" }
  }
  puts $links "[plain [$net getName]]\t[join $drivers { }]\t[join $loads { }]"
}
close $links

report_power > $out/report_power.txt
puts "SCRIPT FINISHED"
