# The worst setup path (or hold path, with min) to every endpoint with slack
# under a bound, as a table for scripts/timing_classes.py.
proc write_endpoint_table { file slack_max { path_delay max } } {
  set table [open $file w]
  puts $table "slack\tstart\tend\tlaunch\tcapture"
  set ends [sta::find_timing_paths -path_delay $path_delay -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $slack_max]
  foreach end $ends {
    set start [get_full_name [sta::get_property $end startpoint]]
    set finish [get_full_name [sta::get_property $end endpoint]]
    set launch [sta::get_property $end startpoint_clock]
    set capture [$end target_clk]
    set launch_name [expr { $launch in {NULL {}} ? "none" : [get_name $launch] }]
    set capture_name [expr { $capture in {NULL {}} ? "none" : [get_name $capture] }]
    puts $table [format "%.4f\t%s\t%s\t%s\t%s" [sta::time_sta_ui [$end slack]] $start $finish $launch_name $capture_name]
  }
  close $table
  puts "endpoints written to $file: [llength $ends]"
}
