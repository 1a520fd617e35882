# LOAD
# Both corners are loaded, as in the flow, because the router's estimate of the
# same routes changes with the number of corners in the session.
if { ![info exists ::env(FAST_LIB_FILES)] || $::env(FAST_LIB_FILES) eq "" } {
  error "FAST_LIB_FILES is not set; the flow's estimate needs both corners"
}
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set out $::env(OUT_DIR)

# Keeps the slow corner's file of an estimate under the given name.
proc keep_slow { name } {
  file rename -force $name\_slow.spef $name.spef
  file delete -force $name\_fast.spef
}

# GLOBAL-ROUTE LENGTHS
# One estimate a layer, with 1 fF and 1 ohm per um on that layer and nothing
# on the others, gives each net's global-route length there. Layer values set
# here also end any estimate from extraction rules.
set layers {met1 met2 met3 met4}
foreach via {mcon via via2 via3 via4} {
  set_layer_rc -via $via -resistance 0
}
foreach layer $layers {
  foreach other {li1 met1 met2 met3 met4 met5} {
    set value [expr { $other eq $layer ? 1e-3 : 0.0 }]
    set_layer_rc -layer $other -capacitance $value -resistance $value
  }
  estimate_parasitics -global_routing -spef_file $out/length_$layer.spef
  keep_slow $out/length_$layer
}

# PLACEMENT LENGTHS
# The same with the wire values of placement, once for horizontal and once
# for vertical wire.
foreach direction {h v} other {v h} {
  set_wire_rc -signal -${direction}_capacitance 1e-3 -${direction}_resistance 1e-3 \
    -${other}_capacitance 0 -${other}_resistance 0
  estimate_parasitics -placement -spef_file $out/placement_length_$direction.spef
  keep_slow $out/placement_length_$direction
}
