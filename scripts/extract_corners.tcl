# EXTRACTION A CORNER
# Sign-off extracts the slow corner with the kit's maximum rules and the fast
# corner with its minimum rules, each in a session of its own. A session that
# loads both corners gets the same by this: each corner's extraction is
# written to DIR as slow.spef or fast.spef and read for that corner alone.
proc extract_corners { slow_rules fast_rules dir } {
  file mkdir $dir
  foreach { corner rules } [list slow $slow_rules fast $fast_rules] {
    if { ![file exists $rules] } {
      error "no extraction rules for the $corner corner: $rules"
    }
    extract_parasitics -ext_model_file $rules
    write_spef $dir/$corner.spef
  }
  foreach corner { slow fast } {
    read_spef -corner $corner $dir/$corner.spef
  }
}
