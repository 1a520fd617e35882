# PORT BUFFERS
# Sign-off wants a buffer or an inverter between every switching port and
# the logic. The derivative's repairs folded some of them into logic or took
# them out (run r35), so those that stand at the ports after the resize step
# are held from here on, at the size that it chose. The ADC inputs' buffers
# stay free, since their window between setup and hold needs their size
# (held, they left 0.07 ns of setup at global route, build k70d).
set block [ord::get_db_block]
set held {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match adc_* [$port getName]] } {
    continue
  }
  set cells [lsort -unique [lmap iterm [$net getITerms] { [$iterm getInst] getName }]]
  if { [llength $cells] != 1 } {
    continue
  }
  set inst [$block findInst [lindex $cells 0]]
  if { [regexp {__(buf|clkbuf|bufbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]] } {
    lappend held [$inst getName]
  }
}
set_dont_touch $held
utl::info FLW 91 "Held [llength $held] port buffers of [llength [$block getBTerms]] ports."
