source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
remove_fillers
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] .. fe_mask procs.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set before [pin_state $block]
set wires [released_wires $block]
set released_set {}
foreach inst [$block getInsts] {
  dict set released_set [$inst getName] 1
}
global_route -start_incremental -allow_congestion

# cluster contents
# Index order fixes the names, spare_<cluster>_<index>, that the hand-off list and a
# metal-only change use.
set kinds {
  sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_1
  sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_a21o_1 sg13g2_mux2_1 sg13g2_xor2_1
  sg13g2_or2_1 sg13g2_buf_4
}
set tie_fanout 8
set ties {}

proc add_inst {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# clusters at the cover's sites
set sites [open $::env(SPARE_SITES)]
set clusters {}
foreach line [split [read $sites] "\n"] {
  if {[string is integer -strict [lindex $line 0]]} {
    lappend clusters [lrange $line 0 2]
  }
}
close $sites
if {![llength $clusters]} {
  error "no cluster sites in $::env(SPARE_SITES)"
}

# A cluster whose site lies in a channel keeps its cells there, outside the mouth, since every
# cell's pins then lie in that channel.
set spares {}
set movable {}
set beside {}
set gate_inputs {}
set gate_ties {}
foreach cluster $clusters {
  lassign $cluster number x y
  set prefix spare_[format %02d $number]
  set inputs {}
  set index 0
  set tie 0
  foreach master $kinds {
    set inst [add_inst $master ${prefix}_$index $x $y]
    dict lappend spares $number $inst
    dict set movable [$inst getName] 1
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend pins [$inst findITerm [$mterm getName]]
      }
    }
    if {[string match *dfrbp* $master]} {
      dict set beside ${prefix}_tie_$tie $inst
      dict set ties ${prefix}_tie_$tie $pins
      incr tie
    } else {
      lappend inputs {*}$pins
    }
    incr index
  }
  dict set gate_inputs $number $inputs
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    dict set ties ${prefix}_tie_$tie {}
    dict lappend gate_ties $number ${prefix}_tie_$tie
    incr tie
  }

  # Every input is tied low, at most eight to a tie cell, the library's fanout limit.
  foreach name [dict keys $ties ${prefix}_tie_*] {
    set cell [add_inst sg13g2_tielo $name $x $y]
    dict set movable $name 1
    set net [odb::dbNet_create $block ${name}_lo]
    [$cell findITerm L_LO] connect $net
    foreach iterm [dict get $ties $name] {
      $iterm connect $net
    }
    dict lappend spares $number $cell
  }
}

# clear sites
# A spare under a released Metal1 or Metal2 wire has no access point, and the held route then
# frees that wire. So each spare takes the nearest free sites that no such wire crosses, unless
# those lie more than 30 um farther from its cluster's site than the nearest free sites. That
# stays below the margins of the distance rule (doc/plan.rst). The legalizer then finds every
# spare on free sites and keeps it there. Only the spares under released wires get pin windows
# before the first route.
set clear_slack_um 30
set site_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x0 y0
  dict set site_rows $y0 [list $x0 [[$row getSite] getWidth] [$row getSiteCount]]
}
set row_ys [lsort -integer [dict keys $site_rows]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set taken {}
set covered {}
foreach y $row_ys {
  dict set taken $y {}
  dict set covered $y {}
}

proc row_spans {x1 y1 x2 y2} {
  global site_rows row_ys row_height
  set base [lindex $row_ys 0]
  set spans {}
  set first [expr {max(0, ($y1 - $base) / $row_height)}]
  set last [expr {($y2 - $base + $row_height - 1) / $row_height - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {$base + $index * $row_height}]
    if {[dict exists $site_rows $y]} {
      lassign [dict get $site_rows $y] x0 site
      lappend spans $y [list [expr {($x1 - $x0) / $site}] [expr {($x2 - $x0 + $site - 1) / $site}]]
    }
  }
  return $spans
}

# taken: placed cells and channel mouths
foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  foreach {y span} [row_spans [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    dict lappend taken $y $span
  }
}
set mouth [expr {int($::env(FLOORPLAN_MOUTH_DEPTH) * [$block getDbUnitsPerMicron])}]
foreach box [channel_boxes $block] {
  lassign $box left bottom right top side
  if {$side eq "east"} {
    set left [expr {$right - $mouth}]
  } else {
    set right [expr {$left + $mouth}]
  }
  foreach {y span} [row_spans $left $bottom $right $top] {
    dict lappend taken $y $span
  }
}

# covered: released Metal1 and Metal2 wires
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape - - layers x1 y1 x2 y2
    if {"Metal1" in $layers || "Metal2" in $layers} {
      foreach {y span} [row_spans $x1 $y1 $x2 $y2] {
        dict lappend covered $y $span
      }
    }
  }
}
foreach y $row_ys {
  dict set taken $y [lsort -integer -index 0 [dict get $taken $y]]
  dict set covered $y [lsort -integer -index 0 [concat [dict get $taken $y] [dict get $covered $y]]]
}

