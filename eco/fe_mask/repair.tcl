source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
remove_fillers
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] procs.tcl]
foreach {corner scale} $::env(ECO_CAP_SCALE) {
  read_spef -corner $corner [file rootname $::env(ECO_SPEF)]_$corner.spef
}

set block [ord::get_db_block]
set before [pin_state $block]
set wires [released_wires $block]
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getName]
}

# release skew chains
# The release's useful-skew buffers (skew_*) delay their register's clock by more than its setup
# needs, and took one clock past the insertion limit. Each round removes the first stage of a
# chain if setup into its register keeps the margin without that stage's delay.
set first_stages {}
foreach buffer [get_cells -quiet skew_*] {
  set input [get_pins -of_objects $buffer -filter "direction == input"]
  set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {![string match skew_* [get_full_name [get_cells -of_objects $driver]]]} {
    lappend first_stages $buffer
  }
}
foreach buffer $first_stages {
  set input [get_pins -of_objects $buffer -filter "direction == input"]
  set register $buffer
  while {[string match skew_* [get_full_name $register]]} {
    set output [get_pins -of_objects $register -filter "direction == output"]
    set register [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $output] \
      -filter "direction == input"]]
  }
  set slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $register -filter "direction == input"] {
    set value [get_property $pin slack_max]
    expr {[get_property $pin is_register_clock] || ![string is double -strict $value] ? [continue] : $value}
  }]]
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set delay [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
  set name [get_full_name $buffer]
  if {$slack - $delay < $::env(ECO_SETUP_MARGIN)} {
    utl::info FLW 58 "Skew buffer $name stays: setup slack [format %.3f $slack] ns, its delay [format %.3f $delay] ns."
    continue
  }

  # The buffer and its load are released cells, so dont_touch is lifted for the removal.
  set loads [lmap pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    $block findInst [get_full_name [get_cells -of_objects $pin]]
  }]
  foreach inst [concat [list [$block findInst $name]] $loads] {
    $inst setDoNotTouch 0
  }
  remove_buffers $buffer
  if {[llength [get_cells -quiet $name]]} {
    error "skew buffer $name was not removed"
  }
  foreach inst $loads {
    $inst setDoNotTouch 1
  }
  utl::info FLW 59 "Skew buffer $name removed: setup slack [format %.3f $slack] ns, its delay [format %.3f $delay] ns."
}

# repair
# The released cells carry dont_touch from the patch, so only the ECO's cells are sized and
# only nets are buffered. Global routing keeps its overflow rather than move released wires,
# and the detailed router clears it.
set released_places [released_places $block]

global_route -start_incremental -allow_congestion
repair_design_helper
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose

# useful skew
# A register of the clock that misses setup, while the paths that leave it have time to spare,
# gets its clock later through buffers in front of its clock pin, as in the release. A released
# register is freed from dont_touch only for that insertion, which moves none of its cells. A
# register in a channel is left alone, since its buffers would have to stand outside.
set skewed 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  if {[get_property $path startpoint_clock] ne [get_property $path endpoint_clock]} {
    continue
  }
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
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [in_channel [channel_boxes $block] {*}[$inst getLocation]] ne ""} {
    continue
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  for {set step 0} {$step < ceil($need / $::env(ECO_SKEW_STEP))} {incr step} {
    insert_buffer -load_pins $clock_pin -buffer_cell $::env(ECO_SKEW_CELL) \
      -buffer_name eco_skew_${skewed}_$step -net_name eco_skew_${skewed}_$step
  }
  $inst setDoNotTouch $held
  utl::info FLW 53 "Clock of $name delayed by $step buffers."
  incr skewed
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only the cells that this round added or sized move.
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name] || [dict get $existing $name] ne [[$inst getMaster] getName]} {
    dict set movable $name 1
  }
}
restore_places $block $released_places
legalize $block $movable

set changed [reroute_changed $block $before]
utl::info FLW 52 "The repair round changed $changed nets."
if {$changed || ![design_is_routed]} {
  route_and_fill 5_4_eco_repair_drc $block $before $wires
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
}
orfs_write_db $::env(ECO_OUT)
