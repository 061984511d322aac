set_thread_count $::env(THREADS)

# one corner a session, or the fast model takes the slow delays
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# The port budgets count from the clock tree, so the parasitics come before the constraints.
# They are read again afterwards because set_load in the constraints is timed wrongly until then.
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [current_design] $::env(VIEWS_LIB)
