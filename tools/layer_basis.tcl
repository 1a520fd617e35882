# LAYER-VALUE ESTIMATES, ONE LAYER AT A TIME
# One corner's session on a globally routed database: the router's estimate
# from layer values (no extraction rules) is written with one layer priced at
# a unit value and the others at 0, for a lone-wire factor of 1 and a
# crowded-wire factor of 0, then the other way round, and with both factors
# at 0. The estimate is affine in each layer's value and factors, so the fit
# (scripts/layer_basis_table.py, scripts/wire_fit.py) prices any set of values from these
# estimates. A last estimate with the values of CHECK_VALUES shows whether
# the sum holds.
source [file join [file dirname [info script]] .. scripts corner_session.tcl]
set out $::env(OUT_DIR)
file mkdir $out

set layers {met1 met2 met3 met4}
set unit_c 1e-4
set unit_r 1e-3
foreach via {mcon via via2 via3 via4} {
  set_layer_rc -via $via -resistance 0
}
set_layer_rc -layer li1 -capacitance 0 -resistance 0
set_layer_rc -layer met5 -capacitance 0 -resistance 0

proc price { values } {
  foreach layer $::layers {
    lassign [dict get $values $layer] capacitance resistance lone crowded
    set_layer_rc -layer $layer -capacitance $capacitance -resistance $resistance -crowding [list $lone $crowded]
  }
}

proc write_estimate { name } {
  estimate_parasitics -global_routing -spef_file $::out/$name.spef
  if { ![file exists $::out/$name.spef] } {
    error "no estimate written for $name"
  }
  puts "estimate $name written"
}

# BASIS
foreach layer $layers {
  foreach factors {{0 0} {1 0} {0 1}} name {base lone crowded} {
    set values {}
    foreach other $layers {
      if { $other eq $layer } {
        dict set values $other [list $unit_c $unit_r {*}$factors]
      } else {
        dict set values $other [list 0 0 0 0]
      }
    }
    price $values
    write_estimate ${layer}_$name
  }
}

# CHECK
set values {}
foreach layer $layers value $::env(CHECK_VALUES) {
  dict set values $layer $value
}
price $values
write_estimate check
