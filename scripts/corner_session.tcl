# One corner's session on a database (CORNER, LIB_FILES, ODB_FILE), with the
# constraints read as the flow reads them after the tree (SDC_FILE).
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)
