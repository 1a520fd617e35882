# TIE CELL PADDING
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# LAYERS
# met5 carries power only. The reductions here are for the router alone, since
# the placer reads them too and packs cells where they are set earlier.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05

# WIRE ESTIMATE
# From global routing on, wires are priced from the kit's extraction rules of
# the session's one corner, as the routed stage extracts them (runs r16, r17).
source [file join [file dirname [info script]] .. tools grt_estimate.tcl]
