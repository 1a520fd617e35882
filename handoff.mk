# HAND-OFF VIEWS
# Every view is built from the final database of the flow as it stands. No
# rule of the flow is a prerequisite, so that no view starts a layout run.
HANDOFF_DIR ?= build/handoff$(SUFFIX)
# Each product's committed views stand in a folder of their own.
VIEWS_DIR := views$(if $(SUFFIX),/$(PRODUCT))
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_ODB = $(LAYOUT_RESULTS)/6_final.odb
HANDOFF_THREADS := 4
HANDOFF_PNR = $(PNR_TOOL) -no_init -threads $(HANDOFF_THREADS) -exit
STA_TOOL ?= sta
HANDOFF_STA = $(STA_TOOL) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95
MODEL_MODE := func
WNS_CORRELATION ?= $(VERIFY_DIR)/wns/correlation.json

# Each corner has its kit Liberty, the SRAMs' typical view and its own rules.
CORNER_LIBS_ss_100C_1v60 = $(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
CORNER_LIBS_ff_n40C_1v95 = $(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)
CORNER_RULES_ss_100C_1v60 = $(PLATFORM_OUT)/sky130hd/rcx_max.rules
CORNER_RULES_ff_n40C_1v95 = $(PLATFORM_OUT)/sky130hd/rcx_min.rules
HANDOFF_LEFS = $(PLATFORM_OUT)/sky130hd/lef/sky130_fd_sc_hd.tlef $(PLATFORM_OUT)/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach sram,$(SRAMS),$(PLATFORM_OUT)/macros/$(sram).lef)

HANDOFF_GDS := $(HANDOFF_DIR)/$(DESIGN).gds
HANDOFF_LEF := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(DESIGN).v
HANDOFF_POWER_NETLIST := $(HANDOFF_DIR)/$(DESIGN)_pg.v
HANDOFF_CELLS := $(HANDOFF_DIR)/cells.csv
HANDOFF_DONT_USE := $(HANDOFF_DIR)/dont_use.csv
HANDOFF_CORRELATION := $(HANDOFF_DIR)/correlation.json
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST.csv
handoff_spef = $(HANDOFF_DIR)/$(DESIGN)_$(1).spef
handoff_sdc = $(HANDOFF_DIR)/$(DESIGN)_$(1)_$(2).sdc
handoff_lib = $(HANDOFF_DIR)/$(DESIGN)_$(1).lib

.PHONY: handoff handoff-views check-views check-views-selftest

# RUN TIMES
# Each view's recipe is timed, and make handoff prints them at the end.
clock_start = @mkdir -p $(HANDOFF_WORK)/times && date +%s.%N > $(HANDOFF_WORK)/times/$(1).start
clock_stop = @awk -v start=$$(cat $(HANDOFF_WORK)/times/$(1).start) -v stop=$$(date +%s.%N) \
	'BEGIN { printf "%-32s %6.1f s\n", "$(1)", stop - start }' > $(HANDOFF_WORK)/times/$(1).txt

# GDS
# The merged GDS that sign-off reads, copied only when it differs.
$(HANDOFF_GDS): $(HANDOFF_ODB) FORCE
	@test -s $(FINAL_GDS) || { echo "FAIL: $(FINAL_GDS) is missing; run make gds"; exit 1; }
	@test ! $(HANDOFF_ODB) -nt $(FINAL_GDS) || { echo "FAIL: $(FINAL_GDS) is older than $(HANDOFF_ODB)"; exit 1; }
	@mkdir -p $(dir $@)
	$(call clock_start,gds)
	cmp -s $(FINAL_GDS) $@ || cp $(FINAL_GDS) $@
	$(call clock_stop,gds)

# NETLISTS
$(HANDOFF_NETLIST) $(HANDOFF_POWER_NETLIST) &: $(HANDOFF_ODB) scripts/handoff_netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call clock_start,netlist)
	ODB_FILE=$(HANDOFF_ODB) NETLIST_FILE=$(HANDOFF_NETLIST) POWER_NETLIST_FILE=$(HANDOFF_POWER_NETLIST) \
	  $(HANDOFF_PNR) scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 || { tail $(HANDOFF_WORK)/netlist.log; exit 1; }
	$(call clock_stop,netlist)

