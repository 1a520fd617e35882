read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# The flow's pin script is run as it stands, with place_pin only noting where
# each pin would go, so the database is left unchanged.
set die [$block getDieArea]
set die_box [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$die $edge] }]
set ::expected {}
proc place_pin { args } {
  foreach name {-pin_name -layer -location} {
    set option($name) [lindex $args [expr { [lsearch -exact $args $name] + 1 }]]
  }
  lassign $option(-location) x y
  lassign $::die_box x0 y0 x1 y1
  set edge none
  foreach {name along limit} [list west $x $x0 east $x $x1 south $y $y0 north $y $y1] {
    if { abs($along - $limit) < 0.001 } {
      set edge $name
    }
  }
  lappend ::expected [list $option(-pin_name) $edge $option(-layer)]
}
source $::env(PINS_TCL)

set report [open $::env(PINS_FILE) w]
foreach entry $::expected {
  puts $report [join $entry " "]
}
close $report
