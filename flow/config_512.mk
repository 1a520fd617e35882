# The derivative takes the full product's flow and changes only its build
# folder, its memories and its outline.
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
