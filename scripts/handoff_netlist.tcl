read_db $::env(ODB_FILE)

# Fill, tap and decap cells have no signal pin and are left out of the
# logical netlist; the netlist with supplies keeps every cell for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        set signal 1
        break
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd $::env(POWER_NETLIST_FILE)
