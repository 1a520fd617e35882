# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 6

# LAYOUT
# The stock flow runs on the router in place of openroad; it takes the same
# command line, Tcl and flow variables.
PNR_TOOL := $(shell command -v laypnr)
# A layout repeats exactly only at the same thread count.
PNR_THREADS := 5

# SIMULATION AND EQUIVALENCE
SIM_TOOL := poppy
FOURSTATE_RUN := bash tools/sim_fourstate.sh
BENCH_CASES_RUN := bash tools/bench_cases.sh
LINK_RESET_RUN := bash tools/link_reset_bench.sh
CROSSING_LATENCY_RUN := bash tools/crossing_latency.sh
EQUIV_TOOL := eqcheck

# The placed DEF for sign-off is written from the flow's database.
PNR_RUN = $(PNR_TOOL) -no_init -threads $(PNR_THREADS) -exit
