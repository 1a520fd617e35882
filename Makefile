include tools/tools.mk

DESIGN := pasig_rxc
# TAPS overrides the top's default for a trial synthesis only.
TAPS ?=
BUILD := build/flow
STAMPS := $(BUILD)/stamps
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/$(DESIGN).toml

PDK_ROOT ?= /opt/pdk
PDK ?= sky130A
FLOW_HOME ?= /opt/orfs/flow
KIT_LIB := $(PDK_ROOT)/$(PDK)/libs.ref
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

.PHONY: all platform synth outline floorplan place def early test ci clean FORCE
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
	$(call digest,flow/platform.py,$(PDK_ROOT) $(PDK) $(FLOW_HOME))

$(PLATFORM_DONE): $(STAMPS)/platform.sum
	$(PYTHON) flow/platform.py $(PLATFORM_OUT)

platform: $(PLATFORM_DONE)

# SYNTHESIS
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc constraints/common.sdc flow/dont_use.txt

$(STAMPS)/synth.sum: FORCE $(STAMPS)/platform.sum
	$(call digest,$(SYNTH_INPUTS) $(STAMPS)/platform.sum tools/tools.mk,TAPS=$(TAPS) $(RTL_FILES))

$(NETLIST): $(STAMPS)/synth.sum | $(PLATFORM_DONE)
	@mkdir -p $(SYNTH_DIR)/reports
	SCAN_FREE=1 SYNTH_TOP=$(DESIGN) SYNTH_PARAMS="$(if $(TAPS),TAPS=$(TAPS))" SYNTH_FILES="$(RTL_FILES)" \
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
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ORFS_HOME) OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(PNR_THREADS)
STAGE_COMMON := flow/config.mk tools/tools.mk

$(STAMPS)/1_synth.sum: FORCE $(STAMPS)/synth.sum
	$(call digest,$(STAMPS)/synth.sum $(STAGE_COMMON))

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth.sum | $(NETLIST)
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# stage, stage before, own inputs, further steps of the stock flow
define stage
$(STAMPS)/$(1).sum: FORCE $(STAMPS)/$(2).sum
	$$(call digest,$(STAMPS)/$(2).sum $(STAGE_COMMON) $(wildcard $(3)))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sum | $(RESULTS)/$(2).odb
	$$(ORFS) do-$(1) $(4)
endef

$(eval $(call stage,2_1_floorplan,1_synth,flow/floorplan.tcl flow/scan_replace.tcl flow/pins.tcl))
$(eval $(call stage,2_2_floorplan_macro,2_1_floorplan,flow/macros.tcl))
$(eval $(call stage,2_3_floorplan_tapcell,2_2_floorplan_macro,))
$(eval $(call stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/pdn.tcl,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,3_1_place_gp_skip_io,2_4_floorplan_pdn,flow/place_sram_regs.tcl))
$(eval $(call stage,3_2_place_iop,3_1_place_gp_skip_io,))
$(eval $(call stage,3_3_place_gp,3_2_place_iop,flow/scan_stitch.tcl))
$(eval $(call stage,3_4_place_resized,3_3_place_gp,))
$(eval $(call stage,3_5_place_dp,3_4_place_resized,,do-3_place do-3_place.sdc))

floorplan: $(RESULTS)/2_4_floorplan_pdn.odb

place: $(RESULTS)/3_5_place_dp.odb

# PLACED DEF
PLACED_DEF := $(BUILD)/$(DESIGN)_placed.def

$(PLACED_DEF): $(RESULTS)/3_5_place_dp.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(BUILD)/write_def.log 2>&1

def: $(PLACED_DEF)

# CHECKS
early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF)

test:
	$(PYTHON) -m pytest -q model
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test
	@if [ -f tests/unit/run.sh ]; then bash tests/unit/run.sh; else echo "tests/unit/run.sh: none yet"; fi
	@if ls tests/unit/test_*.py >/dev/null 2>&1; then $(PYTHON) -m pytest -q tests/unit; fi

ci: test
	$(MAKE) place
	$(MAKE) early
	@test -f scripts/check_floorplan.py || { echo "scripts/check_floorplan.py is missing"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --netlist $(NETLIST) --config flow/config.mk

clean:
	rm -rf $(BUILD)
