# Placement and repairs price the power of the 8 ns workload's port activity
# (POWER_TEST_VCD, from make's power-test rule), glitches included.
set_power_test -input_vcd $::env(POWER_TEST_VCD) -scope pasig_rxc_tb/dut
