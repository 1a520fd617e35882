include tools/tools.mk

# PRODUCTS
# One RTL gives the full product and the derivative with chirps of up to 512
# samples. PRODUCT=pasig_rxc_512 selects the derivative's design description,
# flow settings, build folders and sign-off configuration; every target
# NAME-512 is NAME for the derivative. Both keep the top's name.
PRODUCT ?= pasig_rxc
ifeq ($(PRODUCT),pasig_rxc)
SUFFIX :=
DESIGN_JSON := design.json
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
else ifeq ($(PRODUCT),pasig_rxc_512)
SUFFIX := _512
DESIGN_JSON := designs/pasig_rxc_512.json
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8
else
$(error PRODUCT is pasig_rxc or pasig_rxc_512, not $(PRODUCT))
endif
export PRODUCT
ifneq ($(SUFFIX),)
# the SDC derates the macros that the product has
export SDC_SRAMS := $(SRAMS)
endif

DESIGN := pasig_rxc
# TAPS overrides the top's default for a trial synthesis only.
TAPS ?=
BUILD := build/flow$(SUFFIX)
STAMPS := $(BUILD)/stamps
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/$(PRODUCT).toml
FLOW_CONFIG := flow/config$(SUFFIX).mk

# FLOW SETTINGS
# The product's flow configuration chooses the flow's behaviour with these
# settings, and a value given to make overrides it. They are read here as
# the flow reads them, and each stage's digest takes those that it runs with.
FLOW_SETTINGS := KEEP_PORT_BUFFERS HOLD_PORT_BUFFERS HOLD_DELAY_GATES WORKLOAD_POWER ESTIMATE_BEFORE_SDC GRT_POWER_METHOD \
	RECOVER_POWER_PERCENT UNBUFFER_SLACK POWER_SETUP_MARGIN GRT_HOLD_ROUNDS GRT_CHECK_KEEP_SLACK \
	GRT_CHECK_KEEP_TREE GRT_REQUIRE_MARGINS LAYER_RC PLACE_DENSITY_BOXES HOLD_INPUT_CHAINS CAPTURE_SDC CAPTURE_HOLD_MARGIN GRT_SPREAD_BOXES SETUP_AFTER_LIMITS RESET_TREE_REBUILD \
	CLOCK_ROOT_DELAY KEEP_GLITCH_CELLS PLACE_REGIONS GRT_FINAL_REROUTE GRT_REROUTE_UNTIMED
FLOW_SETTING_VALUES := $(shell $(MAKE) --no-print-directory -s -f $(FLOW_CONFIG) \
	--eval 'settings: ; @echo $(foreach name,$(FLOW_SETTINGS),$(name)=$$($(name)))' settings)
setting = $(patsubst $(1)=%,%,$(filter $(1)=%,$(FLOW_SETTING_VALUES)))
settings_of = $(filter $(addsuffix =%,$(1)),$(FLOW_SETTING_VALUES))

PDK_ROOT ?= /opt/pdk
PDK ?= sky130A
# The scripts that the recipes call read the kit's path from the environment.
export PDK_ROOT PDK
FLOW_HOME ?= /opt/orfs/flow
KIT_LIB := $(PDK_ROOT)/$(PDK)/libs.ref

.PHONY: power-breakdown power-selftest stage-power

.PHONY: cases-check bench-8ns crossing-latency timing-classes buffer-classes area-classes buffer-causes place-probe grt-overflow
.PHONY: all platform synth outline floorplan place placed-def cts tree-trial clock-tree-levels grt route final gds def check-route check-floorplan print-ci-steps check-sram-clock check-sram-clock-routed signoff picture power-sources early test ci clean release-1.1 release-1.2 release-1.3 release-1.4 release-1.6 release-1.7 release-1.8 release-1.9 release-1.10 release-512-1.0 release-512-1.1 release-512-1.2 release-512-1.3 release-512-1.4 release-512-1.5 FORCE
all: place

# CONTENT STAMPS
# A stamp holds a digest of its inputs and is rewritten only when that
# changes, so the stages behind it rerun on a change of content, not of date.
define digest
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(notdir $@)) changed"; fi
endef

# PLATFORM
PLATFORM_OUT := $(BUILD)/platform
PLATFORM_DONE := $(PLATFORM_OUT)/sky130hd/GENERATED.txt

$(STAMPS)/platform.sum: FORCE
	$(call digest,flow/platform.py $(call setting,LAYER_RC),$(PDK_ROOT) $(PDK) $(FLOW_HOME))

$(PLATFORM_DONE): $(STAMPS)/platform.sum
	LAYER_RC=$(call setting,LAYER_RC) $(PYTHON) flow/platform.py $(PLATFORM_OUT)

platform: $(PLATFORM_DONE)

# SYNTHESIS
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))')
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc constraints/common.sdc flow/dont_use.txt

$(STAMPS)/synth.sum: FORCE $(STAMPS)/platform.sum
	$(call digest,$(SYNTH_INPUTS) $(STAMPS)/platform.sum tools/tools.mk,TAPS=$(TAPS) $(RTL_FILES) $(RTL_DEFINES))

$(NETLIST): $(STAMPS)/synth.sum | $(PLATFORM_DONE)
	@mkdir -p $(SYNTH_DIR)/reports
	SCAN_FREE=1 SYNTH_TOP=$(DESIGN) SYNTH_PARAMS="$(if $(TAPS),TAPS=$(TAPS))" SYNTH_FILES="$(RTL_FILES)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_LIBS="$(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach sram,$(SRAMS),$(PLATFORM_OUT)/macros/$(sram)_TT_1p8V_25C.lib)" \
	SYNTH_LEFS="$(PLATFORM_OUT)/sky130hd/lef/sky130_fd_sc_hd.tlef $(PLATFORM_OUT)/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach sram,$(SRAMS),$(PLATFORM_OUT)/macros/$(sram).lef)" \
	SYNTH_DONT_USE=flow/dont_use.txt SYNTH_SDC=constraints/func.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_OUT=$(NETLIST).new SYNTH_REPORTS=$(SYNTH_DIR)/reports \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $(NETLIST).new $(NETLIST)
	$(PYTHON) flow/outline.py $(SYNTH_DIR)/reports/cells.txt > $(SYNTH_DIR)/summary.txt
	@cat $(SYNTH_DIR)/summary.txt

synth: $(NETLIST)

# The outline in flow/config.mk was fixed from the first synthesis; this shows
# what the current netlist would give.
outline: $(NETLIST)
	@cat $(SYNTH_DIR)/summary.txt

# LAYOUT STAGES
# Each stage is one step of the stock flow and leaves its database in RESULTS.
ORFS_HOME := $(BUILD)/orfs
RESULTS := $(ORFS_HOME)/results/sky130hd/$(DESIGN)/base
FLOW_REPORTS := $(ORFS_HOME)/reports/sky130hd/$(DESIGN)/base
FLOW_LOGS := $(ORFS_HOME)/logs/sky130hd/$(DESIGN)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(ORFS_HOME) OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(PNR_THREADS)
STAGE_COMMON := $(sort flow/config.mk $(FLOW_CONFIG)) tools/tools.mk

$(STAMPS)/1_synth.sum: FORCE $(STAMPS)/synth.sum
	$(call digest,$(STAMPS)/synth.sum $(STAGE_COMMON))

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth.sum | $(NETLIST)
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# WORKLOAD PORTS
# From placement on, the repairs price the power of the 8 ns workload, from
# the ports' activity over a window of it, which the simulator writes from
# the RTL.
POWER_TEST_VCD := $(BUILD)/power_test/ports.vcd
POWER_TEST_INPUTS := tools/workload_vcd.sh scripts/port_dump.sv scripts/vcd_ports.py

# Each product's own 8 ns case set gives its workload.
WORKLOAD_CASES := $(if $(SUFFIX),tests/cases/$(PRODUCT),tests/cases/period_8ns)

$(STAMPS)/power_test.sum: FORCE $(STAMPS)/synth.sum
	$(call digest,$(STAMPS)/synth.sum $(POWER_TEST_INPUTS) tb/pasig_rxc_tb.sv $(wildcard $(WORKLOAD_CASES)/workload.*),)

$(POWER_TEST_VCD): $(STAMPS)/power_test.sum
	bash tools/workload_vcd.sh $@ $(WORKLOAD_CASES) "$(RTL_DEFINES)"

ifeq ($(call setting,WORKLOAD_POWER),1)
$(RESULTS)/3_3_place_gp.odb: | $(POWER_TEST_VCD)
endif

# stage, stage before, own inputs, further steps of the stock flow, settings
define stage
$(STAMPS)/$(1).sum: FORCE $(STAMPS)/$(2).sum
	$$(call digest,$(STAMPS)/$(2).sum $(STAGE_COMMON) $(wildcard $(3)),$$(call settings_of,$(5)))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sum | $(RESULTS)/$(2).odb
	$$(ORFS) do-$(1) $(4)
endef

# Each product places its macros by its own table.
MACRO_TABLE := flow/macros_$(PRODUCT).txt
$(eval $(call stage,2_1_floorplan,1_synth,flow/floorplan.tcl flow/scan_replace.tcl flow/pins.tcl tools/opt_config.tcl flow/macros.tcl $(MACRO_TABLE),,KEEP_PORT_BUFFERS HOLD_DELAY_GATES))
$(eval $(call stage,2_2_floorplan_macro,2_1_floorplan,flow/macros.tcl $(MACRO_TABLE)))
$(eval $(call stage,2_3_floorplan_tapcell,2_2_floorplan_macro,))
$(eval $(call stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/pdn.tcl,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,3_1_place_gp_skip_io,2_4_floorplan_pdn,flow/place_sram_regs.tcl flow/place_port_regs.tcl flow/density_boxes.tcl flow/place_regions.tcl,,PLACE_DENSITY_BOXES PLACE_REGIONS))
$(eval $(call stage,3_2_place_iop,3_1_place_gp_skip_io,))
$(eval $(call stage,3_3_place_gp,3_2_place_iop,flow/scan_stitch.tcl tools/power_test.tcl $(POWER_TEST_INPUTS),,WORKLOAD_POWER))
$(eval $(call stage,3_4_place_resized,3_3_place_gp,flow/sram_inputs.tcl flow/spares.tcl flow/port_buffers.tcl tools/power_test.tcl,,WORKLOAD_POWER HOLD_PORT_BUFFERS))
$(eval $(call stage,3_5_place_dp,3_4_place_resized,flow/padding.tcl,do-3_place do-3_place.sdc))

floorplan: $(RESULTS)/2_4_floorplan_pdn.odb

place: $(RESULTS)/3_5_place_dp.odb

# CLOCK TREE, ROUTING AND FINISHING
$(eval $(call stage,4_1_cts,3_5_place_dp,flow/cts.tcl flow/post_cts.tcl flow/root_delay.tcl tools/power_test.tcl constraints/func.sdc constraints/common.sdc,do-4_cts,WORKLOAD_POWER ESTIMATE_BEFORE_SDC CLOCK_ROOT_DELAY))

