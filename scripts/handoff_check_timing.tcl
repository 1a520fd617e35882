if { [info exists ::env(LEF_FILES)] } {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(TOP)

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF_FILE)] } {
  read_spef $::env(SPEF_FILE)
}

# PORT SLACK
# The worst setup slack of the paths from each input and to each output.
set report [open $::env(REPORT_FILE) w]
foreach {side direction pattern} [list -from input $::env(INPUTS) -to output $::env(OUTPUTS)] {
  foreach port [get_ports $pattern] {
    if { [get_property $port direction] != $direction } {
      continue
    }
    set slack none
    foreach path [find_timing_paths $side $port -path_delay max] {
      set slack [format %.4f [get_property $path slack]]
    }
    puts $report "[get_full_name $port] $direction $slack"
  }
}
close $report
