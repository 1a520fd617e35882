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
# scan_en and both resets change between 0 and 16 ns after the test clock's
# edge. Each reaches registers of both clocks, so each is an input of both.
set test_inputs [get_ports {scan_en core_rst_n ring_rst_n}]
set_input_delay {*}$core_outside -max 16.0 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_input_delay {*}$ring_outside -max 16.0 -add_delay $test_inputs
set_input_delay {*}$ring_outside -min 0.0 -add_delay $test_inputs
