# SETTINGS
# Release 1.6's flow (run r37); the comments name what release 1.4 used.
export DESIGN_NAME = pasig_rxc
export DESIGN_NICKNAME = pasig_rxc
export PLATFORM = sky130hd

# The platform is a run-time copy that flow/platform.py writes from the kit,
# in the build folder that make is given (BUILD, build/flow by default).
FLOW_BUILD = $(or $(BUILD),build/flow)
export PLATFORM_DIR = $(FLOW_BUILD)/platform/sky130hd
MACRO_DIR = $(FLOW_BUILD)/platform/macros
KIT_LIB = $(PDK_ROOT)/$(PDK)/libs.ref
PDK_ROOT ?= /opt/pdk
PDK ?= sky130A
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram)_TT_1p8V_25C.lib)

export NUM_CORES = 6

# WIRE VALUES
# Layer values that price wires at placement and in the clock tree (make
# layer-rc); from global routing on, the kit's extraction rules price them.
# flow/layer_rc.tcl was fitted on the layout of run r10, and each product's
# own released layout gives flow/layer_rc_PRODUCT.tcl (run r36).
LAYER_RC = flow/layer_rc.tcl

# SYNTHESIS
# Synthesis runs ahead of the flow, which only reads its netlist.
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/pasig_rxc.v
export SDC_FILE = constraints/func.sdc

# The flow leaves scan_en free of case analysis so that shift paths are
# repaired too. Sign-off holds it in each mode.
export SCAN_FREE = 1

# LIBRARIES AND CORNERS
# The SRAMs have a typical view only, which both corners take.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(KIT_LIB)/sky130_sram_macros/gds/$(sram).gds)
export RCX_RULES = $(PLATFORM_DIR)/rcx_max.rules
export DONT_USE_CELLS = $(shell sed -e 's/\#.*//' flow/dont_use.txt | awk 'NF { print $$1 }')

# HOLD CELLS
# With HOLD_DELAY_GATES = 0 the repairs leave out the delay gates dlygate4sd*
# and dlymetal6s*, whose slow-corner delay is 2.8 to 3.2 times their
# fast-corner delay against 2.5 for clkdlybuf4s50, so that the hold given
# to an ADC input costs it less setup. Release 1.4 used them; release 1.6
# does not, and its chirp-start input keeps its window (run r37). The list is
# expanded late, so that a configuration that includes this one sets it.
HOLD_DELAY_GATES = 0
DONT_USE_CELLS += $(if $(filter 0,$(HOLD_DELAY_GATES)),sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*)

# FLOORPLAN
# From the synthesis at TAPS = 9: 967,271 um2 of cells and 2,657,733 um2 of
# SRAMs at 56% utilization, 1.6 times wider than tall, 10 um to the die edge.
export CORE_AREA = 10 10 3228.3 2021.4
export DIE_AREA = 0 0 3238.3 2031.4

hook = $(wildcard $(1))
export FOOTPRINT_TCL = $(call hook,flow/floorplan.tcl)
export POST_FLOORPLAN_TCL = $(call hook,flow/scan_replace.tcl)
export IO_CONSTRAINTS = $(call hook,flow/pins.tcl)
export MACRO_PLACEMENT_TCL = $(call hook,flow/macros.tcl)
export MACRO_TABLE = flow/macros_pasig_rxc.txt
export PDN_TCL = $(or $(call hook,flow/pdn.tcl),$(PLATFORM_DIR)/pdn.tcl)

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(call hook,flow/place_sram_regs.tcl)
# With WORKLOAD_POWER = 1 every step from here on prices the power of the
# 8 ns workload's port activity (the Makefile writes the VCD), so that it
# buffers and sizes busy nets with their switching in view (run r32).
# Release 1.4 was built without it.
export WORKLOAD_POWER = 1
export POWER_TEST_VCD = $(FLOW_BUILD)/power_test/ports.vcd
export PRE_GLOBAL_PLACE_TCL = $(if $(filter 1,$(WORKLOAD_POWER)),tools/power_test.tcl)
export POST_GLOBAL_PLACE_TCL = $(call hook,flow/scan_stitch.tcl)
export PRE_RESIZE_TCL = $(call hook,flow/sram_inputs.tcl)
export POST_RESIZE_TCL = $(call hook,flow/spares.tcl)
# Boxes x0,y0,x1,y1,percent, parted by colons, each under a partial
# blockage that takes that share of it (flow/density_boxes.tcl)
export PLACE_DENSITY_BOXES =
# Entries pattern,x0,y0,x1,y1, parted by colons: the cells whose names
# match the pattern stay in that box through global placement
# (flow/place_regions.tcl). Left free, channel 1's HG delay line (hg_line,
# 224 registers whose stages meet only each other) drifted into the east
# strip, so that its words crossed both chirp-buffer columns twice through
# the inner channel, where the first global route overflowed by 299 tracks;
# each line is held beside its channel's inner channel, west of the tap
# stores, and the first global route then overflows by 77 (run r46).
export PLACE_REGIONS = u_channel1.hg_line*,1150,521,1310,621:u_channel0.hg_line*,1150,1410,1310,1510
export PLACE_DENSITY = 0.50
# Cells swell where the placer's trial routes pass 80% of capacity, so that
# detours leave no overflow in the datapath's densest bins. The 8 ns layout
# carries more repair buffers than the 10 ns one, for which 85% served.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.80
export TNS_END_PERCENT = 100

