set_thread_count $::env(THREADS)
read_db $::env(VIEWS_ODB)

extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
