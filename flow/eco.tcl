source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
# a later round starts from a filled layout
remove_fillers
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
foreach {corner scale} $::env(ECO_CAP_SCALE) {
  read_spef -corner $corner [file rootname $::env(ECO_SPEF)]_$corner.spef
}

set block [ord::get_db_block]

# pins and cells before the repair
proc pin_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
    }]]
  }
  return $state
}
set before [pin_state $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose

# useful skew
# A register that still misses setup, while the paths that leave it have time to spare, gets
# its clock later through a chain of buffers in front of its clock pin. The hold repair that
# follows pads its inputs where the later clock needs it.
set skewed 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  set name [get_full_name $cell]
  set clock_pin [get_pins -quiet $name/CLK]
  set late [find_timing_paths -from $cell -path_delay max -group_path_count 1]
  if {![llength $clock_pin] || ![llength $late]} {
    continue
  }
  set need [expr {$::env(ECO_SETUP_MARGIN) - [get_property $path slack]}]
  if {[get_property [lindex $late 0] slack] < 2 * $need} {
    continue
  }
  for {set step 0} {$step < ceil($need / $::env(ECO_SKEW_STEP))} {incr step} {
    insert_buffer -load_pins $clock_pin -buffer_cell $::env(ECO_SKEW_CELL) \
      -buffer_name skew_${skewed}_$step -net_name skew_${skewed}_$step
  }
  utl::info FLW 43 "Clock of $name delayed by $step buffers."
  incr skewed
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Cells that the repair left alone are locked while the new and resized ones are legalized,
# so that the wires of their neighbours stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# new routes
# The wires of every net whose pins changed or moved are removed, and global routing gives
# those nets new guides.
set changed 0
dict for {name pins} [pin_state $block] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
global_route -end_incremental
utl::info FLW 40 "The ECO changed $changed nets."

# A round also routes the nets that an earlier round left with guides and no wires.
if {$changed || ![design_is_routed]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "The ECO left nets unrouted."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area

orfs_write_db $::env(ECO_OUT)
