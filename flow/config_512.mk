# The derivative takes the full product's flow with its own build folder,
# memories and outline, and the flow settings of its release 1.1.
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

# WIRE VALUES
# Release 1.1's placement and clock tree price wires with the layer values
# fitted on the derivative's own release 1.0 layout (run r36).
LAYER_RC = flow/layer_rc_pasig_rxc_512.tcl

# PLACEMENT
# The derivative's cells fill 40% of the free core against 33% in the full
# product. With cells swelling from 80% of capacity, the register file and
# its configuration copy left a strip of 29 tracks of overflow at global
# route (run r34, build d1), and from 75% or 70% some 21 to 23 (builds d2,
# d5a and d5b), which the router cleared. Cells swell from 70%.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.70
# Release 1.0 took 13 tracks of overflow into detailed routing, in the strip
# where the ring node's register file, its read multiplexer and the
# configuration copies meet (x 1,048 to 1,165 um, y 1,140 to 1,280 um). A
# partial blockage of 20% over a box around it leaves 5 tracks (run r37);
# the placer empties such a box to about 9% of cells, so the box stays
# wider than the strip, whose own box left 22.
export PLACE_DENSITY_BOXES = 1000,1100,1220,1320,20
# Each channel's HG delay line (hg_line, 224 registers whose stages meet
# only each other) is held by its region in the band, between the ADC
# inputs and the HG chirp buffer, through global placement: left free,
# channel 0's drifted into the strip beside the upper tap store, and its
# words crossed the strip's inner corner, where global routing overflowed.
export PLACE_REGIONS = u_channel1.hg_line*,1400,432,1560,532:u_channel0.hg_line*,1400,1280,1560,1380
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
# The derivative's tree keeps release 1.1's skew bound of 0.15 ns.
export CTS_ARGS = -max_skew 0.15 -max_slew 0.2 -sink_clustering_size 32 -sink_clustering_max_diameter 160
# Release 1.3's core clock arrives 0.58 ns earlier than release 1.2's at the
# slow corner. CLOCK_ROOT_DELAY = core_clk:3.89 brought its estimate within 0.05 ns
# with three clkbuf_8 at the root, but the 5% derates on the added insertion
# narrowed the chirp-start input's window: its chain took a delay cell for
# hold, and setup ended at 0.28 ns at global route, under the stage's margin
# (run r44). The setting stays unset.
export CLOCK_ROOT_DELAY =

# GLOBAL ROUTE
# The power session takes out the repairs' buffers on paths with over
# UNBUFFER_SLACK ns of setup slack and repairs setup to POWER_SETUP_MARGIN,
# 0.1 ns over the stage's margin, so that the hold session that follows has
# slack to spend (run r32). Release 1.1 takes them out from 0.8 ns, which
# keeps its placed cells under release 1.0's (run r37).
export GRT_POWER_METHOD = unbuffer
export UNBUFFER_SLACK = 0.8
export POWER_SETUP_MARGIN = 0.4
GRT_HOLD_ROUNDS = 3
# The ADC inputs' hold is met by rebuilt buffer chains, since the hold
# repair's delay cells cost the chirp start its setup (run r37).
export HOLD_INPUT_CHAINS = adc_*
export GRT_CHECK_KEEP_SLACK = 1
GRT_REQUIRE_MARGINS = 1
# Its sessions leave 6 tracks of overflow, and it routes no net anew.
GRT_FINAL_REROUTE = 0
export RESET_TREE_REBUILD = 0
export SETUP_AFTER_LIMITS = 0
# The setup check after each hold round may not move the clock tree: it had
# given the ADC flag registers later clocks, which the next hold round paid
# back with more delay (build d2).
export GRT_CHECK_KEEP_TREE = 1

# PORTS
# Every port keeps a buffer of its own (run r35: ten did not).
export KEEP_PORT_BUFFERS = 1

# ROUTING
# The full product's spread boxes are its own.
export GRT_SPREAD_BOXES =