# GLOBAL ROUTE
# The stock step routes, in a session of the slow corner. Each corner is then
# repaired in a session of its own (flow/grt_corner.tcl): setup, antennas and
# limits at the slow corner; power at the slow corner; a route of every net
# anew where GRT_FINAL_REROUTE is 1; then up to
# GRT_HOLD_ROUNDS rounds of hold at the fast corner, a setup check at the
# slow one and a hold report at the fast one, until both margins hold, each
# round led by the input chains of HOLD_INPUT_CHAINS where it names any; where
# CAPTURE_SDC names the capture mode's constraints, a hold repair of that mode
# at the fast corner to CAPTURE_HOLD_MARGIN and a report of it at the slow
# one, after a session that takes out the setup repair's glitch cells where
# KEEP_GLITCH_CELLS is 0; and a last report at each corner, which fails the stage under its
# margin where GRT_REQUIRE_MARGINS is 1. Each writes its slack to the flow's reports. Only
# the last step writes 5_1_grt.odb, so a stop midway leaves no database that
# looks finished.
GRT_INPUTS := flow/reset_trees.tcl flow/global_route.tcl tools/grt_estimate.tcl tools/keep_slack.tcl tools/power_test.tcl tools/glitch_cells.tcl flow/grt_corner.tcl flow/post_global_route.tcl \
	flow/padding.tcl constraints/func.sdc constraints/common.sdc tools/opt_config.tcl flow/input_chains.tcl \
	$(call setting,CAPTURE_SDC)
GRT_SETTINGS := WORKLOAD_POWER ESTIMATE_BEFORE_SDC GRT_POWER_METHOD RECOVER_POWER_PERCENT UNBUFFER_SLACK KEEP_GLITCH_CELLS POWER_SETUP_MARGIN \
	GRT_HOLD_ROUNDS GRT_CHECK_KEEP_SLACK GRT_CHECK_KEEP_TREE GRT_REQUIRE_MARGINS KEEP_PORT_BUFFERS HOLD_INPUT_CHAINS CAPTURE_SDC CAPTURE_HOLD_MARGIN GRT_SPREAD_BOXES SETUP_AFTER_LIMITS RESET_TREE_REBUILD \
	GRT_FINAL_REROUTE GRT_REROUTE_UNTIMED
# corner, step, name, database read, database written
grt_session = $(6) GRT_STEP=$(2) GRT_NAME=$(3) GRT_IN=$(4) GRT_OUT=$(5) \
	$(ORFS) run RUN_SCRIPT=flow/grt_corner.tcl RUN_LOG_NAME_STEM=$(3) CORNERS=$(1) > /dev/null \
	|| { tail -20 $(FLOW_LOGS)/$(3).log; exit 1; }

$(STAMPS)/5_1_grt.sum: FORCE $(STAMPS)/4_1_cts.sum
	$(call digest,$(STAMPS)/4_1_cts.sum $(STAGE_COMMON) $(GRT_INPUTS),$(call settings_of,$(GRT_SETTINGS)))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/5_1_grt.sum | $(RESULTS)/4_1_cts.odb
	rm -f $@ $(FLOW_REPORTS)/5_1_[3456]_*.txt $(FLOW_REPORTS)/congestion_5_1_5_capture_hold.rpt $(FLOW_REPORTS)/congestion_5_1_5_glitch.rpt
	$(ORFS) do-5_1_grt CORNERS=slow
	mv $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_1_groute.odb
	$(call grt_session,slow,setup,5_1_2_setup,5_1_1_groute.odb,5_1_2_setup.odb)
	$(call grt_session,slow,power,5_1_2_power,5_1_2_setup.odb,5_1_2_power.odb)
	$(if $(filter 1,$(call setting,GRT_FINAL_REROUTE)),\
	  $(call grt_session,slow,reroute,5_1_2_reroute,5_1_2_power.odb,5_1_2_power.odb,GRT_REROUTE_UNTIMED=$(call setting,GRT_REROUTE_UNTIMED)))
	cp $(RESULTS)/5_1_2_power.odb $(RESULTS)/5_1_4_check.odb
	for round in $$(seq $(call setting,GRT_HOLD_ROUNDS)); do \
	  cp $(RESULTS)/5_1_4_check.odb $(RESULTS)/5_1_3_in.odb; \
	  $(if $(call setting,HOLD_INPUT_CHAINS),$(call grt_session,fast,chains,5_1_3_chains_$$round,5_1_3_in.odb,); \
	    $(call grt_session,slow,chains,5_1_3_rebuild_$$round,5_1_3_in.odb,5_1_3_in.odb);) \
	  $(call grt_session,fast,hold,5_1_3_hold_$$round,5_1_3_in.odb,5_1_3_hold.odb); \
	  $(call grt_session,slow,check,5_1_4_check_$$round,5_1_3_hold.odb,5_1_4_check.odb); \
	  $(call grt_session,fast,report,5_1_5_report_$$round,5_1_4_check.odb,); \
	  cp $(FLOW_REPORTS)/congestion_5_1_4_check_$$round.rpt $(FLOW_REPORTS)/congestion_5_1_4_check.rpt; \
	  if grep -qx 'setup_margin_met 1' $(FLOW_REPORTS)/5_1_4_check_$$round.txt \
	    && grep -qx 'hold_margin_met 1' $(FLOW_REPORTS)/5_1_5_report_$$round.txt; then break; fi; \
	done
	$(if $(filter 0,$(call setting,KEEP_GLITCH_CELLS)),\
	  $(call grt_session,slow,glitch,5_1_5_glitch,5_1_4_check.odb,5_1_4_check.odb); \
	  cp $(FLOW_REPORTS)/congestion_5_1_5_glitch.rpt $(FLOW_REPORTS)/congestion_5_1_4_check.rpt)
	$(if $(call setting,CAPTURE_SDC),\
	  $(call grt_session,fast,hold,5_1_5_capture_hold,5_1_4_check.odb,5_1_4_check.odb,\
	    GRT_SDC=$(call setting,CAPTURE_SDC) GRT_HOLD_MARGIN=$(call setting,CAPTURE_HOLD_MARGIN)); \
	  $(call grt_session,slow,report,5_1_5_capture_setup,5_1_4_check.odb,,GRT_SDC=$(call setting,CAPTURE_SDC) GRT_REQUIRE=$(call setting,GRT_REQUIRE_MARGINS)); \
	  if [ -f $(FLOW_REPORTS)/congestion_5_1_5_capture_hold.rpt ]; then \
	    cp $(FLOW_REPORTS)/congestion_5_1_5_capture_hold.rpt $(FLOW_REPORTS)/congestion_5_1_4_check.rpt; fi)
	$(call grt_session,slow,report,5_1_6_setup_end,5_1_4_check.odb,,GRT_REQUIRE=$(call setting,GRT_REQUIRE_MARGINS))
	$(call grt_session,fast,report,5_1_6_hold_end,5_1_4_check.odb,,GRT_REQUIRE=$(call setting,GRT_REQUIRE_MARGINS))
	@cat $(FLOW_REPORTS)/5_1_2_setup.txt $(FLOW_REPORTS)/5_1_2_power.txt $(FLOW_REPORTS)/5_1_[345]_*_[0-9].txt \
	  $$(ls $(FLOW_REPORTS)/5_1_5_capture_*.txt 2>/dev/null) $(FLOW_REPORTS)/5_1_6_setup_end.txt $(FLOW_REPORTS)/5_1_6_hold_end.txt
	cp $(RESULTS)/5_1_4_check.odb $@

$(eval $(call stage,5_2_route,5_1_grt,tools/post_detail_route.tcl,))
$(eval $(call stage,5_3_fillcell,5_2_route,,do-5_route do-5_route.sdc))
$(eval $(call stage,6_1_fill,5_3_fillcell,flow/final_corners.tcl,do-6_1_fill.sdc do-6_final.sdc do-6_report))

cts: $(RESULTS)/4_1_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_3_fillcell.odb
final: $(RESULTS)/6_1_fill.odb

# CLOCK TREE TRIALS
# The tree stage alone, run again in a folder of its own from the placed
# database of TRIAL_FROM (a results folder) with the layer values of
# TRIAL_RC. Nothing after the tree stage runs. The stage is run at 4 threads
# here, so a trial is compared with a trial, not with the release build.
# TRIAL_SWAP="INSTANCE MASTER" gives one placed cell another master first,
# and the stage's legalizer makes room for it.
TRIAL_FROM ?= $(RESULTS)
TRIAL_SWAP ?=
TRIAL_RC ?= $(call setting,LAYER_RC)
TRIAL_NAME ?= own
TRIAL_DIR := build/tree_trials$(SUFFIX)/$(TRIAL_NAME)
TRIAL_RESULTS := $(TRIAL_DIR)/orfs/results/sky130hd/$(DESIGN)/base

tree-trial:
	@test -f $(TRIAL_FROM)/3_place.odb || { echo "FAIL: no placed database in $(TRIAL_FROM)"; exit 1; }
	@test -f $(POWER_TEST_VCD) || { echo "FAIL: no workload VCD at $(POWER_TEST_VCD)"; exit 1; }
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_RESULTS) $(TRIAL_DIR)/power_test
	LAYER_RC=$(TRIAL_RC) $(PYTHON) flow/platform.py $(TRIAL_DIR)/platform
	cp $(TRIAL_FROM)/3_place.odb $(TRIAL_FROM)/3_place.sdc $(TRIAL_RESULTS)
	$(if $(TRIAL_SWAP),ODB_IN=$(TRIAL_FROM)/3_place.odb ODB_OUT=$(TRIAL_RESULTS)/3_place.odb INSTANCES=$(word 1,$(TRIAL_SWAP)) \
	  MASTER=$(word 2,$(TRIAL_SWAP)) $(PNR_TOOL) -no_init -threads 1 -exit scripts/swap_master.tcl > $(TRIAL_DIR)/swap.log 2>&1 \
	  || { tail $(TRIAL_DIR)/swap.log; exit 1; })
	cp $(POWER_TEST_VCD) $(TRIAL_DIR)/power_test/ports.vcd
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) FLOW_BUILD=$(TRIAL_DIR) \
	  WORK_HOME=$(TRIAL_DIR)/orfs OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=4 do-4_1_cts > $(TRIAL_DIR)/stage.log 2>&1 \
	  || { tail -20 $(TRIAL_DIR)/stage.log; exit 1; }
	grep -E 'CTS-0(018|100|102)' $(TRIAL_DIR)/orfs/logs/sky130hd/$(DESIGN)/base/4_1_cts.log

