# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports

# CONSTRAINTS
# The functional mode, as sign-off reads it. Warnings of the SDC (names that
# match nothing) go to the log, which the CI check reads.
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(SETRC)
check_setup -verbose > $reports/check_setup.rpt

# MACROS
# Placed and fixed, inside the core, on the manufacturing grid and apart.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set bad_macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set faults {}
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "outside the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid || $y % $grid } {
    lappend faults "off the grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  if { $faults != {} } {
    puts "illegal macro [$inst getName]: [join $faults {, }]"
    incr bad_macros
  }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      if { $open_supplies < 20 } {
        puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}

# ROUTING
# A signal net with two or more pins and no wire is unrouted.
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
  if { $pins >= 2 && [$net getWire] == "NULL" } {
    if { $unrouted < 20 } {
      puts "unrouted net [$net getName]"
    }
    incr unrouted
  }
}
if { [catch { check_antennas -report_file $reports/antennas.rpt } antennas] } {
  puts "antenna check failed: $antennas"
  set antennas unknown
}

# TIMING
# Each corner is extracted with its own rules, as sign-off does.
source [file join [file dirname [info script]] extract_corners.tcl]
extract_corners $::env(RCX_RULES) $::env(RCX_FAST_RULES) $reports/spef
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
with_output_to_variable tns_text { report_tns -max -digits 4 }
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_ends.rpt
report_checks -path_delay max -digits 3 > $reports/setup_path.rpt

# SRAM INPUT SLEW
# The worst edge at any SRAM input, which the run-time Liberty holds to
# 0.15 ns.
set sram_slew 0.0
foreach inst [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set sram_slew [expr { max($sram_slew, [get_property $pin slew_max]) }]
  }
}

set out [open $reports/layout_checks.txt w]
puts $out "illegal_macros $bad_macros"
puts $out "unconnected_supplies $open_supplies"
puts $out "unrouted_nets $unrouted"
puts $out "antenna_violations $antennas"
puts $out [format "setup_wns_ns %.4f" [sta::time_sta_ui $setup]]
puts $out [format "hold_wns_ns %.4f" [sta::time_sta_ui $hold]]
puts $out "setup_tns_ns [lindex [regexp -inline {[-0-9.]+} $tns_text] 0]"
puts $out [format "sram_input_slew_ns %.4f" $sram_slew]
close $out