# nearest spot of an instance in the spans of one kind, as {cost y site_index sites}
proc nearest_spot {closed inst want_x want_y} {
  global site_rows row_ys pad
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach y [lsort -command [list apply {{target a b} {
      expr {abs($a - $target) < abs($b - $target) ? -1 : abs($a - $target) > abs($b - $target) ? 1 : 0}}} $want_y] $row_ys] {
    if {$best ne "" && abs($y - $want_y) >= [lindex $best 0]} {
      break
    }
    lassign [dict get $site_rows $y] x0 site count
    set need [expr {($width + $site - 1) / $site + 2 * $pad}]
    set free_start 0
    foreach span [concat [dict get $closed $y] [list [list $count $count]]] {
      lassign $span first last
      set free_end [expr {min($first, $count)}]
      if {$free_end - $free_start >= $need} {
        set at [expr {min(max(($want_x - $x0) / $site, $free_start + $pad), $free_end - $need + $pad)}]
        set cost [expr {abs($x0 + $at * $site - $want_x) + abs($y - $want_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $y $at $need]
        }
      }
      set free_start [expr {max($free_start, $last)}]
    }
  }
  if {$best eq ""} {
    error "no free sites for [$inst getName]"
  }
  return $best
}

proc place_spare {inst want_x want_y slack_um} {
  global taken covered site_rows pad clear_count unclear
  set slack [expr {int($slack_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set free [nearest_spot $taken $inst $want_x $want_y]
  set clear [nearest_spot $covered $inst $want_x $want_y]
  if {[lindex $clear 0] <= [lindex $free 0] + $slack} {
    set spot $clear
    incr clear_count
  } else {
    set spot $free
    lappend unclear [$inst getName]
  }
  lassign $spot cost y at need
  set span [list [expr {$at - $pad}] [expr {$at + $need - $pad}]]
  dict set taken $y [lsort -integer -index 0 [concat [dict get $taken $y] [list $span]]]
  dict set covered $y [lsort -integer -index 0 [concat [dict get $covered $y] [list $span]]]
  lassign [dict get $site_rows $y] x0 site
  $inst setLocation [expr {$x0 + $at * $site}] $y
}

# Flip-flops go first, since they are the widest, and a flip-flop's tie cell goes beside it.
set clear_count 0
set unclear {}
foreach cluster $clusters {
  lassign $cluster number x y
  set cells [dict get $spares $number]
  foreach inst $cells {
    if {[string match *dfrbp* [[$inst getMaster] getName]]} {
      place_spare $inst $x $y $clear_slack_um
    }
  }
  foreach inst $cells {
    if {[[$inst getMaster] getName] ne "sg13g2_tielo" && ![string match *dfrbp* [[$inst getMaster] getName]]} {
      place_spare $inst $x $y $clear_slack_um
    }
  }
}
dict for {name flop} $beside {
  place_spare [$block findInst $name] {*}[$flop getLocation] $clear_slack_um
}

# The gates' inputs go to their tie cells in groups of neighbours, row by row, and each tie cell
# stands at the middle of its group, which keeps the tie nets short.
dict for {number names} $gate_ties {
  set pins [lmap iterm [dict get $gate_inputs $number] {
    set box [$iterm getBBox]
    list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $iterm
  }]
  set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
  foreach name $names {
    set group [lrange $pins 0 [expr {$tie_fanout - 1}]]
    set pins [lrange $pins $tie_fanout end]
    set net [$block findNet ${name}_lo]
    foreach pin $group {
      [lindex $pin 2] connect $net
    }
    set count [llength $group]
    place_spare [$block findInst $name] \
      [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / $count}] \
      [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 0}]] / $count}] $clear_slack_um
  }
}
utl::info FLW 72 "$clear_count of [dict size $movable] spare and tie cells stand where no released Metal1 or Metal2 wire crosses."
legalize $block $movable
dict for {number cells} $spares {
  utl::info FLW 70 "Spare cluster $number: [llength $cells] cells."
}

foreach inst [concat {*}[dict values $spares]] {
  $inst setDoNotTouch 1
}
global_connect

# routes
set changed [reroute_changed $block $before]
utl::info FLW 71 "The spares changed $changed nets."
route_and_fill 5_4_spare_drc $block $before $wires $unclear
orfs_write_db $::env(ECO_OUT)
