set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Routing here is bound by the channel mouths and the spine, not by detailed routing time.
# The split that speeds detailed routing on flat blocks (0.65 on Metal2, 0.5 on Metal3, 0.15
# above) took those capacities and left about a quarter more overflow at global route than
# one flat reduction.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

# channel mouths
# Every wire of a channel leaves through its mouth, so the router keeps FASTROUTE_MOUTH_RESERVE of
# the mouth's Metal3 and Metal5 tracks free for detailed routing, in one gcell on either side of
# the macro edge. An edge of the congestion report there means a mouth above that share.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach pattern {RM_IHPSG13_1P_512x32_* RM_IHPSG13_1P_512x64_*} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend macros $inst
    }
  }
  set rows [lsort -integer -unique [lmap inst $macros { [$inst getBBox] yMin }]]
  # the floorplan step reads this script before the macros have their places
  if {[llength $rows] != 4} {
    continue
  }
  set left [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
  set right [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
  set height [[[lindex $macros 0] getBBox] dy]
  set core [$block getCoreArea]
  set mouth [expr {($left + $right) / 2 < ([$core xMin] + [$core xMax]) / 2 ? $right : $left}]
  foreach lower {0 2} {
    set region [list [expr {$mouth / double($dbu) - 7.2}] \
      [expr {([lindex $rows $lower] + $height) / double($dbu)}] \
      [expr {$mouth / double($dbu) + 7.2}] \
      [expr {[lindex $rows [expr {$lower + 1}]] / double($dbu)}]]
    foreach layer {Metal3 Metal5} {
      set_global_routing_region_adjustment $region -layer $layer \
        -adjustment $::env(FASTROUTE_MOUTH_RESERVE)
    }
  }
}
