# The derivative with chirps of up to 512 samples. Its supplies are fed at
# the core's west and east edges, as the full product's
# (signoff/power_sources_512.toml, written by make power-sources-512).
include = ["signoff/pasig_rxc_512.limits.toml", "signoff/power_sources_512.toml"]
design = "designs/pasig_rxc_512.json"


# A trial layout in another build folder is judged with -D flow=FOLDER.
[vars]
flow = "build/flow_512"

[files]
synth = "$flow/synth/pasig_rxc.v"
def = "$flow/pasig_rxc_final.def"
gds = "$flow/pasig_rxc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SDC_SRAMS = "sky130_sram_1kbyte_1rw1r_32x256_8" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SDC_SRAMS = "sky130_sram_1kbyte_1rw1r_32x256_8" }

# Scan capture: test_mode high and scan_en low for one or two pulses of one
# test clock, with scan_en and the resets switching under their input delay
# (doc/plan.rst, Scan capture).
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { SDC_SRAMS = "sky130_sram_1kbyte_1rw1r_32x256_8" }

# CLOCKS
# The locked clock entries bind in func and shift only. Capture runs both
# clocks at the tester's 25 MHz with the margins of the other modes.
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# PORTS
# The specification budgets the functional ports in func mode. Shift mode
# keeps the same budgets, and the test, clock and reset ports have the same
# driver and load as the others. The functional-mode scan ports get 40% of
# their clock's period, as the SDC gives them, so their budget follows the
# speed grade.
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "fft_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 18.0]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 40]
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
load_ff = 10

# Capture keeps shift's budgets on the functional and scan ports. scan_en
# and the resets are inputs of the test clock in capture, with 16 ns (40%)
# outside as the scan inputs have in shift; the resets change no earlier
# than 2 ns after the edge (doc/plan.rst, Scan capture).
[[timing.port]]
name = "adc_*"
modes = ["capture"]
input_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "fft_*"
modes = ["capture"]
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["capture"]
input_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "ring_out_*"
modes = ["capture"]
output_ns = [0.0, 18.0]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 16.0]
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*_rst_n"
modes = ["capture"]
input_ns = [2.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*_clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*_rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"

# MACROS
# The layout uses a run-time copy of the kit's LEF with an antenna gate area
# on every input pin, which the kit's abstract leaves out.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow_512/platform/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the kit's 0.04 ns slew limit on the SRAM address and mask pins is removed, since no buffer of the library meets it at ss_100C_1v60 (buf_16 alone at the bare pin gives 0.046 ns rising); a 0.15 ns limit, tighter than the design limit of 0.75 ns, is added on every SRAM input in the flow's run-time Liberty and held by make check-route, with a buffer at each switching input; the timer takes no slew limit on a single pin, so the SDC holds these pins to its design limit"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously in their own domain and at an edge of the link synchronizer in the other, and released through two-flop synchronizers in both domains"

# In capture the tester drives the resets past the synchronizers, as
# inputs of its clock, and they are timed as such (recovery and removal).
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "capture takes both resets from the pins past the synchronizers; the tester changes them 2 to 16 ns after its clock edge, and capture times their recovery and removal at every register"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_req", "u_config_core.cfg_ack", "u_config_core.status_req", "u_config.status_ack"]
reason = "request and acknowledge toggles of the configuration and status handshakes"

# Each request toggle is cleared by the receiving end's link reset, the net
# that clears that end's take and acknowledge (doc/plan.rst, Crossing).
[[crossing]]
scheme = "other"
from = ["u_link_reset_core.held", "u_link_reset_ring.held"]
to = ["u_config.cfg_req", "u_config_core.status_req"]
reason = "the receiving end's link reset clears the sending end's request toggle; it asserts at an edge of the receiving end's clock for the other domain's reset and at once for that end's own, and the same net clears that end's take and acknowledge, and the send stays armed while the clear holds; its release is a recovery path between the clocks bounded at one core_clk period, and the crossing reset testbench places resets of either domain at both ends' loading edges"

[[crossing]]
scheme = "qualified"
from = ["u_config.cfg_data", "u_config.cfg_load", "u_config.cmd_data", "u_config_core.status_data"]
reason = "held by the sender until the acknowledge returns, and taken when the synchronized request toggles"

# DECKS
# The kit's density rules and Magic's rules run too, on a GDS streamed with
# the kit's cells. The block has no fill (doc/integration.rst).
[decks]
density = true
magic = true

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# GOALS
# No release may be worse than the last in placed cells or workload energy
# (release 1.1, run r37), the energy counted outside the 80 mW that the
# SRAMs are allowed, each held to the last release's own figure to the
# report's precision. The chip was given what is left after release 1.0's own
# IR drop, 0.78% on VDD and 0.76% on VSS (doc/integration.rst); sign-off
# gives the worse rail's drop, which is held to the VDD share here, and make
# current-density-512 holds each rail to its own share.
[[goal]]
figure = "energy_pj_per_cycle"
value = "(power_mw - 80) * period_ns"
max = 1934.09

[[goal]]
figure = "cell_area_um2"
max = 1292318.19

[[goal]]
figure = "ir_drop_pct"
max = 0.78

# HAND-OFF VIEWS
# The committed abstract and timing models equal those built from this
# layout, in the derivative's own folders.
[[rebuilt]]
committed = "views/pasig_rxc_512/pasig_rxc.lef"
built = "build/handoff_512/pasig_rxc.lef"

[[rebuilt]]
committed = "views/pasig_rxc_512/pasig_rxc_ss_100C_1v60.lib"
built = "build/handoff_512/pasig_rxc_ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/pasig_rxc_512/pasig_rxc_ff_n40C_1v95.lib"
built = "build/handoff_512/pasig_rxc_ff_n40C_1v95.lib"
