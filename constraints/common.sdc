# CLOCK MARGINS
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays get 10%. The
# derivative names its one macro type in SDC_SRAMS.
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
if { [info exists ::env(SDC_SRAMS)] } {
  set srams $::env(SDC_SRAMS)
}
foreach sram $srams {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree
# is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ADC inputs, west edge
set adc_ports [get_ports adc_*]
set_input_delay {*}$core_outside -max 5.5 $adc_ports
set_input_delay {*}$core_outside -min 0.0 $adc_ports

# FFT outputs, east edge
set fft_ports [get_ports fft_*]
set_output_delay {*}$core_outside -max 4.0 $fft_ports
set_output_delay {*}$core_outside -min 0.0 $fft_ports

# Ring ports, north edge
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan chains 0 to 14 run on core_clk and chain 15 on ring_clk, each with
# 40% of its clock period outside.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                          scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max [expr { 0.4 * $core_period }] $core_scan
set_input_delay {*}$core_outside -min 0.0 $core_scan
set_output_delay {*}$core_outside -max [expr { 0.4 * $core_period }] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$ring_outside -max [expr { 0.4 * $ring_period }] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max [expr { 0.4 * $ring_period }] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[15]}]

# RESETS
# Both resets assert asynchronously and are released through two-flop
# synchronizers, so their paths need only a bound and no removal check.
# Capture times them as inputs instead.
if { ![info exists resets_timed] } {
  set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
  set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
}

# CROSSINGS
# Configuration and status pass between the clocks by toggle handshakes that
# hold their data until the acknowledge returns, so every such path needs only
# a bound of one core_clk period and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# SLEW LIMIT
# The flow's run-time Liberty removes the kit's 0.04 ns limit on the SRAM
# address and mask pins, which no buffer meets at the slow corner, and adds
# 0.15 ns on every SRAM input, which the route check enforces; every
# switching SRAM input is driven by a buffer at the pin. The timer takes no
# limit on a single pin, so here they keep the design limit.
set_max_transition 0.75 [current_design]
