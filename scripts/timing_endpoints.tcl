# Times a layout or a netlist alone and writes its endpoint table.
# Layout: ODB, SPEF (both from a sign-off folder) and LIBS.
# Netlist with ideal clocks: NETLIST and LIBS, no SPEF.
foreach lib $::env(LIBS) {
  read_liberty $lib
}

if { [info exists ::env(ODB)] } {
  read_db $::env(ODB)
} else {
  read_verilog $::env(NETLIST)
  link_design pasig_rxc
}

# The budgets count from the tree's mean arrival only once it is built.
source /opt/signoff/sdc.tcl
if { [info exists ::env(SPEF)] } {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if { [info exists ::env(SPEF)] } {
  set_propagated_clock [all_clocks]
}

# ENDPOINTS
source [file join [file dirname [info script]] endpoint_table.tcl]
set path_delay [expr { [info exists ::env(PATH_DELAY)] ? $::env(PATH_DELAY) : "max" }]
write_endpoint_table $::env(OUT) $::env(SLACK_MAX) $path_delay
report_wns
report_tns
