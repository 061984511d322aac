set_thread_count $::env(THREADS)

# both corners, so one reference pin serves the two of them
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(VIEWS_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)

foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEWS_[string toupper $corner]_SPEF)
}
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC_FILES) {
  read_sdc $sdc
}

write_sdc $::env(VIEWS_SDC)
