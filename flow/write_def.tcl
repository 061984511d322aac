set_thread_count $::env(THREADS)
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)

# netlist of the same stage, for the equivalence proof
write_verilog [file rootname $::env(DEF_FILE)].v
