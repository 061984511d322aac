set_thread_count $::env(THREADS)
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
