read_db $::env(ODB_FILE)
set_thread_count $::env(THREADS)

extract_parasitics -ext_model_file $::env(RULES_FILE)
write_spef $::env(SPEF_FILE)