# CLOCK TREE LEVELS
# Levels, cells, wires, power and delays of a clock tree, and its mean
# insertion split into trunk, branches and leaf stage (scripts/clock_tree_levels.tcl).
# TREE_ODB is a database after the tree stage or later; TREE_SPEF times it
# on extracted wires, and without it TREE_SETRC prices them as placement does.
# TREE_LIB is the cells' corner, the slow one unless given.
TREE_ODB ?= $(RESULTS)/6_final.odb
TREE_SPEF ?=
TREE_SETRC ?= $(PLATFORM_OUT)/sky130hd/setRC.tcl
TREE_REPORT ?= $(BUILD)/reports/clock_tree.txt
TREE_LIB ?= $(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

clock-tree-levels:
	@test -f $(TREE_ODB) || { echo "FAIL: no database $(TREE_ODB)"; exit 1; }
	@mkdir -p $(dir $(TREE_REPORT))
	LIB_FILES="$(TREE_LIB) $(SRAM_LIBS)" ODB_FILE=$(TREE_ODB) SDC=constraints/func.sdc SPEF_FILE=$(TREE_SPEF) SETRC=$(TREE_SETRC) REPORT=$(TREE_REPORT) \
	  $(PNR_TOOL) -no_init -threads 4 -exit scripts/clock_tree_levels.tcl > $(TREE_REPORT:.txt=.log) 2>&1 \
	  || { tail -20 $(TREE_REPORT:.txt=.log); exit 1; }
	@cat $(TREE_REPORT)

# PLACED DEF
PLACED_DEF := $(BUILD)/$(DESIGN)_placed.def

$(PLACED_DEF): $(RESULTS)/3_5_place_dp.odb scripts/write_placed_def.tcl
	ODB_FILE=$< DEF_FILE=$@ $(PNR_RUN) scripts/write_placed_def.tcl > $(BUILD)/write_def.log 2>&1 \
	  || { tail $(BUILD)/write_def.log; exit 1; }

# EARLIER RELEASES
# Each earlier release is built again from the files of its commit, in a
# folder of its own, and must give the DEF of its release record. Its
# sign-off runs there too (make -C build/release-1.2 signoff). Release 1.2 is
# a metal-only revision of release 1.1, so its folder takes release 1.1's as
# its start.
# name, commit, DEF SHA-256
check_release = @sum=$$(sha256sum $@ | cut -c1-64); \
	if [ "$$sum" != "$(2)" ]; then echo "FAIL: $@ has SHA-256 $$sum, not release $(1)'s $(2)"; exit 1; fi; \
	echo "$@: SHA-256 $$sum, release $(1)"
# A release built from its commit alone: name (512_1.4 for the derivative's
# 1.4), folder, commit, flow folder, make arguments, DEF SHA-256
define release_build
RELEASE_$(1)_DEF := build/$(2)/build/$(4)/$$(DESIGN)_final.def

$$(RELEASE_$(1)_DEF):
	rm -rf build/$(2)
	mkdir -p build/$(2)
	git archive $(3) | tar -x -C build/$(2)
	$$(MAKE) -C build/$(2) $(5) def gds
	$$(call check_release,$(subst _, ,$(1)),$(6))
endef
RELEASE_1.1_DEF := build/release-1.1/build/flow/$(DESIGN)_final.def
RELEASE_1.2_DEF := build/release-1.2/build/flow/$(DESIGN)_final.def

$(RELEASE_1.1_DEF):
	rm -rf build/release-1.1
	mkdir -p build/release-1.1
	git archive 0014aab | tar -x -C build/release-1.1
	$(MAKE) -C build/release-1.1 final def gds
	$(call check_release,1.1,6f90726a7238d37a396c8aaac75d8a8978125af1316c424ad94de4dbcb26dc52)

$(RELEASE_1.2_DEF): | $(RELEASE_1.1_DEF)
	rm -rf build/release-1.2
	mkdir -p build/release-1.2/build
	git archive 7830957 | tar -x -C build/release-1.2
	ln -s $(abspath build/release-1.1) build/release-1.2/build/release-1.1
	$(MAKE) -C build/release-1.2 def gds
	$(call check_release,1.2,5502bc50bcbd908813302a2f1c0c7d2a7d9c4cee41c2bc1c589c20112f5a15d8)

# Release 1.3's record gave no DEF digest; this is the DEF of a clean build
# of its commit, whose hand-off views equal release 1.3's committed views.
$(eval $(call release_build,1.3,release-1.3,54f55d3,flow,,643d72195b3509a0154dbb48a4ee5678a1a34eed52e28288deb76108841ca312))

# Release 1.4's record gave the DEF digest's ends only (00715163...5f05);
# this is the full SHA-256 of a clean build of its commit.
$(eval $(call release_build,1.4,release-1.4,a9aa9fb,flow,,00715163f5bb27521bc44e1087fc175d172082af3c624831e8ef42b6507b5f05))

# The derivative's releases are built by targets of their own, in folders of
# their own.
$(eval $(call release_build,512_1.0,release-512-1.0,b9bd5c7,flow_512,PRODUCT=pasig_rxc_512,9ae91615c2474cf0440067729e6fd048c5eb719cd9821f4928c53505aee0efbf))

# Release 1.6 and the derivative's release 1.1 were signed off from clean
# clones of these commits (run r37).
$(eval $(call release_build,1.6,release-1.6,fe50847,flow,,7f29991f158ed0ddedaf9848e9f6ec446a5f580872e5158486085969fbefb1ae))

$(eval $(call release_build,512_1.1,release-512-1.1,b2700c8,flow_512,PRODUCT=pasig_rxc_512,b0c11221f92a347737d827736301dfdda0471912cce6bcd03146d907b3e8b51d))

# Release 1.10 and the derivative's release 1.5, the crossing mend's layouts
# with the HG delay lines held in place, were signed off from clean clones of
# these commits (run r46).
$(eval $(call release_build,1.10,release-1.10,77941a0,flow,,d97bd3a2f07bba7c01bbe813b66727d07a052fb3cbd44e9d3e14db10672b300f))

$(eval $(call release_build,512_1.5,release-512-1.5,69aded3,flow_512,PRODUCT=pasig_rxc_512,9c5cb37ea7d4947a122b0113e71ad23817cbbf6369646e7843d017cafbad8b6b))

# Release 1.9 and the derivative's release 1.4, the layouts of the crossing
# mend, were signed off from clean clones of these commits (run r45).
$(eval $(call release_build,1.9,release-1.9,79bcf2c,flow,,500857e020a7473239325c4ef83f187a149bcdd66ab0a59016105b3227235b43))

$(eval $(call release_build,512_1.4,release-512-1.4,da59868,flow_512,PRODUCT=pasig_rxc_512,0fe0b96714e6059302d3d7de644a32001b547959340f64c028f5ca26d2e0c019))

# Release 1.8 and the derivative's release 1.3, the mended RTL's layouts,
# were signed off from clean clones of this commit (run r42).
$(eval $(call release_build,1.8,release-1.8,858f23d,flow,,79919cd60f4392e4f1f356f67b2ad418e730e68593dc76559ddc4abe8a8500fc))

$(eval $(call release_build,512_1.3,release-512-1.3,858f23d,flow_512,PRODUCT=pasig_rxc_512,b93a2428382c1b0633f2b80dd370537b527938273be9cc4a6fc19d81881bda9a))

# Release 1.7 and the derivative's release 1.2 were signed off from clean
# clones of this commit (run r40). Their DEFs are release 1.6's and 1.1's;
# their GDS is streamed with the kit's cells.
$(eval $(call release_build,1.7,release-1.7,91d7e27,flow,,7f29991f158ed0ddedaf9848e9f6ec446a5f580872e5158486085969fbefb1ae))

$(eval $(call release_build,512_1.2,release-512-1.2,91d7e27,flow_512,PRODUCT=pasig_rxc_512,b0c11221f92a347737d827736301dfdda0471912cce6bcd03146d907b3e8b51d))

release-1.10: $(RELEASE_1.10_DEF)
release-512-1.5: $(RELEASE_512_1.5_DEF)
release-1.9: $(RELEASE_1.9_DEF)
release-512-1.4: $(RELEASE_512_1.4_DEF)
release-1.8: $(RELEASE_1.8_DEF)
release-512-1.3: $(RELEASE_512_1.3_DEF)
release-1.7: $(RELEASE_1.7_DEF)
release-512-1.2: $(RELEASE_512_1.2_DEF)
release-1.6: $(RELEASE_1.6_DEF)
release-512-1.1: $(RELEASE_512_1.1_DEF)
release-512-1.0: $(RELEASE_512_1.0_DEF)
release-1.1: $(RELEASE_1.1_DEF)
release-1.2: $(RELEASE_1.2_DEF)
release-1.3: $(RELEASE_1.3_DEF)
release-1.4: $(RELEASE_1.4_DEF)

# RELEASE LAYOUT
# Sign-off, the layout checks and the hand-off read the layout of the stages
# above.
LAYOUT_RESULTS := $(RESULTS)
ORFS_REPORTS := $(FLOW_REPORTS)
ORFS_LOGS := $(FLOW_LOGS)
LAYOUT_DONE := $(LAYOUT_RESULTS)/6_1_fill.odb
LAYOUT_DIR := $(BUILD)

# FINAL DEF AND GDS
# Sign-off reads a DEF that the router writes from its own database.
FINAL_DEF := $(LAYOUT_DIR)/$(DESIGN)_final.def
FINAL_GDS := $(LAYOUT_DIR)/$(DESIGN).gds
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports

# Timing views for the checks below, both corners with the SRAMs' typical one
SRAM_LIBS := $(foreach sram,$(SRAMS),$(PLATFORM_OUT)/macros/$(sram)_TT_1p8V_25C.lib)
CHECK_ENV = SLOW_LIBS="$(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)" \
	FAST_LIBS="$(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)" \
	SETRC=$(PLATFORM_OUT)/sky130hd/setRC.tcl RCX_RULES=$(PLATFORM_OUT)/sky130hd/rcx_max.rules \
	RCX_FAST_RULES=$(PLATFORM_OUT)/sky130hd/rcx_min.rules

$(FINAL_DEF): $(LAYOUT_DONE)
	@mkdir -p $(LAYOUT_DIR)
	ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb DEF_FILE=$@ $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(LAYOUT_DIR)/write_final_def.log 2>&1

def: $(FINAL_DEF)

$(LAYOUT_REPORTS)/layout_checks.txt: $(LAYOUT_DONE)
	@mkdir -p $(LAYOUT_REPORTS)
	$(CHECK_ENV) ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb REPORT_DIR=$(LAYOUT_REPORTS) SDC=constraints/func.sdc \
	  $(PNR_RUN) scripts/layout_reports.tcl > $(LAYOUT_REPORTS)/layout_reports.log 2>&1

# The flow's GDS has its pins on datatype 16 only; the checks want them on 20
# too, or wires seem to stop short of them.
$(FINAL_GDS): $(LAYOUT_DONE)
	$(ORFS) do-gds
	$(PYTHON) scripts/pin_datatype.py $(LAYOUT_RESULTS)/6_final.gds $@

gds: $(FINAL_GDS)

# LAYOUT CHECKS
check-route: $(LAYOUT_REPORTS)/layout_checks.txt
	$(PYTHON) scripts/check_route.py --reports $(LAYOUT_REPORTS) --flow-reports $(ORFS_REPORTS) \
	  --logs $(ORFS_LOGS) --pending signoff/pending

# The tree is checked on placement estimates as soon as it stands, and on
# extracted wires once routed.
check-sram-clock: $(RESULTS)/4_1_cts.odb
	$(CHECK_ENV) RCX_RULES= ODB_FILE=$(RESULTS)/4_cts.odb SDC=$(RESULTS)/4_cts.sdc $(PNR_RUN) scripts/check_sram_clock.tcl

check-sram-clock-routed: $(LAYOUT_DONE)
	$(CHECK_ENV) ODB_FILE=$(LAYOUT_RESULTS)/6_final.odb SDC=$(LAYOUT_RESULTS)/6_final.sdc SPEF_DIR=$(LAYOUT_REPORTS)/sram_clock_spef \
	  $(PNR_RUN) scripts/check_sram_clock.tcl

# PICTURES
# The layout, the global router's demand with its overflow marked, as the
# last repair session after global routing leaves them, and the spare
# clusters with those that the revision used.
picture: $(FINAL_DEF)
	$(PYTHON) scripts/layout_picture.py $(FINAL_DEF) doc/layout$(SUFFIX).png --width 560
	$(PYTHON) scripts/congestion_map.py $(LAYOUT_RESULTS)/route.guide runs/congestion$(SUFFIX).png \
	  --overflow $(ORFS_REPORTS)/congestion_5_1_4_check.rpt --def $(FINAL_DEF)
	$(PYTHON) scripts/spare_map.py $(FINAL_DEF) doc/spares$(SUFFIX).png --width 640

# SUPPLY FEED POINTS
# met5 is the top metal, so the chip's grid can meet the block's straps only
# at the core's west and east edges, and sign-off feeds them there.
power-sources: $(FINAL_DEF)
	$(PYTHON) scripts/power_sources.py $(FINAL_DEF) --out signoff/power_sources$(SUFFIX).toml

# HAND-OFF VIEWS
include handoff.mk

# SIGN-OFF
# The sign-off command, then the project's own checks of what it does not
# measure; a failure of either fails the target, and every own check runs
# even where one before it fails. Sign-off compares the
# committed LEF and timing models with those built here, so they come first,
# and its equivalence check compares the layout with a synthesis of the RTL,
# which the release layout does not otherwise need.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: $(NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(HANDOFF_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lib,$(corner)))
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out build/signoff/full$(SUFFIX) -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k verify check-sram-clock-routed bench-8ns current-density magic-windows || status=1; \
	exit $$status

# CHECKS
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early$(SUFFIX)

BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(a.split()[0].split("=")[1] for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

# The unit test is of the full product's RTL, so the derivative skips it.
test: cases-check bench-8ns bench-fixes bench-link-reset
	$(PYTHON) -m pytest -q -p no:cacheprovider model
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/test$(SUFFIX)
	$(if $(SUFFIX),,bash tests/unit/run.sh)
	@# four-state runs, in which the NLMS loop assertion is checked too
	for run in $(BENCH_RUNS); do FOURSTATE_WORK=build/fourstate$(SUFFIX) $(FOURSTATE_RUN) $$run > /dev/null || exit 1; done

# CASE SETS
# The locked cases time the ring and the resets for a 10 ns core clock
# against the 40 ns ring. The same generator writes the set of the 8 ns
# grade, which the locked testbench runs at 8 ns, and the derivative's own
# set at 8 ns in tests/cases/pasig_rxc_512. The derivative's test names carry
# that folder, so sign-off and bench-8ns-512 read them below tests/cases.
# Every set must be exactly what the generator writes now, with no case file
# that it does not write.
CASES_CHECK := build/cases_check$(SUFFIX)

# The bench, four-state and reset scripts read the product's design
# description, with its runs and defines, from the environment.
export DESIGN_JSON

cases-check:
	rm -rf $(CASES_CHECK)
	$(PYTHON) tests/gen_cases.py --out $(CASES_CHECK)/10ns > /dev/null
	$(PYTHON) tests/gen_cases.py --period-ns 8 --out $(CASES_CHECK)/8ns > /dev/null
	$(PYTHON) tests/gen_cases.py --product pasig_rxc_512 --period-ns 8 --out $(CASES_CHECK)/512 > /dev/null
	$(PYTHON) tests/gen_cases.py --set fixes --out $(CASES_CHECK)/fixes > /dev/null
	$(PYTHON) tests/gen_cases.py --set fixes --product pasig_rxc_512 --out $(CASES_CHECK)/fixes_512 > /dev/null
	@status=0; \
	for set in 10ns:tests/cases 8ns:tests/cases/period_8ns 512:tests/cases/pasig_rxc_512 \
	  fixes:tests/cases/fixes fixes_512:tests/cases/fixes_512; do \
	  written=$(CASES_CHECK)/$${set%%:*}; kept=$${set#*:}; \
	  [ -n "$$(ls $$written)" ] || { echo "FAIL: the generator wrote nothing for $$kept"; status=1; }; \
	  for file in $$(cd $$written && ls); do cmp -s $$written/$$file $$kept/$$file \
	    || { echo "FAIL: $$kept/$$file is not what the generator writes"; status=1; }; done; \
	  for file in $$(cd $$kept && ls *.hex); do [ -f $$written/$$file ] \
	    || { echo "FAIL: $$kept/$$file is not written by the generator"; status=1; }; done; \
	done; \
	[ $$status -eq 0 ] && echo "PASS: the five case sets are what the generator writes"; exit $$status

bench-8ns:
	$(BENCH_CASES_RUN) $(if $(SUFFIX),tests/cases,tests/cases/period_8ns) 8 build/bench_8ns$(SUFFIX)

# The runs of mended faults, beside the locked cases, at the grade's 8 ns.
bench-fixes:
	BENCH_RUNS_FILE=tests/cases/fixes$(SUFFIX)/runs.txt $(BENCH_CASES_RUN) tests/cases/fixes$(SUFFIX) 8 build/bench_fixes$(SUFFIX)

# Resets of one domain at the edges where the other loads from a crossing,
# with the receiving end's link reset later than the sending end's, and each
# sending end's own reset at its loading edge.
bench-link-reset:
	$(LINK_RESET_RUN) build/link_reset$(SUFFIX)

# The crossings' largest latencies over clock phases at 8 and 10 ns, from
# which the interface's time bounds are derived.
crossing-latency:
	$(CROSSING_LATENCY_RUN) build/crossing_latency$(SUFFIX)

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --netlist $(NETLIST) --config $(FLOW_CONFIG) --macros $(MACRO_TABLE)

# The check must fail on layouts derived from the placed one: a macro moved,
# flipped or swapped, a crowded window, a table key that matches nothing.
check-floorplan-selftest: $(PLACED_DEF)
	$(PYTHON) tests/floorplan/bad_layouts.py selftest $(PLACED_DEF) --macros $(MACRO_TABLE) --config $(FLOW_CONFIG) \
	  --netlist $(NETLIST) --out $(BUILD)/floorplan_selftest $(if $(SUFFIX),,--extra tests/cases/floorplan_bad.def)

# CONTINUOUS INTEGRATION
# Both products' checks, each product's chain beside the other's, with the
# two layout flows side by side on the machine's cores at the router's fixed
# thread count each, and the full product's RTL proved equal to release
# 1.9's, so that a change meant for the derivative cannot reach it. Each
# product's own make runs one job at a time, since the stock flow's stages
# are not safe to run in parallel.
CI_STEPS := tests flows checks
CI_CHECKS := early check-floorplan check-route check-sram-clock-routed equiv scan-capture check-views
RELEASE_1.9_RTL := 5ab2544

.PHONY: tests flows checks equiv-rtl placed-def
.PHONY: test-pasig_rxc test-pasig_rxc_512 layout-pasig_rxc layout-pasig_rxc_512 checks-pasig_rxc checks-pasig_rxc_512

tests:
	$(MAKE) --no-print-directory -j3 test-pasig_rxc test-pasig_rxc_512 equiv-rtl

flows:
	$(MAKE) --no-print-directory -j2 layout-pasig_rxc layout-pasig_rxc_512

checks:
	$(MAKE) --no-print-directory -j2 checks-pasig_rxc checks-pasig_rxc_512

test-pasig_rxc test-pasig_rxc_512: test-%:
	$(MAKE) -j1 --no-print-directory PRODUCT=$* test > build/ci_test_$*.log 2>&1 || { tail -40 build/ci_test_$*.log; exit 1; }
	@tail -5 build/ci_test_$*.log

# Each product's flow must give the DEF of the release that main signs off
# (release 1.10 and the derivative's release 1.5).
TRUNK_DEF_pasig_rxc := d97bd3a2f07bba7c01bbe813b66727d07a052fb3cbd44e9d3e14db10672b300f
TRUNK_DEF_pasig_rxc_512 := 9c5cb37ea7d4947a122b0113e71ad23817cbbf6369646e7843d017cafbad8b6b

layout-pasig_rxc layout-pasig_rxc_512: layout-%:
	$(MAKE) -j1 --no-print-directory PRODUCT=$* placed-def final def > build/ci_layout_$*.log 2>&1 || { tail -40 build/ci_layout_$*.log; exit 1; }
	@grep -h -A1 "^corner" build/flow$(if $(filter pasig_rxc_512,$*),_512)/orfs/reports/sky130hd/$(DESIGN)/base/5_1_[56]_*.txt | head -20
	@sum=$$(sha256sum build/flow$(if $(filter pasig_rxc_512,$*),_512)/$(DESIGN)_final.def | cut -d' ' -f1); \
	if [ "$$sum" = "$(TRUNK_DEF_$*)" ]; then echo "$*: DEF SHA-256 $$sum, the release that main signs off"; \
	else echo "FAIL: $*: DEF SHA-256 $$sum, not $(TRUNK_DEF_$*)"; exit 1; fi

checks-pasig_rxc checks-pasig_rxc_512: checks-%:
	for step in $(CI_CHECKS); do \
	  echo "=== $* $$step"; \
	  $(MAKE) -j1 --no-print-directory PRODUCT=$* $$step >> build/ci_checks_$*.log 2>&1 || { tail -40 build/ci_checks_$*.log; exit 1; }; \
	done
	@grep -h "^PASS\|^SIGNOFF\|passed" build/ci_checks_$*.log | tail -20

placed-def: $(PLACED_DEF)

equiv-rtl:
	@test -d build/flow/platform || $(MAKE) --no-print-directory PRODUCT=pasig_rxc platform
	EQUIV_THREADS=$(VERIFY_THREADS) tools/equiv_rtl.sh $(RELEASE_1.9_RTL) build/checks/equiv_rtl

ci:
	for step in $(CI_STEPS); do $(MAKE) $$step || exit 1; done

print-ci-steps:
	@echo $(CI_STEPS)

clean:
	rm -rf $(BUILD)

# CURRENT DENSITY
# The kit's electromigration limits on a signed-off layout: the DC limit,
# taken to 100 C, on every supply segment and via of sign-off's IR solution,
# and the RMS limit on every clock net and the busiest signal nets at the
# fast corner. Each rail's IR drop is held to the share the chip gives it.
# The DEF must be the one that the sign-off folder read.
DENSITY_SIGNOFF ?= build/signoff/full$(SUFFIX)
DENSITY_DEF ?= $(FINAL_DEF)
DENSITY_DIR := build/checks$(SUFFIX)/current_density
DENSITY_SIGNALS := 1000
DENSITY_SHARES := $(if $(SUFFIX),VDD=0.78 VSS=0.76,VDD=0.74 VSS=0.73)
DENSITY_LIBERTY := $(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
DENSITY_CHECK = $(PYTHON) scripts/current_density.py --lef $(KIT_LIB)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	--liberty $(DENSITY_LIBERTY) --macro-lef $(foreach sram,$(SRAMS),$(PLATFORM_OUT)/macros/$(sram).lef) \
	--ir-share $(DENSITY_SHARES) --nets $(DENSITY_DIR)/nets.tsv

# MAGIC'S RULES ON WINDOWS
# Sign-off's Magic run does not finish reading the flat GDS (signoff/pending),
# so Magic's full rules run on flat windows of the GDS in places that each
# product's floorplan makes hard: dense logic, the SRAM corners and channels
# and the pin edges. The selftest puts a met1 spacing fault in each window.
MAGIC_WINDOWS_pasig_rxc := logic:500,900,650,1050 mouth:1580,1380,1730,1530 band:1880,480,2030,630 \
	west:10,850,160,1000 south:250,10,400,160 store:1060,1560,1210,1710
MAGIC_WINDOWS_pasig_rxc_512 := logic:1350,830,1500,980 sram:700,1340,850,1490 gap:660,10,810,160 \
	upper:1350,1300,1500,1450 west:10,830,160,980 east:2730,830,2877,980
MAGIC_WINDOWS_RUN = $(PYTHON_EXE) scripts/magic_windows.py $(FINAL_GDS) --work $(VERIFY_DIR)/magic_windows$(1) \
	$(foreach window,$(MAGIC_WINDOWS_$(PRODUCT)),--window $(window))
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: magic-windows magic-windows-selftest
magic-windows:
	@test -f $(FINAL_GDS) || { echo "FAIL: no GDS $(FINAL_GDS)"; exit 1; }
	$(call MAGIC_WINDOWS_RUN,)

magic-windows-selftest:
	@test -f $(FINAL_GDS) || { echo "FAIL: no GDS $(FINAL_GDS)"; exit 1; }
	@if $(call MAGIC_WINDOWS_RUN,_bad) --bad > $(VERIFY_DIR)/magic_windows_bad.log 2>&1; then \
	  echo "FAIL: the Magic window check passed a layout with a met1 spacing fault"; exit 1; \
	else grep -q "^FAIL window .*markers" $(VERIFY_DIR)/magic_windows_bad.log \
	  && echo "PASS: the Magic window check fails on a met1 spacing fault" \
	  || { tail -5 $(VERIFY_DIR)/magic_windows_bad.log; echo "FAIL: the check stopped for another reason"; exit 1; }; fi

.PHONY: current-density current-density-selftest

current-density:
	@test -f $(DENSITY_SIGNOFF)/report.json || { echo "FAIL: no sign-off report in $(DENSITY_SIGNOFF)"; exit 1; }
	@test -f $(DENSITY_DEF) || { echo "FAIL: no DEF $(DENSITY_DEF)"; exit 1; }
	@mkdir -p $(DENSITY_DIR)
	rm -f $(DENSITY_DIR)/nets.tsv
	LEFS="$(PLATFORM_OUT)/sky130hd/lef/sky130_fd_sc_hd.tlef $(PLATFORM_OUT)/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  $(foreach sram,$(SRAMS),$(PLATFORM_OUT)/macros/$(sram).lef)" LIBS="$(DENSITY_LIBERTY) $(SRAM_LIBS)" \
	  DEF=$(DENSITY_DEF) SPEF=$(DENSITY_SIGNOFF)/parasitics/ff_n40C_1v95.spef SDC=constraints/func.sdc \
	  ACTIVITY=$(DENSITY_SIGNOFF)/activity/activity.tcl SIGNAL_NETS=$(DENSITY_SIGNALS) OUT=$(DENSITY_DIR)/nets.tsv \
	  $(VERIFY_PNR) scripts/current_density.tcl > $(DENSITY_DIR)/nets.log 2>&1 \
	  || { tail $(DENSITY_DIR)/nets.log; echo "FAIL: the timing session of the current-density check stopped"; exit 1; }
	$(DENSITY_CHECK) --signoff $(DENSITY_SIGNOFF) --def $(DENSITY_DEF) --out $(DENSITY_DIR)

# The check must fail on inputs derived from the signed-off ones: a supply
# strap narrowed, a clock stub narrowed, an SRAM's power raised in sign-off's
# IR script, that script missing, and a DEF that sign-off did not read.
current-density-selftest:
	@test -f $(DENSITY_DIR)/nets.tsv || { echo "FAIL: run make current-density first"; exit 1; }
	$(PYTHON) tests/current_density/bad_layouts.py --signoff $(DENSITY_SIGNOFF) --def $(DENSITY_DEF) \
	  --out $(DENSITY_DIR)/selftest -- $(DENSITY_CHECK)

# WORKLOAD POWER BREAKDOWN
# Sign-off's workload power of a signed-off layout, recomputed from its
# folder and split by group, unit, clock gate and clock-tree level. The
# recomputed total must be within 1% of sign-off's.
POWER_SIGNOFF ?= build/signoff/full$(SUFFIX)
POWER_DIR := build/checks$(SUFFIX)/power

power-breakdown:
	@test -f $(POWER_SIGNOFF)/report.json || { echo "FAIL: no sign-off report in $(POWER_SIGNOFF)"; exit 1; }
	@mkdir -p $(POWER_DIR)
	SIGNOFF_DIR=$(abspath $(POWER_SIGNOFF)) OUT_DIR=$(abspath $(POWER_DIR)) \
	  openroad -no_splash -no_init -threads 1 -exit scripts/power_breakdown.tcl > $(POWER_DIR)/breakdown.log 2>&1 \
	  || { tail $(POWER_DIR)/breakdown.log; exit 1; }
	$(PYTHON) scripts/power_tables.py $(POWER_DIR) $(POWER_SIGNOFF) --json $(POWER_DIR)/figures.json > $(POWER_DIR)/tables.txt \
	  || { cat $(POWER_DIR)/tables.txt; exit 1; }
	@head -20 $(POWER_DIR)/tables.txt

# TIMING AND BUFFER ANALYSIS
# timing-classes times a sign-off folder's layout at the slow corner, and the
# synthesized netlist with ideal clocks and no wires, and sorts the endpoints
# by unit and path class. buffer-classes counts the buffers and inverters of
# each stage and sorts the routed layout's by cause. place-probe repairs
# setup on the placed design with the placement's own clocks and wires, and
# saves nothing. Their tables go to build/analysis.
ANALYSIS := build/analysis$(SUFFIX)
ANALYSIS_SIGNOFF ?= build/signoff/full$(SUFFIX)
ANALYSIS_LIBS = $(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach sram,$(SRAMS),$(KIT_LIB)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
CENSUS_STAGES := 1_synth 3_2_place_iop 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_3_hold 6_final

timing-classes: $(NETLIST)
	@test -f $(ANALYSIS_SIGNOFF)/layout/final.odb || { echo "FAIL: no layout in $(ANALYSIS_SIGNOFF)"; exit 1; }
	@mkdir -p $(ANALYSIS)
	LIBS="$(ANALYSIS_LIBS)" ODB=$(ANALYSIS_SIGNOFF)/layout/final.odb SPEF=$(ANALYSIS_SIGNOFF)/parasitics/ss_100C_1v60.spef \
	  SDC=constraints/func.sdc OUT=$(ANALYSIS)/layout.tsv SLACK_MAX=2.0 \
	  openroad -no_splash -no_init -threads 4 -exit scripts/timing_endpoints.tcl > $(ANALYSIS)/layout.log 2>&1 \
	  || { tail $(ANALYSIS)/layout.log; exit 1; }
	LIBS="$(ANALYSIS_LIBS)" NETLIST=$(NETLIST) SDC=constraints/func.sdc OUT=$(ANALYSIS)/synthesis.tsv SLACK_MAX=2.0 \
	  sta -no_splash -exit scripts/timing_endpoints.tcl > $(ANALYSIS)/synthesis.log 2>&1 \
	  || { tail $(ANALYSIS)/synthesis.log; exit 1; }
	$(PYTHON) scripts/timing_classes.py $(ANALYSIS)/layout.tsv > $(ANALYSIS)/layout.txt
	$(PYTHON) scripts/timing_classes.py $(ANALYSIS)/synthesis.tsv --apart recovery --apart "clock-gate enable" \
	  > $(ANALYSIS)/synthesis.txt
	@head -30 $(ANALYSIS)/layout.txt

# AREA AND POWER BY CLASS, BUFFER CAUSES
# area-classes splits a signed-off layout's cell area and workload power, and
# the synthesized netlist's area, by unit and cell class; the layout's area
# must be sign-off's to 0.01% and its power the breakdown's sum.
# buffer-causes prices the buffer trees of the named causes and sorts the
# layout flow's buffers by the setup slack through them.
AREA_POWER_DIR ?= $(POWER_DIR)
AREA_SIGNOFF ?= $(POWER_SIGNOFF)
AREA_CENSUS ?= $(ANALYSIS)/buffers/6_final.tsv
AREA_DIR ?= $(ANALYSIS)/area
CAUSES_DIR ?= $(ANALYSIS)/causes

area-classes:
	@test -f $(AREA_POWER_DIR)/instances.tsv || { echo "FAIL: no power breakdown in $(AREA_POWER_DIR)"; exit 1; }
	$(PYTHON) scripts/area_classes.py $(AREA_POWER_DIR) $(AREA_SIGNOFF) --census $(AREA_CENSUS) \
	  --netlist $(NETLIST) --liberty $(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  --out $(AREA_DIR)

buffer-causes:
	$(PYTHON) scripts/buffer_causes.py --census $(ANALYSIS)/buffers --power $(AREA_POWER_DIR) \
	  --signoff $(AREA_SIGNOFF) --flow $(ORFS_HOME) --out $(CAUSES_DIR)

buffer-classes:
	@mkdir -p $(ANALYSIS)/buffers
	for stage in $(CENSUS_STAGES); do \
	  test -f $(LAYOUT_RESULTS)/$$stage.odb || { echo "FAIL: no $$stage database"; exit 1; }; \
	  env ODB=$(LAYOUT_RESULTS)/$$stage.odb OUT=$(ANALYSIS)/buffers/$$stage.tsv \
	    $$( [ $$stage = 6_final ] && echo TREES=1 ) $(PNR_RUN) scripts/buffer_census.tcl \
	    > $(ANALYSIS)/buffers/$$stage.log 2>&1 || { tail $(ANALYSIS)/buffers/$$stage.log; exit 1; }; \
	done
	$(PYTHON) scripts/buffer_classes.py $(ANALYSIS)/buffers/6_final.tsv \
	  --stages $(foreach stage,$(filter-out 6_final,$(CENSUS_STAGES)),$(ANALYSIS)/buffers/$(stage).tsv) \
	  > $(ANALYSIS)/buffers.txt || { cat $(ANALYSIS)/buffers.txt; exit 1; }
	@cat $(ANALYSIS)/buffers.txt

# The overflow that goes into detailed routing, from the congestion report of
# the last session that changed the layout.
grt-overflow: $(RESULTS)/5_1_grt.odb
	$(PYTHON) scripts/grt_overflow.py $(FLOW_REPORTS)/congestion_5_1_4_check.rpt

place-probe: $(RESULTS)/3_5_place_dp.odb
	@mkdir -p $(ANALYSIS)/place
	$(ORFS) run RUN_SCRIPT=scripts/place_probe.tcl RUN_LOG_NAME_STEM=place_probe PROBE_DIR=$(abspath $(ANALYSIS)/place) \
	  > $(ANALYSIS)/place/run.log 2>&1 || { tail $(ANALYSIS)/place/run.log; exit 1; }
	$(PYTHON) scripts/timing_classes.py $(ANALYSIS)/place/placed.tsv > $(ANALYSIS)/place/placed.txt
	$(PYTHON) scripts/timing_classes.py $(ANALYSIS)/place/repaired.tsv > $(ANALYSIS)/place/repaired.txt
	@grep -h "^endpoints" $(ANALYSIS)/place/placed.txt $(ANALYSIS)/place/repaired.txt

# VERIFICATION OF THE LAYOUT
# Each check reads the newest database of the flow and fails where it cannot
# run. verify-selftest feeds each one a bad input, on which it must fail.
VERIFY_DIR := build/checks$(SUFFIX)
VERIFY_THREADS := 4
VERIFY_STAGES := 3_5_place_dp 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill
VERIFY_ODB = $(lastword $(wildcard $(foreach stage,$(VERIFY_STAGES),$(LAYOUT_RESULTS)/$(stage).odb)))
VERIFY_SDC = $(lastword $(wildcard $(foreach stage,3_place 4_cts 5_1_grt 5_route 6_final,$(LAYOUT_RESULTS)/$(stage).sdc)))
VERIFY_NETLIST := $(VERIFY_DIR)/netlist/$(DESIGN).v
VERIFY_PNR = $(PNR_TOOL) -no_init -threads $(VERIFY_THREADS) -exit
VERIFY_LIBS = $(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach sram,$(SRAMS),$(abspath $(PLATFORM_OUT)/macros/$(sram)_TT_1p8V_25C.lib))
STITCH_LOG := $(ORFS_LOGS)/3_3_place_gp.log
RC_DIR := $(VERIFY_DIR)/rc
RC_ENV = LIB_FILES="$(VERIFY_LIBS)" PLATFORM_DIR=$(abspath $(PLATFORM_OUT)/sky130hd) \
	SDC_FILE=$(abspath $(VERIFY_SDC)) OUT_DIR=$(abspath $(RC_DIR)) THREADS=$(VERIFY_THREADS)

.PHONY: verify verify-netlist scan-chains scan-capture reset-outputs equiv rc-extract rc-correlation layer-rc layer-rc-update \
	wns-correlation verify-selftest crowding-probe

verify: scan-chains scan-capture reset-outputs equiv rc-correlation wns-correlation

# NETLIST
# Written again only when the flow's database is newer. It has no rule of the
# flow as a prerequisite, so that no check starts a layout run.
verify-netlist:
	@test -n "$(VERIFY_ODB)" || { echo "FAIL: no placed or routed database under $(LAYOUT_RESULTS)"; exit 1; }
	@mkdir -p $(dir $(VERIFY_NETLIST))
	@if [ ! -f $(VERIFY_NETLIST) ] || [ $(VERIFY_ODB) -nt $(VERIFY_NETLIST) ] \
		|| [ "$$(cat $(VERIFY_NETLIST).source 2>/dev/null)" != "$(VERIFY_ODB)" ]; then \
		ODB_FILE=$(VERIFY_ODB) NETLIST_FILE=$(VERIFY_NETLIST).new $(VERIFY_PNR) scripts/write_netlist.tcl \
			> $(VERIFY_DIR)/netlist/write.log 2>&1 || { tail $(VERIFY_DIR)/netlist/write.log; exit 1; }; \
		mv $(VERIFY_NETLIST).new $(VERIFY_NETLIST); echo $(VERIFY_ODB) > $(VERIFY_NETLIST).source; fi
	@echo "$(VERIFY_NETLIST) from $(VERIFY_ODB)"

# SCAN SHIFT
scan-chains: verify-netlist
	@mkdir -p $(VERIFY_DIR)/scan
	$(PYTHON) scripts/scan_chains.py $(VERIFY_NETLIST) --flow-log $(STITCH_LOG) --out $(VERIFY_DIR)/scan/chains.json
	$(PYTHON) scripts/scan_shift.py $(VERIFY_NETLIST) --chains $(VERIFY_DIR)/scan/chains.json \
		--work $(VERIFY_DIR)/scan/sim --threads $(VERIFY_THREADS)

# SCAN CAPTURE
# The synthesized netlist is the reference, taken as it stands.
scan-capture: scan-chains
	@test -f $(NETLIST) || { echo "FAIL: $(NETLIST) is missing"; exit 1; }
	$(PYTHON) scripts/scan_capture.py $(VERIFY_NETLIST) --chains $(VERIFY_DIR)/scan/chains.json --reference $(NETLIST) \
		--work $(VERIFY_DIR)/scan/capture --threads $(VERIFY_THREADS)

# CONTROL OUTPUTS FROM RESET
# The synthesized netlist is taken as it stands, so that no check starts synthesis.
reset-outputs: verify-netlist
	@test -f $(NETLIST) || { echo "FAIL: $(NETLIST) is missing"; exit 1; }
	tools/reset_outputs.sh rtl $(VERIFY_DIR)/reset/rtl
	tools/reset_outputs.sh $(NETLIST) $(VERIFY_DIR)/reset/synth
	tools/reset_outputs.sh $(VERIFY_NETLIST) $(VERIFY_DIR)/reset/layout

# EQUIVALENCE
equiv: verify-netlist
	EQUIV_THREADS=$(VERIFY_THREADS) EQUIV_PLATFORM=$(PLATFORM_OUT) tools/equiv.sh $(VERIFY_NETLIST) $(VERIFY_DIR)/equiv

# FLOW CORRELATION
# A placed database is routed in a scratch copy; a routed one is extracted as
# it stands. Both are extracted with the kit's calibre maximum rules for the
# slow corner and minimum rules for the fast one. The placement estimate is
# made in a session of both corners, as the flow's placement makes it; the
# global-route estimate of each corner in a session of that corner alone,
# with its own rules, as the flow's sessions after global routing make it.
RC_FAST_LIBS = $(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(foreach sram,$(SRAMS),$(abspath $(PLATFORM_OUT)/macros/$(sram)_TT_1p8V_25C.lib))
RC_CORNERS = FAST_LIB_FILES="$(RC_FAST_LIBS)" FAST_RULES_FILE=$(abspath $(PLATFORM_OUT)/sky130hd/rcx_min.rules)
RC_CORNER_LIBS_slow = $(VERIFY_LIBS)
RC_CORNER_LIBS_fast = $(RC_FAST_LIBS)

rc-extract:
	@test -n "$(VERIFY_ODB)" || { echo "FAIL: no placed or routed database under $(LAYOUT_RESULTS)"; exit 1; }
	@mkdir -p $(RC_DIR)
	$(RC_ENV) $(RC_CORNERS) ODB_FILE=$(abspath $(VERIFY_ODB)) RULES_FILE=$(abspath $(PLATFORM_OUT)/sky130hd/rcx_max.rules) \
		$(VERIFY_PNR) scripts/route_extract.tcl > $(RC_DIR)/route_extract.log 2>&1 \
		|| { tail $(RC_DIR)/route_extract.log; exit 1; }
	for corner in slow fast; do \
		if [ $$corner = slow ]; then libs="$(RC_CORNER_LIBS_slow)"; else libs="$(RC_CORNER_LIBS_fast)"; fi; \
		CORNER=$$corner LIB_FILES="$$libs" SCAN_FREE=1 SDC_FILE=constraints/func.sdc ODB_FILE=$(abspath $(RC_DIR)/routed.odb) \
		PLATFORM_DIR=$(abspath $(PLATFORM_OUT)/sky130hd) OUT_DIR=$(abspath $(RC_DIR)) THREADS=$(VERIFY_THREADS) \
		$(VERIFY_PNR) scripts/route_estimate.tcl > $(RC_DIR)/route_estimate_$$corner.log 2>&1 \
		|| { tail $(RC_DIR)/route_estimate_$$corner.log; exit 1; }; \
	done

# Each corner's global-route estimate is judged against its own extraction,
# and both must reach the target; the placement estimate is reported beside
# them.
rc-correlation: rc-extract
	$(PYTHON) scripts/rc_correlation.py --report-only --label "placement estimate, slow corner" \
		--estimate $(RC_DIR)/placement_slow.spef --extracted $(RC_DIR)/extracted.spef \
		--def $(RC_DIR)/routed.def --out $(RC_DIR)/correlation_placement.json
	status=0; \
	$(PYTHON) scripts/rc_correlation.py --label "global-route estimate, slow corner" \
		--estimate $(RC_DIR)/estimate_slow.spef --extracted $(RC_DIR)/extracted.spef \
		--def $(RC_DIR)/routed.def --out $(RC_DIR)/correlation.json || status=1; \
	$(PYTHON) scripts/rc_correlation.py --label "global-route estimate, fast corner" \
		--estimate $(RC_DIR)/estimate_fast.spef --extracted $(RC_DIR)/extracted_fast.spef \
		--def $(RC_DIR)/routed.def --out $(RC_DIR)/correlation_fast.json || status=1; \
	exit $$status

# WIRE DATA
# Each net of a routed layout by length, layers, extraction at both corners,
# global-route estimate at both corners and the router's usage along its
# route, from a global route of the same placement made afresh. WIRE_ODB
# and WIRE_PLATFORM name a released layout built in a folder of its
# own; by default the product's own layout is read.
WIRE_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
WIRE_PLATFORM ?= $(PLATFORM_OUT)
WIRE_DIR ?= $(VERIFY_DIR)/wires
WIRE_LABEL ?= $(DESIGN)$(SUFFIX) layout
WIRE_LIBS = $(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach sram,$(SRAMS),$(abspath $(WIRE_PLATFORM)/macros/$(sram)_TT_1p8V_25C.lib))
WIRE_FAST_LIBS = $(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(foreach sram,$(SRAMS),$(abspath $(WIRE_PLATFORM)/macros/$(sram)_TT_1p8V_25C.lib))
WIRE_ENV = PLATFORM_DIR=$(abspath $(WIRE_PLATFORM)/sky130hd) SDC_FILE=constraints/func.sdc SCAN_FREE=1 \
	OUT_DIR=$(abspath $(WIRE_DIR)) THREADS=$(VERIFY_THREADS)

.PHONY: wire-data
wire-data:
	@test -f $(WIRE_ODB) || { echo "FAIL: $(WIRE_ODB) is missing"; exit 1; }
	@mkdir -p $(WIRE_DIR)
	$(WIRE_ENV) LIB_FILES="$(WIRE_LIBS)" ODB_FILE=$(abspath $(WIRE_ODB)) \
		RULES_FILE=$(abspath $(WIRE_PLATFORM)/sky130hd/rcx_max.rules) FAST_RULES_FILE=$(abspath $(WIRE_PLATFORM)/sky130hd/rcx_min.rules) \
		$(VERIFY_PNR) scripts/wire_data.tcl > $(WIRE_DIR)/wire_data.log 2>&1 || { tail $(WIRE_DIR)/wire_data.log; exit 1; }
	for corner in slow fast; do \
		if [ $$corner = slow ]; then libs="$(WIRE_LIBS)"; else libs="$(WIRE_FAST_LIBS)"; fi; \
		$(WIRE_ENV) CORNER=$$corner LIB_FILES="$$libs" ODB_FILE=$(abspath $(WIRE_DIR)/global_route.odb) \
		$(VERIFY_PNR) scripts/route_estimate.tcl > $(WIRE_DIR)/route_estimate_$$corner.log 2>&1 \
		|| { tail $(WIRE_DIR)/route_estimate_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/wire_table.py $(WIRE_DIR) --label "$(WIRE_LABEL)"

# WIRE ESTIMATE METHODS
# Two ways of pricing a wire by the wiring around it, each fitted on one
# product's released layout and judged on the other's (doc/technology.rst):
# A, the router's layer values with its factors for a lone and a crowded
# wire; B, the rules-based estimate scaled by a function of the usage along
# the route. Each released layout is rebuilt in its own folder, and sign-off's
# slack of each endpoint is taken from a timing run of sign-off there.
STUDY := build/wires
STUDY_CHECK_VALUES := {1.9e-4 1.6e-3 0.7 1.3} {1.6e-4 1.6e-3 0.9 1.1} {2.0e-4 2.3e-4 0.6 1.5} {1.8e-4 2.3e-4 1.0 1.0}
study_folder = $(if $(filter 1.4,$(1)),build/release-1.4,build/release-512-1.0)
study_flow = $(if $(filter 1.4,$(1)),build/flow,build/flow_512)
study_product = $(if $(filter 1.4,$(1)),pasig_rxc,pasig_rxc_512)
study_other = $(if $(filter 1.4,$(1)),512-1.0,1.4)
study_config = $(if $(filter 1.4,$(1)),signoff/pasig_rxc.toml,signoff/pasig_rxc_512.toml)
study_platform = $(call study_folder,$(1))/$(call study_flow,$(1))/platform
study_srams = $(if $(filter 1.4,$(1)),sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,sky130_sram_1kbyte_1rw1r_32x256_8)
study_libs = $(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(if $(filter slow,$(2)),ss_100C_1v60,ff_n40C_1v95).lib \
	$(foreach sram,$(call study_srams,$(1)),$(abspath $(call study_platform,$(1)))/macros/$(sram)_TT_1p8V_25C.lib)
# The corner is the recipe's shell variable corner, slow or fast.
study_env = SDC_SRAMS="$(call study_srams,$(1))" CORNER=$$corner \
	LIB_FILES="$$([ $$corner = slow ] && echo $(call study_libs,$(1),slow) || echo $(call study_libs,$(1),fast))" \
	SDC_FILE=constraints/func.sdc PLATFORM_DIR=$(abspath $(call study_platform,$(1)))/sky130hd THREADS=$(VERIFY_THREADS)

.PHONY: wire-study
wire-study: study-endpoints-1.4 study-endpoints-512-1.0
	$(PYTHON) scripts/wire_study_table.py $(STUDY) > $(STUDY)/study.txt
	cat $(STUDY)/study.txt

# Each net's data, and each product's own layer values for placement and the
# clock tree, fitted on its released layout.
study-layout-%: release-%
	$(MAKE) PRODUCT=$(call study_product,$*) wire-data WIRE_ODB=$(call study_folder,$*)/$(call study_flow,$*)/orfs/results/sky130hd/pasig_rxc/base/6_final.odb \
		WIRE_PLATFORM=$(call study_platform,$*) WIRE_DIR=$(STUDY)/release-$* WIRE_LABEL="release $*"
	$(MAKE) PRODUCT=$(call study_product,$*) layer-rc VERIFY_ODB=$(call study_folder,$*)/$(call study_flow,$*)/orfs/results/sky130hd/pasig_rxc/base/6_final.odb \
		VERIFY_SDC=$(call study_folder,$*)/$(call study_flow,$*)/orfs/results/sky130hd/pasig_rxc/base/6_final.sdc \
		RC_DIR=$(STUDY)/release-$*/layer PLATFORM_OUT=$(call study_platform,$*)

# Unit estimates of each layer at each corner, for method A's fit.
study-basis-%: study-layout-%
	for corner in slow fast; do \
		rm -rf $(STUDY)/release-$*/basis_$$corner; \
		$(call study_env,$*) CHECK_VALUES="$(STUDY_CHECK_VALUES)" ODB_FILE=$(STUDY)/release-$*/global_route.odb OUT_DIR=$(STUDY)/release-$*/basis_$$corner \
			$(VERIFY_PNR) tools/layer_basis.tcl > $(STUDY)/release-$*/basis_$$corner.log 2>&1 || { tail $(STUDY)/release-$*/basis_$$corner.log; exit 1; }; \
		$(PYTHON) scripts/layer_basis_table.py $(STUDY)/release-$*/basis_$$corner --out $(STUDY)/release-$*/basis_$$corner.csv.gz \
			--check "$(STUDY_CHECK_VALUES)" || exit 1; \
		rm -rf $(STUDY)/release-$*/basis_$$corner; \
	done

# Sign-off's timing of the released layout, in the release's own folder.
study-signoff-%: release-%
	cd $(call study_folder,$*) && $(SIGNOFF) run $(call study_config,$*) --only slack --out build/signoff/slack -j 4

# Both methods fitted on the other product's layout and judged on this one:
# the correlation by class, and each near-critical endpoint's slack at global
# route against sign-off's, setup at the slow corner and hold at the fast one.
study-endpoints-1.4: study-basis-512-1.0
study-endpoints-512-1.0: study-basis-1.4
study-endpoints-%: study-basis-% study-signoff-%
	$(PYTHON) scripts/wire_fit.py --fit $(STUDY)/release-$(call study_other,$*) --judge $(STUDY)/release-$* \
		--fit-label "release $(call study_other,$*)" --judge-label "release $*" --out $(STUDY)/release-$*/fit.json --values $(STUDY)/release-$*/method_a.txt
	for corner in slow fast; do \
		$(PYTHON) scripts/scale_spef.py $(STUDY)/release-$*/estimate_$$corner.spef --table $(STUDY)/release-$*/wire_table.csv.gz \
			--fit $(STUDY)/release-$*/fit.json --corner $$corner --out $(STUDY)/release-$*/method_b_$$corner.spef || exit 1; \
		if [ $$corner = slow ]; then view=ss_100C_1v60; bound=2.0; delay=max; else view=ff_n40C_1v95; bound=1.0; delay=min; fi; \
		if [ $$corner = slow ]; then libs="$(call study_libs,$*,slow)"; else libs="$(call study_libs,$*,fast)"; fi; \
		SDC_SRAMS="$(call study_srams,$*)" LIBS="$$libs" ODB=$(call study_folder,$*)/build/signoff/slack/layout/final.odb \
			SPEF=$(call study_folder,$*)/build/signoff/slack/parasitics/$$view.spef SDC=constraints/func.sdc OUT=$(STUDY)/release-$*/$${corner}_signoff.tsv \
			SLACK_MAX=$$bound PATH_DELAY=$$delay openroad -no_splash -no_init -threads $(VERIFY_THREADS) -exit scripts/timing_endpoints.tcl \
			> $(STUDY)/release-$*/$${corner}_signoff.log 2>&1 || { tail $(STUDY)/release-$*/$${corner}_signoff.log; exit 1; }; \
		for pricing in rules layer spef; do \
			$(call study_env,$*) ODB_FILE=$(STUDY)/release-$*/global_route.odb PRICING=$$pricing LAYER_VALUES=$(STUDY)/release-$*/method_a.txt \
				SPEF_FILE=$(STUDY)/release-$*/method_b_$$corner.spef OUT=$(STUDY)/release-$*/$${corner}_$$pricing.tsv SLACK_MAX=$$bound \
				$(VERIFY_PNR) tools/grt_endpoints.tcl > $(STUDY)/release-$*/$${corner}_$$pricing.log 2>&1 \
				|| { tail $(STUDY)/release-$*/$${corner}_$$pricing.log; exit 1; }; \
		done; \
		rm -f $(STUDY)/release-$*/method_b_$$corner.spef; \
	done
	$(PYTHON) scripts/endpoint_compare.py --signoff $(STUDY)/release-$*/slow_signoff.tsv --estimate rules=$(STUDY)/release-$*/slow_rules.tsv \
		--estimate A=$(STUDY)/release-$*/slow_layer.tsv --estimate B=$(STUDY)/release-$*/slow_spef.tsv --near 1.0 --label "release $* setup, slow corner" \
		--out $(STUDY)/release-$*/setup.json
	$(PYTHON) scripts/endpoint_compare.py --signoff $(STUDY)/release-$*/fast_signoff.tsv --estimate rules=$(STUDY)/release-$*/fast_rules.tsv \
		--estimate A=$(STUDY)/release-$*/fast_layer.tsv --estimate B=$(STUDY)/release-$*/fast_spef.tsv --near 0.3 --label "release $* hold, fast corner" \
		--out $(STUDY)/release-$*/hold.json

# The global-route figure is the flow's own once it has routed, else the scratch one.
# Sign-off's figure comes from the run that read this layout's DEF, which
# must be newer than the routed database.
GRT_METRICS := $(ORFS_REPORTS)/5_1_6_setup_end.txt
wns-correlation:
	$(PYTHON) scripts/wns_correlation.py --global-route \
		$(if $(wildcard $(GRT_METRICS)),$(GRT_METRICS),$(RC_DIR)/estimate_timing_slow.txt) --signoff 'build/signoff/*$(SUFFIX)/report.json' \
		--def $(FINAL_DEF) --database $(LAYOUT_RESULTS)/6_final.odb --out $(VERIFY_DIR)/wns/correlation.json

# LAYER RC FIT
# The fitted values set the flow's wire estimates at placement and global
# route; the extraction rules stay the kit's. Both corners are fitted, and
# the placement wires as well.
layer-rc: rc-extract
	$(RC_ENV) $(RC_CORNERS) ODB_FILE=$(abspath $(RC_DIR)/routed.odb) $(VERIFY_PNR) scripts/layer_lengths.tcl \
		> $(RC_DIR)/lengths.log 2>&1 || { tail $(RC_DIR)/lengths.log; exit 1; }
	$(PYTHON) scripts/layer_rc_fit.py --extracted $(RC_DIR)/extracted.spef --fast-extracted $(RC_DIR)/extracted_fast.spef \
		--def $(RC_DIR)/routed.def --lengths $(RC_DIR) --placement \
		--platform-rc $(PLATFORM_OUT)/sky130hd/setRC.tcl --tcl $(RC_DIR)/layer_rc.tcl --summary $(RC_DIR)/layer_rc.json \
		--data $(RC_DIR)/layer_rc_data.csv.gz \
		--source "the extraction of $(VERIFY_ODB) with the kit's maximum and minimum rules"
	$(RC_ENV) $(RC_CORNERS) ODB_FILE=$(abspath $(RC_DIR)/routed.odb) LAYER_RC=$(abspath $(RC_DIR)/layer_rc.tcl) \
		$(VERIFY_PNR) scripts/estimate_layer_rc.tcl > $(RC_DIR)/estimate_fitted.log 2>&1 \
		|| { tail $(RC_DIR)/estimate_fitted.log; exit 1; }
	$(PYTHON) scripts/rc_correlation.py --report-only --label "fitted values, placement estimate, slow corner" \
		--estimate $(RC_DIR)/placement_fitted_slow.spef --extracted $(RC_DIR)/extracted.spef \
		--def $(RC_DIR)/routed.def --out $(RC_DIR)/correlation_fitted_placement.json
	$(PYTHON) scripts/rc_correlation.py --report-only --label "fitted values, global-route estimate, fast corner" \
		--estimate $(RC_DIR)/estimate_fitted_fast.spef --extracted $(RC_DIR)/extracted_fast.spef \
		--def $(RC_DIR)/routed.def --out $(RC_DIR)/correlation_fitted_fast.json
	$(PYTHON) scripts/rc_correlation.py --report-only --label "fitted values, global-route estimate, slow corner" \
		--estimate $(RC_DIR)/estimate_fitted_slow.spef --extracted $(RC_DIR)/extracted.spef \
		--def $(RC_DIR)/routed.def --out $(RC_DIR)/correlation_fitted.json

# flow/layer_rc.tcl is written here with its data from the last fit. The
# platform's setRC.tcl sources it after the kit's values.
layer-rc-update: layer-rc
	cp $(RC_DIR)/layer_rc.tcl flow/layer_rc_$(PRODUCT).tcl
	cp $(RC_DIR)/layer_rc_data.csv.gz flow/layer_rc_$(PRODUCT)_data.csv.gz
	cp $(RC_DIR)/layer_rc.json flow/layer_rc_$(PRODUCT).json

# Each product's values fitted on its released layout, as the wire-estimate
# study fits them; a product's configuration takes them with LAYER_RC.
.PHONY: study-layer-rc
study-layer-rc: study-layout-1.4 study-layout-512-1.0
	for release in 1.4 512-1.0; do \
		product=$$([ $$release = 1.4 ] && echo pasig_rxc || echo pasig_rxc_512); \
		cp $(STUDY)/release-$$release/layer/layer_rc.tcl flow/layer_rc_$$product.tcl; \
		cp $(STUDY)/release-$$release/layer/layer_rc_data.csv.gz flow/layer_rc_$${product}_data.csv.gz; \
		cp $(STUDY)/release-$$release/layer/layer_rc.json flow/layer_rc_$$product.json; \
	done

# DENSITY SCALING
# The router's scaling between a lone and a crowded wire, probed on the
# newest database at the slow corner (run r18): whether it changes the
# estimate under the kit's rules, as the flow prices global routes, and under
# the fitted layer values.
crowding-probe:
	@test -n "$(VERIFY_ODB)" || { echo "FAIL: no placed or routed database under $(LAYOUT_RESULTS)"; exit 1; }
	ODB_FILE=$(abspath $(VERIFY_ODB)) LIB_FILES="$(VERIFY_LIBS)" SDC_FILE=constraints/func.sdc \
	  PLATFORM_DIR=$(abspath $(PLATFORM_OUT)/sky130hd) LAYER_RC=flow/layer_rc.tcl THREADS=$(VERIFY_THREADS) \
	  bash tools/crowding_probe.sh $(VERIFY_DIR)/crowding

# BAD INPUTS
# Every check above must fail on these: two scan links swapped, a gate
# before a compared register inverted, an unreset output register, a gate
# changed in the netlist, missing and far-off reports.
SELFTEST_DIR := $(VERIFY_DIR)/selftest
expect_fail = @if $(1) > $(SELFTEST_DIR)/$(2).log 2>&1; then echo "$(2): passed a bad input"; exit 1; \
	else tail -3 $(SELFTEST_DIR)/$(2).log; echo "$(2): failed as it must"; fi

# Estimate of a stage before routing (STAGE and its SDC), with the activity
# of a sign-off workload run on the registers, macros and ports. Only the
# clock network and the registers' share come near sign-off's figures.
STAGE ?= 5_1_grt
STAGE_SDC ?= $(STAGE)

stage-power:
	@test -f $(POWER_SIGNOFF)/activity/activity.tcl || { echo "FAIL: no workload activity in $(POWER_SIGNOFF)"; exit 1; }
	@mkdir -p $(POWER_DIR)/stage
	ODB_FILE=$(RESULTS)/$(STAGE).odb SDC_FILE=$(RESULTS)/$(STAGE_SDC).sdc WORK_DIR=$(POWER_DIR)/stage \
	  PLATFORM_DIR=$(PLATFORM_OUT)/sky130hd MACRO_LIBS="$(SRAM_LIBS)" ACTIVITY_FILE=$(POWER_SIGNOFF)/activity/activity.tcl \
	  $(PNR_RUN) scripts/stage_power.tcl > $(POWER_DIR)/stage/$(STAGE).log 2>&1 || { tail $(POWER_DIR)/stage/$(STAGE).log; exit 1; }
	@sed -n '/^group/,$$p' $(POWER_DIR)/stage/$(STAGE).log

# The breakdown must fail against a sign-off figure 5% higher than its own.
power-selftest:
	@test -f $(POWER_DIR)/figures.json || { echo "FAIL: run make power-breakdown first"; exit 1; }
	@mkdir -p $(SELFTEST_DIR)
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["power_mw"] *= 1.05; json.dump(report, open(sys.argv[2], "w"))' \
	  $(POWER_SIGNOFF)/report.json $(SELFTEST_DIR)/power_report.json
	$(call expect_fail,$(PYTHON) scripts/power_tables.py $(POWER_DIR) $(POWER_SIGNOFF) \
	  --report $(SELFTEST_DIR)/power_report.json,power-breakdown)

verify-selftest: verify-netlist
	@mkdir -p $(SELFTEST_DIR)
	$(PYTHON) scripts/scan_chains.py $(VERIFY_NETLIST) --out $(SELFTEST_DIR)/chains.json > /dev/null
	$(PYTHON) scripts/swap_scan_links.py $(VERIFY_NETLIST) --chains $(SELFTEST_DIR)/chains.json --out $(SELFTEST_DIR)/swapped.v
	$(call expect_fail,$(PYTHON) scripts/scan_chains.py $(SELFTEST_DIR)/swapped.v --flow-log $(STITCH_LOG) \
		--out $(SELFTEST_DIR)/swapped.json,scan-structure)
	$(call expect_fail,$(PYTHON) scripts/scan_shift.py $(SELFTEST_DIR)/swapped.v --chains $(SELFTEST_DIR)/swapped.json \
		--work $(SELFTEST_DIR)/scan --threads $(VERIFY_THREADS),scan-shift)
	$(PYTHON) scripts/invert_capture_gate.py $(VERIFY_NETLIST) --out $(SELFTEST_DIR)/inverted.v
	$(call expect_fail,$(PYTHON) scripts/scan_capture.py $(SELFTEST_DIR)/inverted.v --chains $(SELFTEST_DIR)/chains.json \
		--reference $(NETLIST) --work $(SELFTEST_DIR)/capture --threads $(VERIFY_THREADS),scan-capture)
	$(call expect_fail,tools/reset_outputs.sh unreset $(SELFTEST_DIR)/unreset,reset-outputs)
	sed '0,/sky130_fd_sc_hd__and2_1 /s//sky130_fd_sc_hd__or2_1 /' $(VERIFY_NETLIST) > $(SELFTEST_DIR)/changed.v
	$(call expect_fail,EQUIV_THREADS=$(VERIFY_THREADS) EQUIV_PLATFORM=$(PLATFORM_OUT) tools/equiv.sh $(SELFTEST_DIR)/changed.v $(SELFTEST_DIR)/equiv,equiv)
	$(call expect_fail,$(PYTHON) scripts/rc_correlation.py --estimate $(SELFTEST_DIR)/none.spef \
		--extracted $(RC_DIR)/extracted.spef --def $(RC_DIR)/routed.def,rc-correlation)
	$(call expect_fail,$(PYTHON) scripts/layer_rc_fit.py --extracted $(SELFTEST_DIR)/none.spef --def $(RC_DIR)/routed.def \
		--platform-rc $(PLATFORM_OUT)/sky130hd/setRC.tcl --tcl $(SELFTEST_DIR)/layer_rc.tcl \
		--summary $(SELFTEST_DIR)/layer_rc.json,layer-rc)
	@test -f $(LAYOUT_REPORTS)/layout_checks.txt || { echo "FAIL: run make check-route first"; exit 1; }
	rm -rf $(SELFTEST_DIR)/route && cp -r $(LAYOUT_REPORTS) $(SELFTEST_DIR)/route
	sed -i 's/^sram_input_slew_ns .*/sram_input_slew_ns 0.3000/' $(SELFTEST_DIR)/route/layout_checks.txt
	$(call expect_fail,$(PYTHON) scripts/check_route.py --reports $(SELFTEST_DIR)/route --flow-reports $(ORFS_REPORTS) \
		--logs $(ORFS_LOGS) --pending signoff/pending,route-sram-slew)
	rm -rf $(SELFTEST_DIR)/route && cp -r $(LAYOUT_REPORTS) $(SELFTEST_DIR)/route
	sed -i 's#^  u_link_reset_ring\.meta.*/D$$#  u_channel0.u_fir.y[0]$$_DFF_P_/D#' $(SELFTEST_DIR)/route/check_setup.rpt
	grep -q 'u_channel0.u_fir.y\[0\]' $(SELFTEST_DIR)/route/check_setup.rpt || { echo "FAIL: no endpoint to change"; exit 1; }
	$(call expect_fail,$(PYTHON) scripts/check_route.py --reports $(SELFTEST_DIR)/route --flow-reports $(ORFS_REPORTS) \
		--logs $(ORFS_LOGS) --pending signoff/pending,route-unconstrained)
	echo 'wns_ns -0.1' > $(SELFTEST_DIR)/grt_timing.txt
	echo 'layout' > $(SELFTEST_DIR)/layout.def && touch $(SELFTEST_DIR)/layout.odb
	mkdir -p $(SELFTEST_DIR)/signoff/far $(SELFTEST_DIR)/signoff/other $(SELFTEST_DIR)/signoff/stale
	echo '{"figures": {"setup_slack_ns": 0.5}, "inputs": {"$(SELFTEST_DIR)/layout.def": "'$$(sha256sum $(SELFTEST_DIR)/layout.def | cut -c1-64)'"}}' \
		> $(SELFTEST_DIR)/signoff/far/report.json
	$(call expect_fail,$(PYTHON) scripts/wns_correlation.py --global-route $(SELFTEST_DIR)/grt_timing.txt \
		--signoff '$(SELFTEST_DIR)/signoff/far/report.json' --def $(SELFTEST_DIR)/layout.def \
		--database $(SELFTEST_DIR)/layout.odb,wns-far)
	echo '{"figures": {"setup_slack_ns": -0.1}, "inputs": {"$(SELFTEST_DIR)/layout.def": "0"}}' \
		> $(SELFTEST_DIR)/signoff/other/report.json
	$(call expect_fail,$(PYTHON) scripts/wns_correlation.py --global-route $(SELFTEST_DIR)/grt_timing.txt \
		--signoff '$(SELFTEST_DIR)/signoff/other/report.json' --def $(SELFTEST_DIR)/layout.def \
		--database $(SELFTEST_DIR)/layout.odb,wns-other-layout)
	sed 's/0.5/-0.1/' $(SELFTEST_DIR)/signoff/far/report.json > $(SELFTEST_DIR)/signoff/stale/report.json
	touch -d '2000-01-01' $(SELFTEST_DIR)/signoff/stale/report.json
	$(call expect_fail,$(PYTHON) scripts/wns_correlation.py --global-route $(SELFTEST_DIR)/grt_timing.txt \
		--signoff '$(SELFTEST_DIR)/signoff/stale/report.json' --def $(SELFTEST_DIR)/layout.def \
		--database $(SELFTEST_DIR)/layout.odb,wns-stale)
	$(call expect_fail,$(PYTHON) scripts/wns_correlation.py --global-route $(SELFTEST_DIR)/grt_timing.txt \
		--signoff '$(SELFTEST_DIR)/none/*/report.json' --def $(SELFTEST_DIR)/layout.def \
		--database $(SELFTEST_DIR)/layout.odb,wns-missing)

# THE DERIVATIVE
# NAME-512 runs make NAME for the derivative.
%-512: FORCE
	$(MAKE) PRODUCT=pasig_rxc_512 $*
