# REPAIR SETTINGS
# The repairs give setup slack beyond their target back as smaller cells,
# since at 8 ns they otherwise size far more than the target asks.
set_opt_config -spend_slack 1

# Every port keeps a buffer of its own, which sign-off asks; without it the
# derivative's repairs folded ten port buffers into logic (KEEP_PORT_BUFFERS).
if { [info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS) == 1 } {
  set_opt_config -keep_port_buffers 1
}
