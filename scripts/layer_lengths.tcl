# LOAD
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# LENGTHS
# One estimate a layer, with 1 fF and 1 ohm per um on that layer and nothing
# on the others, gives each net's global-route length there.
set layers {met1 met2 met3 met4}
foreach via {mcon via via2 via3 via4} {
  set_layer_rc -via $via -resistance 0
}
foreach layer $layers {
  foreach other {li1 met1 met2 met3 met4 met5} {
    set value [expr { $other eq $layer ? 1e-3 : 0.0 }]
    set_layer_rc -layer $other -capacitance $value -resistance $value
  }
  estimate_parasitics -global_routing -spef_file $::env(OUT_DIR)/length_$layer.spef
}
