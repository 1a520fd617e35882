set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first Liberty sets the units, so the standard cells come ahead of the SRAMs.
set dont_use {}
set list [open $::env(SYNTH_DONT_USE)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lappend dont_use [lindex $line 0]
}
close $list

# Scan flops come only from scan replacement after the floorplan, which needs
# their scan pins free; the layout flow may still size them.
lappend dont_use sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
read_liberty -dont_use $dont_use {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# REGISTERS
# Registers keep their names and are neither joined nor dropped when constant
# from reset, so that the RTL register check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set parameters {}
foreach word $::env(SYNTH_PARAMS) {
  lappend parameters -parameter $word
}
set defines {}
if { [info exists ::env(SYNTH_DEFINES)] } {
  foreach word $::env(SYNTH_DEFINES) {
    lappend defines -define $word=1
  }
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$defines {*}$::env(SYNTH_FILES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# CLOCK GATES
# Instantiated clock gates are kept, and set_dont_touch also holds one whose
# enable synthesis finds constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1" *]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# SYNTHESIS
synthesize
write_netlist $::env(SYNTH_OUT)

# REPORTS
set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_design_area > $reports/area.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 50 -group_path_count 50 > $reports/paths.txt
report_wns > $reports/wns.txt
report_tns > $reports/tns.txt
