# WIRE DATA OF A RELEASED LAYOUT
# From a routed database (ODB_FILE): each net's extraction with the kit's
# maximum rules (slow corner) and minimum rules (fast corner), the routed DEF
# for each net's length by layer, and then a global route of the same
# placement, made afresh with the flow's layer set-up, with its guides and
# the router's usage of each gcell by layer. scripts/wire_estimate.tcl then
# prices each net from these routes in a session of each corner, as the
# flow's sessions after global routing price them, and
# scripts/wire_table.py joins it all by net.
set out $::env(OUT_DIR)
file mkdir $out
# The slow corner alone, as the flow's global route times its nets.
define_corners slow
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(ODB_FILE)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# EXTRACTION OF THE ROUTED WIRES
extract_parasitics -ext_model_file $::env(RULES_FILE)
write_spef $out/extracted_slow.spef
extract_parasitics -ext_model_file $::env(FAST_RULES_FILE)
write_spef $out/extracted_fast.spef
write_def $out/routed.def

# A GLOBAL ROUTE OF THE SAME PLACEMENT
# The signal wires are taken off, so that the router starts from the cells
# alone, with the layers and capacity cuts that flow/global_route.tcl sets,
# and with the slow corner's timing, as the flow's global route has it.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. tools grt_estimate.tcl]
set removed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "signal wires taken off: $removed"
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -allow_congestion
write_db $out/global_route.odb

# THE ROUTER'S USAGE BY GCELL
# Capacity and usage of each gcell on each signal layer, as the router left
# them in the database's gcell grid.
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  error "the global route left no gcell grid in the database"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set tech [ord::get_db_tech]
set table [open $out/gcell_usage.csv w]
puts $table "layer,x0,y0,x1,y1,capacity,usage"
set die [$block getDieArea]
set xs [lsort -integer [concat $xs [$die xMax]]]
set ys [lsort -integer [concat $ys [$die yMax]]]
set rows 0
foreach layer_name {met1 met2 met3 met4} {
  set layer [$tech findLayer $layer_name]
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      if { $capacity == 0 && $usage == 0 } {
        continue
      }
      puts $table "$layer_name,[lindex $xs $i],[lindex $ys $j],[lindex $xs [expr {$i + 1}]],[lindex $ys [expr {$j + 1}]],$capacity,$usage"
      incr rows
    }
  }
}
close $table
puts "gcell rows written: $rows"
if { $rows == 0 } {
  error "the gcell grid holds no capacity or usage"
}
