# CLOCKS
set core_period 40.0
set ring_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MODE
set_case_analysis 1 [get_ports scan_en]     ;# scan shift, every chain on its own clock
set_case_analysis 1 [get_ports test_mode]   ;# scan shift, resets taken from the pins
set_case_analysis 1 [get_ports core_rst_n]  ;# the tester holds the core reset released while shifting
set_case_analysis 1 [get_ports ring_rst_n]  ;# the tester holds the ring reset released while shifting

source constraints/common.sdc
