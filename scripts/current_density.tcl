# DESIGN
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ns -capacitance pF

# Only the activity array of sign-off's file is wanted, not its closing
# loop, which calls the timer's inner commands.
namespace eval ::so {}
set file [open $::env(ACTIVITY)]
while {[gets $file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} { eval $line }
}
close $file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

proc plain {name} { return [string map {\\ {}} $name] }

# CLOCK NETWORK
# From each clock port through buffers, inverters and clock gates to the
# clock pins of registers and macros.
proc sequential {inst} {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} { return 1 }
  return [regexp {__(s?df|s?dl|dlx|dfx|edf)} [$master getName]]
}

set clock_nets [dict create]
foreach clock [all_clocks] {
  set port [get_name [lindex [get_property $clock sources] 0]]
  set rate [expr {2.0 / [get_property $clock period] * 1e9}]
  set front [list [[$block findBTerm $port] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $clock_nets [$net getName]]} continue
      dict set clock_nets [$net getName] [list $port $rate]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {sdlclkp} [[$inst getMaster] getName]]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} { lappend next [[$inst findITerm GCLK] getNet] }
        } elseif {![sequential $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        }
      }
    }
    set front $next
  }
}

# SIGNAL NETS
# Each net with a load takes the toggle rate of its driver's pin in the
# workload.
set rated {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]]} continue
  set key ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set key "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set key [$bterm getName] }
  }
  set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isInputSignal }] 0]]
  foreach bterm [$net getBTerms] { incr loads [expr {[$bterm getIoType] ne "INPUT"}] }
  if {!$loads} continue
  set key [string map {/ .} $key]
  if {$key ne "" && [info exists ::so::activity($key)]} {
    set rate [lindex $::so::activity($key) 0]
    if {$rate > 0} { lappend rated [list [$net getName] $rate] }
  }
}
set rated [lrange [lsort -real -decreasing -index 1 $rated] 0 [expr {$::env(SIGNAL_NETS) - 1}]]
puts "clock nets [dict size $clock_nets], signal nets [llength $rated]"

# TABLE
# Pins by their shapes' box in um, capacitance in pF; the transition is the
# driver's, rise and fall apart, at the fast corner.
proc box {object} {
  global dbu
  set box [$object getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}

set table [open $::env(OUT) w]
set nets {}
dict for {name value} $clock_nets { lappend nets [list $name clock {*}$value] }
foreach item $rated { lappend nets [list [lindex $item 0] signal - [lindex $item 1]] }
foreach item $nets {
  lassign $item name kind root rate
  set net [get_nets $name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} { lappend drivers $port } else { lappend loads $port }
  }
  if {[llength $drivers] != 1} { error "net $name has [llength $drivers] drivers" }
  set driver [lindex $drivers 0]
  set rise [get_property $driver slew_max_rise]
  set fall [get_property $driver slew_max_fall]
  if {[get_property $driver is_port]} {
    set driver_box [box [lindex [[sta::sta_to_db_port $driver] getBPins] 0]]
  } else {
    set driver_box [box [sta::sta_to_db_pin $driver]]
  }
  set wire [expr {[$net wire_capacitance $scene max] * 1e12}]
  set pins [expr {[$net pin_capacitance $scene max] * 1e12}]
  puts $table [join [list net [plain $name] $kind $root $rate $wire $pins $rise $fall \
    [plain [get_full_name $driver]] {*}$driver_box] \t]
  foreach load $loads {
    if {[get_property $load is_port]} {
      set load_box [box [lindex [[sta::sta_to_db_port $load] getBPins] 0]]
      set cap [expr {[sta::port_ext_pin_cap $load max] * 1e12}]
    } else {
      set load_box [box [sta::sta_to_db_pin $load]]
      set port [get_property $load liberty_port]
      set cap [expr {$port eq "NULL" ? 0.0 : [get_property $port capacitance]}]
    }
    puts $table [join [list load [plain [get_full_name $load]] $cap {*}$load_box] \t]
  }
}
close $table
puts "SCRIPT FINISHED"
