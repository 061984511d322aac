set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# clock port and its net
set port [$block findBTerm $::env(CLOCK_TRUNK_PORT)]
if {$port eq "NULL"} {
  utl::error FLW 20 "No port $::env(CLOCK_TRUNK_PORT) for the clock trunk."
}
set clock_net [$port getNet]
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# spine and south band
# The macros west of the core's centre form the hit block and those east of it the stub
# block. The spine is the gap between them, and the south band lies below the hit block,
# since the stub block stands on the core's edge.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_west [$core xMin]
set spine_east [$core xMax]
set band_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 < $centre_x} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
if {$spine_east <= $spine_west || $band_top <= [$core yMin]} {
  utl::error FLW 21 "No spine or south band between the macros for the clock trunk."
}

# trunk path
# The trunk leaves the port into the middle of the south band, runs east to the spine's
# centre line and north up it to the root at the core's mid-height.
set band_y [expr {([$core yMin] + $band_top) / 2}]
set spine_x [expr {($spine_west + $spine_east) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set entry_x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
set corners [list [list $entry_x $band_y] [list $spine_x $band_y] [list $spine_x $root_y]]

set length [expr {abs($spine_x - $entry_x) + abs($root_y - $band_y)}]
set pitch [expr {$::env(CLOCK_TRUNK_PITCH) * $dbu}]
set segments [expr {max(1, int(ceil($length / double($pitch))))}]
set step [expr {$length / double($segments)}]

# One buffer stands at the band's entry and the rest at equal steps along the path, the
# last of them at the root.
set points {}
for {set index 0} {$index <= $segments} {incr index} {
  set along [expr {$index * $step}]
  set east [expr {abs($spine_x - $entry_x)}]
  if {$along <= $east} {
    lappend points [list [expr {$entry_x + ($spine_x > $entry_x ? 1 : -1) * $along}] $band_y]
  } else {
    lappend points [list $spine_x [expr {$band_y + ($root_y > $band_y ? 1 : -1) * ($along - $east)}]]
  }
}

# sinks off the port net
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# trunk buffers
set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 22 "No cell $::env(CLOCK_TRUNK_CELL) for the clock trunk."
}
set input [lindex [lmap mterm [$master getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { set mterm } else continue
}] 0]
set output [lindex [lmap mterm [$master getMTerms] {
  if {[$mterm getIoType] eq "OUTPUT"} { set mterm } else continue
}] 0]

set prefix $::env(CLOCK_TRUNK_PORT)_trunk
set driven $clock_net
set trunk_insts {}
set index 0
foreach point $points {
  lassign $point x y
  set inst [odb::dbInst_create $block $master ${prefix}_$index]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst getITerm $input] connect $driven
  if {$index < [llength $points] - 1} {
    set net [odb::dbNet_create $block ${prefix}_net_$index]
  } else {
    set net [odb::dbNet_create $block $::env(CLOCK_TRUNK_PORT)_root]
  }
  $net setSigType CLOCK
  [$inst getITerm $output] connect $net
  lappend trunk_insts $inst
  set driven $net
  incr index
}
set root_net $driven

foreach iterm $sinks {
  $iterm connect $root_net
}

foreach inst $trunk_insts {
  set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_nets [lmap inst [lrange $trunk_insts 0 end-1] {
  [[$inst getITerm $output] getNet] getName
}]]

# gated branches
# The placer leaves a clock gate at one end of its registers, which may spread over the
# whole core. Each gate is moved to the middle of its registers, and where they spread
# wider than CLOCK_GATE_SPAN, one copy of the gate is made for each square of that size
# that holds some of them, so that no gated tree is long.
set span [expr {$::env(CLOCK_GATE_SPAN) * $dbu}]
set gated_nets {}
set gate_copies 0
foreach inst [$block getInsts] {
  set gate_master [$inst getMaster]
  if {[$gate_master getName] ni $::env(CLOCK_GATE_CELLS)} {
    continue
  }
  set gated_out [lindex [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
  }] 0]
  if {$gated_out eq ""} {
    continue
  }
  set gated_net [$gated_out getNet]
  set loads [lmap iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }]
  if {![llength $loads]} {
    continue
  }

  set x_min [set y_min 1e12]
  set x_max [set y_max -1e12]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] valid x y
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set squares {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] valid x y
    set key [list [expr {int(($x - $x_min) / $span)}] [expr {int(($y - $y_min) / $span)}]]
    dict lappend squares $key [list $iterm $x $y]
  }

  set copy 0
  dict for {key members} $squares {
    if {$copy == 0} {
      set gate $inst
      set net $gated_net
    } else {
      set gate [odb::dbInst_create $block $gate_master [$inst getName]_copy$copy]
      set net [odb::dbNet_create $block [$gated_net getName]_copy$copy]
      $net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {$iterm eq $gated_out} {
          [$gate getITerm $mterm] connect $net
        } elseif {[$iterm getNet] ne "NULL" && [$mterm getSigType] ni {POWER GROUND}} {
          [$gate getITerm $mterm] connect [$iterm getNet]
        }
      }
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    set x_sum 0
    set y_sum 0
    foreach member $members {
      set x_sum [expr {$x_sum + [lindex $member 1]}]
      set y_sum [expr {$y_sum + [lindex $member 2]}]
    }
    set count [llength $members]
    $gate setLocation [expr {int($x_sum / $count - [$gate_master getWidth] / 2)}] \
      [expr {int($y_sum / $count - [$gate_master getHeight] / 2)}]
    $gate setPlacementStatus PLACED
    lappend gated_nets [$net getName]
    incr copy
  }
}
detailed_placement

# Each gate's own tree is built first. The root's tree is built by the flow and then
# counts the delay behind every gate, which it does not when both are built in one call.
# These trees take buffers only. Right after this hook the flow copies every clock-tree
# inverter out to each of its loads, which turned the leaf inverters of a gated tree into one
# copy per register, all hung on the buffer above (58 on one output).
if {[llength $gated_nets]} {
  set_dont_use $::env(DONT_USE_CELLS)
  clock_tree_synthesis {*}$::env(CTS_ARGS) -buf_list $::env(CLOCK_GATE_TREE_CELLS) -clk_nets $gated_nets
}

# root and other clocks
# Listing the nets keeps the trunk as it stands, so every other clock's port net is
# listed too.
set tree_nets [list [$root_net getName]]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set other [$block findBTerm [get_full_name $source]]
    if {$other ne "NULL" && $other ne $port && [$other getNet] ne "NULL"} {
      lappend tree_nets [[$other getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]

utl::info FLW 23 [format "Clock trunk of %d %s from (%.1f, %.1f) to the root at (%.1f, %.1f) um,\
  %.0f um long; %d gated trees, %d on copies of gates." [llength $trunk_insts] \
  $::env(CLOCK_TRUNK_CELL) \
  [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}] \
  [expr {$spine_x / double($dbu)}] [expr {$root_y / double($dbu)}] \
  [expr {$length / double($dbu)}] [llength $gated_nets] $gate_copies]
