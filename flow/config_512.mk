# The derivative takes the full product's flow with its own build folder,
# memories and outline, and the flow settings of its release 1.0.
include flow/config.mk

FLOW_BUILD = build/flow_512
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8

# FLOORPLAN
# From the derivative's first synthesis: 969,934 um2 of cells and 1,907,125
# um2 of SRAMs at 56% utilization, 1.6 times wider than tall, 10 um to the
# die edge.
export CORE_AREA = 10 10 2877.1 1801.9
export DIE_AREA = 0 0 2887.1 1811.9
export MACRO_TABLE = flow/macros_pasig_rxc_512.txt
export SDC_SRAMS = $(SRAMS)

# PLACEMENT
# The derivative's cells fill 40% of the free core against 33% in the full
# product. With cells swelling from 80% of capacity, the register file and
# its configuration copy left a strip of 29 tracks of overflow at global
# route (run r34, build d1), and from 75% or 70% some 21 to 23 (builds d2,
# d5a and d5b), which the router cleared. Cells swell from 70%.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.70
export WORKLOAD_POWER = 1

# HOLD CELLS
# An ADC input's window is 2.2 ns of setup at the slow corner less the hold
# delay that the fast corner asks, taken at the slow corner. The Liberty
# gives the delay cells dlygate4sd* 2.8 to 3.2 times their fast-corner delay
# at the slow corner and clkdlybuf4s50 2.5, so the former are left out of
# hold repair.
HOLD_DELAY_GATES = 0

# CLOCK TREE
export ESTIMATE_BEFORE_SDC = 1

# GLOBAL ROUTE
# The power session takes out the repairs' buffers on paths with over
# UNBUFFER_SLACK ns of setup slack, over three times the stage's margin, and
# repairs setup to POWER_SETUP_MARGIN, 0.1 ns over it, so that the hold
# session that follows has slack to spend (run r32).
export GRT_POWER_METHOD = unbuffer
export UNBUFFER_SLACK = 1.0
export POWER_SETUP_MARGIN = 0.4
GRT_HOLD_ROUNDS = 3
export GRT_CHECK_KEEP_SLACK = 1
GRT_REQUIRE_MARGINS = 1
# The setup check after each hold round may not move the clock tree: it had
# given the ADC flag registers later clocks, which the next hold round paid
# back with more delay (build d2).
export GRT_CHECK_KEEP_TREE = 1

# PORTS
# Every port keeps a buffer of its own (run r35: ten did not).
export KEEP_PORT_BUFFERS = 1