export PRE_DETAIL_PLACE_TCL = $(call hook,flow/padding.tcl)

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL, after the SDC is read against the
# built tree.
export PRE_CTS_TCL = $(call hook,flow/cts.tcl)
export POST_CTS_TCL = $(call hook,flow/post_cts.tcl)
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = constraints/func.sdc
# With ESTIMATE_BEFORE_SDC = 1 the wires are estimated before the SDC is
# read, here and in each session after global routing, so that its
# reference is the register nearest the mean with its wires (run r32).
# Release 1.4 read the SDC first.
export ESTIMATE_BEFORE_SDC = 1
# The leaves aim at 0.2 ns of slew at the slow corner, which is about 0.13 ns
# at the typical one, under sign-off's 0.15 ns, so that each leaf drives up to
# 32 registers within 160 um (doc/plan.rst). The tree builder may spend up
# to 0.45 ns of skew on timing: on the crossing mend's netlist a bound of
# 0.15 ns left the full product's global route under its setup margin
# (runs r45 and r46).
export CTS_ARGS = -max_skew 0.45 -max_slew 0.2 -sink_clustering_size 32 -sink_clustering_max_diameter 160
# CLOCK_ROOT_DELAY (clock:ns) has the tree stage put buffers between the
# clock port and the tree's root, after its repair, until the mean register
# arrival at the slow corner reaches the value on the stage's own estimate
# (flow/root_delay.tcl). The full product's shallower tree gets two
# clkbuf_8 there, and sign-off reads a mean of 3.596 ns at ss on release
# 1.10; at 3.80 ns the derates on the added insertion took the tree stage's
# hold to +0.14 ns (run r46).
export CLOCK_ROOT_DELAY = core_clk:3.58

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL = $(call hook,flow/global_route.tcl)
# Boxes x0,y0,x1,y1,sites, parted by colons, whose cells are padded by that
# many sites and legalized again before global routing (flow/global_route.tcl).
# Release 1.6 took 4 tracks of overflow into detailed routing; boxes at those
# edges left 1 track at best, but the repairs then added 467 um2 and 0.2 pJ
# a cycle over release 1.6 (run r39), so the full product keeps none.
export GRT_SPREAD_BOXES =
export POST_DETAIL_ROUTE_TCL = $(call hook,tools/post_detail_route.tcl)

# The stock step only routes. Each corner is then timed and repaired in a
# session of its own (flow/grt_corner.tcl, called by the Makefile), which
# also repairs antennas with a margin (flow/post_global_route.tcl) in place of
# the stock pass.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# POWER SESSION
# GRT_POWER_METHOD is recover or unbuffer. Release 1.4 recovered power on
# every path with setup slack beyond the margin. The unbuffer method takes
# out the repairs' buffers on paths with over UNBUFFER_SLACK ns of setup
# slack and repairs setup to POWER_SETUP_MARGIN, 0.1 ns over the stage's
# margin, which leaves the hold session slack to spend (run r32).
export GRT_POWER_METHOD = unbuffer
export RECOVER_POWER_PERCENT = 100
export UNBUFFER_SLACK = 1.0
export POWER_SETUP_MARGIN = 0.4