# LEF ABSTRACT
$(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/ports.txt &: $(HANDOFF_ODB) scripts/handoff_abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(call clock_start,abstract)
	ODB_FILE=$(HANDOFF_ODB) LEF_FILE=$(HANDOFF_WORK)/abstract.lef PORTS_FILE=$(HANDOFF_WORK)/ports.txt \
	  $(HANDOFF_PNR) scripts/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail $(HANDOFF_WORK)/abstract.log; exit 1; }
	$(call clock_stop,abstract)

$(HANDOFF_LEF): $(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/ports.txt scripts/handoff_lef.py
	$(call clock_start,lef)
	$(PYTHON) scripts/handoff_lef.py $(HANDOFF_WORK)/abstract.lef --ports $(HANDOFF_WORK)/ports.txt \
	  --cell-lef $(filter-out %.tlef,$(HANDOFF_LEFS)) --out $@
	$(call clock_stop,lef)

# PARASITICS, SDC AND TIMING MODELS
# Every session loads one corner alone. With several corners loaded, the fast
# model would take the slow corner's delays.
define handoff_corner
$(call handoff_spef,$(1)): $(HANDOFF_ODB) scripts/handoff_extract.tcl
	@mkdir -p $(HANDOFF_WORK)
	$$(call clock_start,spef_$(1))
	ODB_FILE=$(HANDOFF_ODB) RULES_FILE=$(CORNER_RULES_$(1)) SPEF_FILE=$$@ THREADS=$(HANDOFF_THREADS) \
	  $$(HANDOFF_PNR) scripts/handoff_extract.tcl > $(HANDOFF_WORK)/extract_$(1).log 2>&1 \
	  || { tail $(HANDOFF_WORK)/extract_$(1).log; exit 1; }
	$$(call clock_stop,spef_$(1))

$(HANDOFF_WORK)/model_$(1).lib: $(call handoff_sdc,$(MODEL_MODE),$(1)) $(call handoff_spef,$(1)) $(HANDOFF_ODB) \
		scripts/handoff_model.tcl
	$$(call clock_start,model_$(1))
	LIB_FILES="$(CORNER_LIBS_$(1))" ODB_FILE=$(HANDOFF_ODB) SDC_FILE=$(call handoff_sdc,$(MODEL_MODE),$(1)) \
	  SPEF_FILE=$(call handoff_spef,$(1)) LIB_FILE=$$@ LIBRARY_NAME=$(DESIGN)_$(1) THREADS=$(HANDOFF_THREADS) \
	  $$(HANDOFF_PNR) scripts/handoff_model.tcl > $(HANDOFF_WORK)/model_$(1).log 2>&1 \
	  || { tail $(HANDOFF_WORK)/model_$(1).log; exit 1; }
	$$(call clock_stop,model_$(1))

$(call handoff_lib,$(1)): $(HANDOFF_WORK)/model_$(1).lib scripts/handoff_liberty.py
	$(PYTHON) scripts/handoff_liberty.py $$< --corner $(1) --out $$@
endef

# The port budgets count from the mean clock arrival at the registers, which
# is measured in each mode and corner as sign-off does and written as numbers.
define handoff_mode_corner
$(HANDOFF_WORK)/arrival_$(1)_$(2).txt: $(call handoff_spef,$(2)) $(HANDOFF_ODB) constraints/$(1).sdc \
		constraints/common.sdc scripts/handoff_arrival.tcl
	$$(call clock_start,arrival_$(1)_$(2))
	LIB_FILES="$(CORNER_LIBS_$(2))" ODB_FILE=$(HANDOFF_ODB) SDC_FILE=constraints/$(1).sdc \
	  SPEF_FILE=$(call handoff_spef,$(2)) ARRIVAL_FILE=$$@ THREADS=$(HANDOFF_THREADS) \
	  $$(HANDOFF_PNR) scripts/handoff_arrival.tcl > $(HANDOFF_WORK)/arrival_$(1)_$(2).log 2>&1 \
	  || { tail $(HANDOFF_WORK)/arrival_$(1)_$(2).log; exit 1; }
	$$(call clock_stop,arrival_$(1)_$(2))

$(call handoff_sdc,$(1),$(2)): $(HANDOFF_WORK)/arrival_$(1)_$(2).txt constraints/$(1).sdc constraints/common.sdc \
		scripts/handoff_sdc.py
	$(PYTHON) scripts/handoff_sdc.py constraints/$(1).sdc --arrivals $$< --mode $(1) --corner $(2) --out $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode_corner,$(mode),$(corner)))))

