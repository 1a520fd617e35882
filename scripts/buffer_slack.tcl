# Times a sign-off layout at one corner with propagated clocks and writes the
# worst setup slack through every buffer, inverter and delay cell, for
# scripts/buffer_causes.py.
# Environment: LIBS, ODB, SPEF (all from a sign-off folder), SDC and OUT.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# The budgets count from the tree's mean arrival only once it is built.
source /opt/signoff/sdc.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# SLACK PER CELL
# A cell on no constrained path (scan-only wiring, tied nets) gets the word
# untimed instead of the timer's huge number.
set pattern {__(buf|inv|clkbuf|clkinv|clkinvlp|bufbuf|bufinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
set out [open $::env(OUT) w]
puts $out "instance\tcell\tslack_ns\tslew_ns"
set written 0
set untimed 0
foreach inst [[ord::get_db_block] getInsts] {
  set cell [[$inst getMaster] getName]
  if { ![regexp $pattern $cell] } {
    continue
  }
  set name [$inst getName]
  set found [sta::find_instance $name]
  if { $found eq "NULL" } {
    error "$name is in the database but not in the timer's netlist"
  }
  set driver ""
  set pins [$found pin_iterator]
  while { [$pins has_next] } {
    set pin [$pins next]
    if { [$pin is_driver] } {
      set driver $pin
    }
  }
  $pins finish
  if { $driver eq "" } {
    error "$name has no output pin"
  }
  set slack [get_property $driver slack_max]
  if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
    set slack untimed
    incr untimed
  }
  puts $out "[string map {\\ {}} $name]\t$cell\t$slack\t[get_property $driver slew_max]"
  incr written
}
close $out
puts "cells written to $::env(OUT): $written, untimed $untimed"
