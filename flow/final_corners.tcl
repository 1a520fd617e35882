# EXTRACTION A CORNER
# The stock final report extracts once, with RCX_RULES (the kit's maximum
# rules), and reads that file for every corner, so the fast corner would be
# timed on the slow corner's wires. Sign-off extracts each corner with its own
# rules. The report's one read_spef therefore reads the maximum-rules file for
# the slow corner alone, and the fast corner gets its own extraction with the
# minimum rules, written beside it as 6_final_fast.spef. The wrapper undoes
# itself at its first call.
# The platform names the maximum rules rcx_patterns.rules (flow/platform.py).
proc final_corners_text { path } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}
if { [final_corners_text $::env(RCX_RULES)]
     ne [final_corners_text $::env(PLATFORM_DIR)/rcx_max.rules] } {
  error "the final report's extraction is meant for the slow corner's maximum rules, not $::env(RCX_RULES)"
}
rename ::read_spef ::final_corners_read_spef
proc ::read_spef { args } {
  rename ::read_spef {}
  rename ::final_corners_read_spef ::read_spef
  read_spef -corner slow {*}$args
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_min.rules
  write_spef $::env(RESULTS_DIR)/6_final_fast.spef
  read_spef -corner fast $::env(RESULTS_DIR)/6_final_fast.spef
  puts "final report: slow corner from [lindex $args end], fast corner from 6_final_fast.spef"
}

# DENSITY BOXES
# The partial blockages of PLACE_DENSITY_BOXES guide the placer alone. A DEF
# blockage may not be both soft and partial, and sign-off's reader stops on
# one (DEFPARS-6543), so they are taken out of the final database.
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage isSoft] && [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}
