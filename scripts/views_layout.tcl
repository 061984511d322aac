set_thread_count $::env(THREADS)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# netlists
# Cells without a signal pin (fill) stay out of the logical netlist. Antenna diodes stay in it,
# because the parasitics name their pins.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set signals 0
  foreach term [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {$signals == 0} { lappend physical $master }
}
puts "left out of the logical netlist: $physical"
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)

# abstract
# Every layer that the block uses is closed over the whole die, pins aside, so the chip routes
# over it on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
