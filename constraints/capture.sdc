# CLOCKS
# The tester's clock reaches both clock ports at 25 MHz. Each capture
# pattern pulses one of them only (doc/plan.rst, Scan capture).
set core_period 40.0
set ring_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MODE
set_case_analysis 1 [get_ports test_mode]   ;# capture, resets taken from the pins past the synchronizers

# The tester drives the resets as inputs of its clock, so common.sdc leaves
# them to the section below.
set resets_timed 1

source constraints/common.sdc

# SCAN ENABLE AND RESETS
# scan_en changes 0 to 16 ns after the test clock's edge, and the resets 2 to
# 16 ns, so that a reset released at the edge does not race the clock at the
# synchronizers' first stages, which take the pins directly. Each reaches
# registers of both clocks, so each is an input of both.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 16.0 $scan_enable
set_input_delay {*}$core_outside -min 0.0 $scan_enable
set_input_delay {*}$ring_outside -max 16.0 -add_delay $scan_enable
set_input_delay {*}$ring_outside -min 0.0 -add_delay $scan_enable
set test_resets [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core_outside -max 16.0 $test_resets
set_input_delay {*}$core_outside -min 2.0 $test_resets
set_input_delay {*}$ring_outside -max 16.0 -add_delay $test_resets
set_input_delay {*}$ring_outside -min 2.0 -add_delay $test_resets