# CELL LISTS
$(HANDOFF_CELLS) $(HANDOFF_DONT_USE) &: $(HANDOFF_POWER_NETLIST) flow/dont_use.txt scripts/handoff_cells.py
	$(call clock_start,cells)
	$(PYTHON) scripts/handoff_cells.py $(HANDOFF_POWER_NETLIST) --lef $(filter-out %.tlef,$(HANDOFF_LEFS)) \
	  --dont-use flow/dont_use.txt --cells-out $(HANDOFF_CELLS) --dont-use-out $(HANDOFF_DONT_USE)
	$(call clock_stop,cells)

# CORRELATION
# The figures of make rc-correlation and make wns-correlation are copied, not
# made here, and must be newer than the database.
$(HANDOFF_CORRELATION): $(HANDOFF_ODB) FORCE
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/handoff_correlation.py --database $(HANDOFF_ODB) --rc $(RC_DIR)/correlation.json \
	  --rc-fast $(RC_DIR)/correlation_fast.json --wns $(WNS_CORRELATION) --out $(HANDOFF_WORK)/correlation.json
	cmp -s $(HANDOFF_WORK)/correlation.json $@ || cp $(HANDOFF_WORK)/correlation.json $@

# MANIFEST
HANDOFF_VIEWS = \
	gds $(HANDOFF_GDS) 6_final.gds+sram_gds \
	lef $(HANDOFF_LEF) 6_final.odb \
	$(foreach corner,$(HANDOFF_CORNERS),liberty_$(corner) $(call handoff_lib,$(corner)) 6_final.odb+extraction) \
	netlist $(HANDOFF_NETLIST) 6_final.odb \
	netlist_pg $(HANDOFF_POWER_NETLIST) 6_final.odb \
	$(foreach corner,$(HANDOFF_CORNERS),spef_$(corner) $(call handoff_spef,$(corner)) extraction) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  sdc_$(mode)_$(corner) $(call handoff_sdc,$(mode),$(corner)) constraints+6_final.odb)) \
	dont_use $(HANDOFF_DONT_USE) flow/dont_use.txt \
	cells $(HANDOFF_CELLS) 6_final.odb \
	correlation $(HANDOFF_CORRELATION) rc-correlation+wns-correlation

HANDOFF_FILES = $(foreach index,$(shell seq 2 3 $(words $(HANDOFF_VIEWS))),$(word $(index),$(HANDOFF_VIEWS)))

$(HANDOFF_MANIFEST): $(HANDOFF_FILES) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py $(foreach index,$(shell seq 1 3 $(words $(HANDOFF_VIEWS))),\
	  --view $(wordlist $(index),$(shell expr $(index) + 2),$(HANDOFF_VIEWS))) --out $@

