# The latency store's write, address and capture registers are set in front of the macro
# pins that they drive or read, in the rows along that pin edge, and fixed there for the
# placement that follows. Left to the placer, whose wire model does not see that the macro
# rows block the way, they spread over the spine, the south band and the other channel, and
# each of their nets then crossed a channel mouth once more.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flops wired straight to one macro pin, by macro
proc pin_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $macro && [[$other getMTerm] getName] in {D Q}
          && [string match sg13g2_sdf* [[$cell getMaster] getName]]} {
        lappend flops [list $cell [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
  return $flops
}

# the macro's other flops, such as the lap that a read expects, at the pin flop that they
# meet in one gate
proc unit_flops {macro} {
  set prefix [string range [$macro getName] 0 [string first ".u_sram." [$macro getName]]]
  set block [$macro getBlock]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || [info exists ::pinned([$inst getName])]
        || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set target {}
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL"} {
      foreach sink [$q getITerms] {
        foreach input [[$sink getInst] getITerms] {
          set net [$input getNet]
          if {![$input isInputSignal] || $net eq "NULL" || $net eq $q} {
            continue
          }
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [info exists ::pinned([[$other getInst] getName])]} {
              set box [[$other getInst] getBBox]
              set target [expr {([$box xMin] + [$box xMax]) / 2}]
            }
          }
        }
      }
    }
    if {$target eq ""} {
      set box [$macro getBBox]
      set target [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    lappend flops [list $inst $target]
  }
  return $flops
}

# free places in the rows in front of a pin edge
# Each row keeps a sorted list of taken spans, from the fixed cells that stand in it.
proc row_spans {row fixed} {
  set box [$row getBBox]
  set spans {}
  foreach inst $fixed {
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]
        && [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin]} {
      lappend spans [list [$cell xMin] [$cell xMax]]
    }
  }
  lsort -integer -index 0 $spans
}

proc first_free {spans start width limit} {
  set x $start
  foreach span $spans {
    lassign $span left right
    if {$right <= $x} {
      continue
    }
    if {$left >= $x + $width} {
      break
    }
    set x $right
  }
  expr {$x + $width <= $limit ? $x : -1}
}

proc take {spans left right} {
  lsort -integer -index 0 [concat $spans [list [list $left $right]]]
}

set store_macros {}
foreach inst [$block getInsts] {
  if {[regexp {^RM_IHPSG13_1P_512x(32|64)_} [[$inst getMaster] getName]]} {
    lappend store_macros $inst
  }
}
set fixed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    lappend fixed $inst
  }
}

# Each flop goes to the row and place nearest to its target, a row further costing as much
# as two row heights sideways.
proc place_flops {entries rows} {
  upvar spans spans fixed fixed
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  foreach entry [lsort -integer -index 1 $entries] {
    lassign $entry flop target
    set width [[$flop getMaster] getWidth]
    set best {}
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row_box [[lindex $rows $index] getBBox]
      set origin [$row_box xMin]
      set start [expr {max($origin, $target - $width / 2)}]
      set start [expr {$origin + (($start - $origin + $site_width - 1) / $site_width) * $site_width}]
      set x [first_free $spans($index) $start $width [$row_box xMax]]
      while {$x >= 0 && ($x - $origin) % $site_width} {
        set start [expr {$origin + (($x - $origin) / $site_width + 1) * $site_width}]
        set x [first_free $spans($index) $start $width [$row_box xMax]]
      }
      if {$x < 0} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $target) + 2 * $index * $row_height}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $index $x]
      }
    }
    if {![llength $best]} {
      utl::error FLW 41 "No room for [$flop getName] in front of its macro."
    }
    lassign $best cost index x
    set row [lindex $rows $index]
    $flop setOrient [$row getOrient]
    $flop setLocation $x [[$row getBBox] yMin]
    $flop setPlacementStatus LOCKED
    set spans($index) [take $spans($index) $x [expr {$x + $width}]]
    lappend fixed $flop
    set ::pinned([$flop getName]) 1
  }
}

array unset ::pinned
foreach macro $store_macros {
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] eq "MX"}]
  set edge [expr {$pins_up ? [$box yMax] : [$box yMin]}]

  # the rows of the channel that face this macro's pins, nearest first, and within its span
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set distance [expr {$pins_up ? [$row_box yMin] - $edge : $edge - [$row_box yMax]}]
    if {$distance >= 0 && $distance < $::env(FLOORPLAN_PIN_STRIP) * $dbu} {
      lappend rows [list $row $distance]
    }
  }
  set rows [lmap entry [lsort -integer -index 1 $rows] { lindex $entry 0 }]
  if {![llength $rows]} {
    utl::error FLW 40 "No rows in front of the pins of [$macro getName]."
  }
  array unset spans
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set spans($index) [row_spans [lindex $rows $index] $fixed]
  }

  place_flops [pin_flops $macro] $rows
  place_flops [unit_flops $macro] $rows
}
utl::info FLW 42 "[array size ::pinned] registers fixed in front of the pins of [llength $store_macros] macros."
