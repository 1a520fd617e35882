foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set_thread_count $::env(THREADS)

# CONSTRAINTS
# The mode's own SDC, as sign-off reads it once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# MEAN ARRIVAL
# Taken with the helper that the mode's SDC sources, so that the numbers are
# the ones that sign-off counts the port budgets from.
set report [open $::env(ARRIVAL_FILE) w]
foreach clock {core_clk ring_clk} {
  puts $report [format "%s %.4f" $clock [mean_clock_arrival $clock]]
}
close $report