handoff: $(HANDOFF_MANIFEST)
	@cat $(sort $(wildcard $(HANDOFF_WORK)/times/*.txt))

# CROSS-CHECK OF THE VIEWS
# Ports agree in every view, LEF pins lie where the flow's pin script puts
# them, and the models' port slacks match flat timing of the final netlist
# with the hand-off SPEF and SDC at each corner.
CHECK_VIEWS_DIR = $(HANDOFF_WORK)/check

# The model's table lookup and lumped pin loads put its port slacks up to
# 23 ps from flat timing on the layout of record (10 ps at the fast corner).
# 50 ps allows twice that and still catches a model of the wrong corner,
# which is off by over a nanosecond.
CHECK_VIEWS_TOLERANCE := 0.05
CHECK_VIEWS_INPUTS := adc_*
CHECK_VIEWS_OUTPUTS := fft_*
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(mode),$(corner))))

$(CHECK_VIEWS_DIR)/pins.txt: $(HANDOFF_ODB) flow/pins.tcl scripts/handoff_check_pins.tcl
	@mkdir -p $(dir $@)
	ODB_FILE=$(HANDOFF_ODB) PINS_TCL=flow/pins.tcl PINS_FILE=$@ \
	  $(HANDOFF_PNR) scripts/handoff_check_pins.tcl > $(CHECK_VIEWS_DIR)/pins.log 2>&1 || { tail $(CHECK_VIEWS_DIR)/pins.log; exit 1; }

# The model is timed in a top that holds it once, with the same SDC.
define check_views_corner
$(CHECK_VIEWS_DIR)/flat_$(1).txt: $(HANDOFF_NETLIST) $(call handoff_spef,$(1)) $(call handoff_sdc,$(MODEL_MODE),$(1)) \
		scripts/handoff_check_timing.tcl
	@mkdir -p $(CHECK_VIEWS_DIR)
	$$(call clock_start,check_flat_$(1))
	LEF_FILES="$(HANDOFF_LEFS)" LIB_FILES="$(CORNER_LIBS_$(1))" NETLIST_FILE=$(HANDOFF_NETLIST) TOP=$(DESIGN) \
	  SDC_FILE=$(call handoff_sdc,$(MODEL_MODE),$(1)) SPEF_FILE=$(call handoff_spef,$(1)) REPORT_FILE=$$@ \
	  INPUTS='$(CHECK_VIEWS_INPUTS)' OUTPUTS='$(CHECK_VIEWS_OUTPUTS)' \
	  $$(HANDOFF_PNR) scripts/handoff_check_timing.tcl > $(CHECK_VIEWS_DIR)/flat_$(1).log 2>&1 \
	  || { tail $(CHECK_VIEWS_DIR)/flat_$(1).log; exit 1; }
	$$(call clock_stop,check_flat_$(1))

$(CHECK_VIEWS_DIR)/model_$(1).txt: $(call handoff_lib,$(1)) $(call handoff_sdc,$(MODEL_MODE),$(1)) \
		scripts/handoff_check_timing.tcl scripts/check_views.py
	@mkdir -p $(CHECK_VIEWS_DIR)
	$$(call model_timing,$(1),$(call handoff_lib,$(1)),$$@)
endef

# corner, Liberty model, report
define model_timing
	$(PYTHON) scripts/check_views.py wrapper $(2) --top $(DESIGN)_model --out $(3:.txt=.v)
	LIB_FILES="$(CORNER_LIBS_$(1)) $(2)" NETLIST_FILE=$(3:.txt=.v) TOP=$(DESIGN)_model \
	  SDC_FILE=$(call handoff_sdc,$(MODEL_MODE),$(1)) REPORT_FILE=$(3) \
	  INPUTS='$(CHECK_VIEWS_INPUTS)' OUTPUTS='$(CHECK_VIEWS_OUTPUTS)' \
	  $(HANDOFF_STA) scripts/handoff_check_timing.tcl > $(3:.txt=.log) 2>&1 || { tail $(3:.txt=.log); exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call check_views_corner,$(corner))))

CHECK_VIEWS_INPUT_FILES = $(CHECK_VIEWS_DIR)/pins.txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(CHECK_VIEWS_DIR)/flat_$(corner).txt $(CHECK_VIEWS_DIR)/model_$(corner).txt)

# view files, then timing reports: LEF, Liberty models, netlist, SDC files, timing triples
check_views = $(PYTHON) scripts/check_views.py check --lef $(1) --liberty $(2) --netlist $(3) --sdc $(4) \
	--pins $(CHECK_VIEWS_DIR)/pins.txt --tolerance $(CHECK_VIEWS_TOLERANCE) $(foreach triple,$(5),--timing $(subst :, ,$(triple)))
CHECK_VIEWS_TIMING = $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(CHECK_VIEWS_DIR)/flat_$(corner).txt:$(CHECK_VIEWS_DIR)/model_$(corner).txt)
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lib,$(corner)))

# The abstract must keep the last release's outline, pins, pin order,
# shapes and obstructions: release 1.4's for the full product, which are
# those of releases 1.2 and 1.3 too, and release 1.0's for the derivative.
# Only the pins' antenna figures, which follow the layout's port nets, may
# differ.
ifeq ($(SUFFIX),)
RELEASE_LEF_COMMIT := e22fffa
RELEASE_LEF_NAME := release-1.4
else
RELEASE_LEF_COMMIT := b9bd5c7
RELEASE_LEF_NAME := release-512-1.0
endif
RELEASE_LEF = $(CHECK_VIEWS_DIR)/$(RELEASE_LEF_NAME).lef

$(RELEASE_LEF):
	@mkdir -p $(CHECK_VIEWS_DIR)
	git show $(RELEASE_LEF_COMMIT):$(VIEWS_DIR)/$(DESIGN).lef > $@

check-views: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_NETLIST) $(HANDOFF_SDCS) $(CHECK_VIEWS_INPUT_FILES) $(RELEASE_LEF)
	$(call check_views,$(HANDOFF_LEF),$(HANDOFF_LIBS),$(HANDOFF_NETLIST),$(HANDOFF_SDCS),$(CHECK_VIEWS_TIMING))
	$(PYTHON) scripts/lef_compare.py $(RELEASE_LEF) $(HANDOFF_LEF) > $(CHECK_VIEWS_DIR)/release-lef.txt \
	  || { tail -5 $(CHECK_VIEWS_DIR)/release-lef.txt; exit 1; }
	@grep -E '^(PASS|[0-9]+ pins)' $(CHECK_VIEWS_DIR)/release-lef.txt

# BAD VIEWS
# The check must fail on each: a pin on the wrong edge, a port missing from
# one model, an arc 1 ns off, a port name that matches nothing, a missing view.
VIEWS_SELFTEST_DIR = $(HANDOFF_WORK)/selftest
SLOW_CORNER := $(firstword $(HANDOFF_CORNERS))
views_expect_fail = @if $(1) > $(VIEWS_SELFTEST_DIR)/$(2).log 2>&1; then echo "$(2): passed a bad input"; exit 1; \
	else tail -3 $(VIEWS_SELFTEST_DIR)/$(2).log; echo "$(2): failed as it must"; fi

check-views-selftest: check-views
	@mkdir -p $(VIEWS_SELFTEST_DIR)
	$(PYTHON) scripts/handoff_bad_views.py move-pin $(HANDOFF_LEF) --out $(VIEWS_SELFTEST_DIR)/moved_pin.lef
	$(call views_expect_fail,$(call check_views,$(VIEWS_SELFTEST_DIR)/moved_pin.lef,$(HANDOFF_LIBS),$(HANDOFF_NETLIST),\
		$(HANDOFF_SDCS),$(CHECK_VIEWS_TIMING)),moved-pin)
	$(call views_expect_fail,$(PYTHON) scripts/lef_compare.py $(RELEASE_LEF) $(VIEWS_SELFTEST_DIR)/moved_pin.lef,moved-pin-release)
	$(PYTHON) scripts/handoff_bad_views.py drop-port $(call handoff_lib,$(SLOW_CORNER)) --out $(VIEWS_SELFTEST_DIR)/dropped_port.lib
	$(call views_expect_fail,$(call check_views,$(HANDOFF_LEF),$(VIEWS_SELFTEST_DIR)/dropped_port.lib \
		$(filter-out $(call handoff_lib,$(SLOW_CORNER)),$(HANDOFF_LIBS)),$(HANDOFF_NETLIST),$(HANDOFF_SDCS),$(CHECK_VIEWS_TIMING)),dropped-port)
	$(PYTHON) scripts/handoff_bad_views.py shift-arc $(call handoff_lib,$(SLOW_CORNER)) --pin 'adc_' --arc setup_rising --shift 1.0 \
		--out $(VIEWS_SELFTEST_DIR)/shifted_arc.lib
	$(call model_timing,$(SLOW_CORNER),$(VIEWS_SELFTEST_DIR)/shifted_arc.lib,$(VIEWS_SELFTEST_DIR)/shifted_arc.txt)
	$(call views_expect_fail,$(call check_views,$(HANDOFF_LEF),$(HANDOFF_LIBS),$(HANDOFF_NETLIST),$(HANDOFF_SDCS),\
		$(SLOW_CORNER):$(CHECK_VIEWS_DIR)/flat_$(SLOW_CORNER).txt:$(VIEWS_SELFTEST_DIR)/shifted_arc.txt),shifted-arc)
	sed 's/get_ports fft_\*/get_ports fast_*/' $(call handoff_sdc,$(MODEL_MODE),$(SLOW_CORNER)) > $(VIEWS_SELFTEST_DIR)/misnamed.sdc
	$(call views_expect_fail,$(call check_views,$(HANDOFF_LEF),$(HANDOFF_LIBS),$(HANDOFF_NETLIST),$(VIEWS_SELFTEST_DIR)/misnamed.sdc,\
		$(CHECK_VIEWS_TIMING)),misnamed-port)
	$(call views_expect_fail,$(call check_views,$(VIEWS_SELFTEST_DIR)/none.lef,$(HANDOFF_LIBS),$(HANDOFF_NETLIST),$(HANDOFF_SDCS),\
		$(CHECK_VIEWS_TIMING)),missing-view)

# COMMITTED VIEWS
# The LEF and the Liberty models are committed under views/, and sign-off
# compares them with a fresh build.
handoff-views: $(HANDOFF_LEF) $(HANDOFF_LIBS)
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_LEF) $(HANDOFF_LIBS) $(VIEWS_DIR)/
