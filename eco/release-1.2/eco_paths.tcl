# Slack of the paths that a metal-only change touches, at one corner of one
# layout: into the registers whose input it takes over, and through every
# driver that it gave a load.
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# The functional mode, as sign-off reads it.
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set out [open $::env(REPORT) w]
proc row { kind name delay } {
  set path [find_timing_paths {*}$kind -path_delay $delay -group_path_count 1]
  if { [llength $path] == 0 } {
    error "no $delay path for $name"
  }
  set slack [get_property [lindex $path 0] slack]
  set start [get_full_name [get_property [lindex $path 0] startpoint]]
  puts $::out [format "%s %s %s %.3f %s" $::corner [expr { $delay == "max" ? "setup" : "hold" }] $name $slack $start]
}

# POINTS
# As the change's stage wrote them. Brackets in the names are literal.
set points [open $::env(ECO_POINTS)]
set lists [read $points]
close $points
proc pattern { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# ENDPOINTS
foreach name [dict get $lists endpoints] {
  set pin [pattern $name]
  foreach delay {max min} {
    row [list -to [get_pins $pin]] $name $delay
  }
}

# DRIVERS WITH A NEW LOAD
foreach name [dict get $lists drivers] {
  set pin [pattern $name]
  foreach delay {max min} {
    row [list -through [get_pins $pin]] $name $delay
  }
}
close $out