# GLITCH CELLS
# With the workload priced, the setup session puts delay cells in front of
# early inputs of busy logic so that their glitches die there. Release 1.8's
# 466 such cells took 3,147 um2, and with them taken out of its global route
# sign-off's power fell from 337.06 to 336.55 mW (run r44). With
# KEEP_GLITCH_CELLS = 0 a session after the hold rounds takes them out.
export KEEP_GLITCH_CELLS = 0

# HOLD ROUNDS
# GRT_HOLD_ROUNDS rounds of hold at the fast corner and a setup check at the
# slow one, until both margins hold. GRT_CHECK_KEEP_SLACK = 1 has the check
# give no slack back, make no cell smaller and remove no buffer, and
# GRT_CHECK_KEEP_TREE = 1 has it leave the clock tree. With
# GRT_REQUIRE_MARGINS = 1 the last reports fail the stage under either
# margin. Release 1.4 ran one round with a plain setup repair and required
# no margin.
GRT_HOLD_ROUNDS = 3
# HOLD_INPUT_CHAINS names input ports by pattern (adc_* for the ADC inputs).
# Before each round, those that miss the hold margin have their chain of
# buffers rebuilt to the chain that meets it with the most setup slack
# (flow/input_chains.tcl): the repair had sized the chirp start's delay cell
# up to 0.19 ns at the fast corner where it lacked 0.04 ns, and the input
# then missed setup at the slow one.
export HOLD_INPUT_CHAINS = adc_*
export GRT_CHECK_KEEP_SLACK = 1
export GRT_CHECK_KEEP_TREE = 1
GRT_REQUIRE_MARGINS = 1
# REROUTE
# Each session after the first global route routes only the nets that it
# changes, and the setup and power sessions leave more overflow than a full
# route of the same cells. With GRT_FINAL_REROUTE = 1 every net is routed
# anew after the power session, ahead of the hold rounds
# (flow/grt_corner.tcl); GRT_REROUTE_UNTIMED = 1 routes it without weighing
# nets by their slack. On the full product the sessions took the overflow
# from 77 to 251 tracks, and the reroute leaves 79 at the stage's end; the
# reroute without slack left 21 but took setup to +0.07 ns, and the check's
# repairs brought 72 (run r46).
GRT_FINAL_REROUTE = 1
GRT_REROUTE_UNTIMED = 0

# RESET TREES AND LIMITS
# The repairs before global routing grow each reset net into chains of
# buffers: on the crossing mend's netlist the core reset reached a
# selector's clock gate through some 20 buffers (5.4 ns) while the gate's
# clock comes 2.1 ns early, and the limit repairs after the setup repair
# took that enable from +0.31 to -0.55 ns. RESET_TREE_REBUILD = 1 takes out
# the buffers behind each reset synchronizer and buffers the nets again
# before the setup repair (flow/reset_trees.tcl, run r45).
# SETUP_AFTER_LIMITS = 1 repairs setup once more behind the limit repairs;
# with the rebuilt reset trees the full product meets the stage's margins
# without it, and it placed 24,352 um2 more cells (run r46).
export RESET_TREE_REBUILD = 1
export SETUP_AFTER_LIMITS = 0

# CAPTURE
# CAPTURE_SDC names the capture mode's constraints, which the flow repairs
# for hold at the fast corner and reports at the slow one after the hold
# rounds (doc/plan.rst, Scan capture). Release 1.6 did not time capture.
CAPTURE_SDC = constraints/capture.sdc
# Capture's hold is the functional mode's but on the paths of scan_en and
# the resets, and the flow's estimate of the one reset removal that missed
# on release 1.6 (-0.043 ns at the fast corner) was 0.004 ns from sign-off's.
CAPTURE_HOLD_MARGIN = 0.1

# FINAL REPORT
# Each corner is timed on its own extraction, as sign-off times it.
export PRE_FINAL_REPORT_TCL = $(call hook,flow/final_corners.tcl)

# MARGINS
# The setup and hold repairs after the tree and after global routing aim at
# the stage margins of doc/margins.rst.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.15

# PORTS
# KEEP_PORT_BUFFERS = 1 has the repairs keep a buffer at every port, and
# HOLD_PORT_BUFFERS = 1 holds the port buffers after the resize step
# (flow/port_buffers.tcl).
export KEEP_PORT_BUFFERS = 1
export HOLD_PORT_BUFFERS = $(KEEP_PORT_BUFFERS)
