foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set_thread_count $::env(THREADS)

# CONSTRAINTS
# The driving cell names the slow library and would be counted into every
# arc of the model, so the hand-off SDC is read without it.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set model_sdc [file rootname $::env(LIB_FILE)].sdc
set sink [open $model_sdc w]
puts -nonewline $sink $text
close $sink
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

write_timing_model -library_name $::env(LIBRARY_NAME) $::env(LIB_FILE)
