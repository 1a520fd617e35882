# CLOCKS
set core_period 8.0
set ring_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MODE
# The layout flow sets SCAN_FREE and leaves scan_en open, so that it also
# repairs the shift paths.
if { ![info exists ::env(SCAN_FREE)] } {
  set_case_analysis 0 [get_ports scan_en]  ;# functional mode, scan chains off
}
set_case_analysis 0 [get_ports test_mode]  ;# functional mode, reset synchronizers in use

source constraints/common.sdc
