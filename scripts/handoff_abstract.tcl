read_db $::env(ODB_FILE)
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

# PORT NETS
# Every port with the cell pins on its net, for the antenna figures.
set dump [open $::env(PORTS_FILE) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $dump [list port [$bterm getName] [$bterm getIoType] [$bterm getSigType] [$net getName]]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    puts $dump [list pin [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$iterm getIoType]]
  }
}
close $dump
