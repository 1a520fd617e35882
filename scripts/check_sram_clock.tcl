# A macro drives unknown read data just after its next rising edge, so a
# capture register clocked more than this after its macro fails, and so does
# a write or address register clocked that much before it.
set limit 0.1
if { [info exists ::env(LIMIT)] } {
  set limit $::env(LIMIT)
}

# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC)
source $::env(SETRC)
set_propagated_clock [all_clocks]
if { [info exists ::env(RCX_RULES)] && $::env(RCX_RULES) != "" } {
  # Each corner is extracted with its own rules, as sign-off does.
  source [file join [file dirname [info script]] extract_corners.tcl]
  extract_corners $::env(RCX_RULES) $::env(RCX_FAST_RULES) $::env(SPEF_DIR)
} else {
  estimate_parasitics -placement
}

# ARRIVALS
# Late arrival of the rising edge at a clock pin, from report_arrival.
proc rise_arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  foreach line [split $text "\n"] {
    if { [regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late] } {
      return $late
    }
  }
  return ""
}

proc clock_pin { inst } {
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin is_register_clock] } {
      return $pin
    }
  }
  return ""
}

set failures 0
set rows 0
set report {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getName]
  }
}
proc is_macro { inst } {
  return [string match sky130_sram_* [get_property $inst ref_name]]
}

foreach name $macros {
  set capture {}
  foreach pin [get_fanout -from [get_pins $name/dout0*] -endpoints_only -levels 6] {
    set inst [get_cells -of_objects $pin]
    if { [is_macro $inst] || [clock_pin $inst] == "" } {
      continue
    }
    dict set capture [get_full_name $inst] $inst
  }
  set feeding {}
  foreach pin [get_fanin -to [get_pins -quiet "$name/din0* $name/addr0* $name/wmask0* $name/csb0 $name/web0"] -startpoints_only -levels 5] {
    if { [get_property $pin direction] == "input" && ![get_property $pin is_register_clock] } {
      continue
    }
    set inst [get_cells -quiet -of_objects $pin]
    if { $inst == "" || [is_macro $inst] } {
      continue
    }
    dict set feeding [get_full_name $inst] $inst
  }
  if { [dict size $capture] < 16 } {
    puts "FAIL $name: only [dict size $capture] capture registers found on dout0"
    incr failures
    continue
  }

  foreach corner {slow fast} {
    set macro_at [rise_arrival [get_pins $name/clk0] $corner]
    if { $macro_at == "" } {
      puts "FAIL $name: no arrival at clk0 ($corner)"
      incr failures
      continue
    }
    set latest -1e9
    set latest_name ""
    dict for {reg inst} $capture {
      set pin [clock_pin $inst]
      set at [expr { $pin == "" ? "" : [rise_arrival $pin $corner] }]
      if { $at == "" } {
        puts "FAIL $reg: no clock arrival ($corner)"
        incr failures
        continue
      }
      if { $at > $latest } {
        set latest $at
        set latest_name $reg
      }
    }
    set earliest 1e9
    dict for {reg inst} $feeding {
      set pin [clock_pin $inst]
      if { $pin == "" } {
        continue
      }
      set at [rise_arrival $pin $corner]
      if { $at != "" && $at < $earliest } {
        set earliest $at
      }
    }
    set late_by [expr { $latest - $macro_at }]
    set early_by [expr { [dict size $feeding] ? $macro_at - $earliest : 0.0 }]
    set verdict ok
    if { $late_by > $limit || $early_by > $limit } {
      set verdict FAIL
      incr failures
    }
    puts [format "%-4s %-5s %-50s clk0 %6.3f  capture %2d latest %6.3f (%+.3f)  write/address %3d earliest %+.3f  %s" \
      $verdict $corner $name $macro_at [dict size $capture] $latest $late_by [dict size $feeding] [expr { -$early_by }] $latest_name]
    incr rows
  }
}

if { $rows == 0 } {
  puts "FAIL no SRAM was checked"
  incr failures
}
if { $failures } {
  puts "sram clock check: $failures failures"
  exit 1
}
puts "sram clock check: no capture register later and no write or address register earlier than its macro by over $limit ns"
