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
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    dict set ties ${prefix}_tie_$tie [lrange $inputs $first [expr {$first + $tie_fanout - 1}]]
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
# frees that wire, so each spare takes the nearest free sites that no such wire crosses. The
# legalizer then finds them free and keeps them.
set site_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x0 y0
  dict set site_rows $y0 [list $x0 [[$row getSite] getWidth] [$row getSiteCount]]
}
set row_ys [lsort -integer [dict keys $site_rows]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set closed {}
foreach y $row_ys {
  dict set closed $y {}
}

proc close_box {x1 y1 x2 y2} {
  global closed site_rows row_ys row_height
  set base [lindex $row_ys 0]
  set first [expr {max(0, ($y1 - $base) / $row_height)}]
  set last [expr {($y2 - $base + $row_height - 1) / $row_height - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {$base + $index * $row_height}]
    if {![dict exists $site_rows $y]} {
      continue
    }
    lassign [dict get $site_rows $y] x0 site
    dict lappend closed $y [list [expr {($x1 - $x0) / $site}] [expr {($x2 - $x0 + $site - 1) / $site}]]
  }
}

foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  close_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach box [channel_boxes $block] {
  close_box {*}[lrange $box 0 3]
}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape - - layers x1 y1 x2 y2
    if {[llength [lmap layer $layers {expr {$layer in {Metal1 Metal2} ? 1 : [continue]}}]]} {
      close_box $x1 $y1 $x2 $y2
    }
  }
}
foreach y $row_ys {
  dict set closed $y [lsort -integer -index 0 [dict get $closed $y]]
}

proc clear_spot {inst want_x want_y} {
  global closed site_rows row_ys pad
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach y [lsort -command [list apply {{target a b} {
      expr {abs($a - $target) < abs($b - $target) ? -1 : abs($a - $target) > abs($b - $target) ? 1 : 0}}} $want_y] $row_ys] {
    if {$best ne "" && abs($y - $want_y) >= $best_cost} {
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
        if {$best eq "" || $cost < $best_cost} {
          set best [list $y $at $need]
          set best_cost $cost
        }
      }
      set free_start [expr {max($free_start, $last)}]
    }
  }
  if {$best eq ""} {
    error "no clear sites for [$inst getName]"
  }
  lassign $best y at need
  lassign [dict get $site_rows $y] x0 site
  dict set closed $y [lsort -integer -index 0 [concat [dict get $closed $y] \
    [list [list [expr {$at - $pad}] [expr {$at + $need - $pad}]]]]]
  $inst setLocation [expr {$x0 + $at * $site}] $y
}

# Flip-flops go first, since they are the widest, and a flip-flop's tie cell goes beside it.
foreach cluster $clusters {
  lassign $cluster number x y
  set cells [dict get $spares $number]
  foreach inst [concat [lmap inst $cells {expr {[string match *dfrbp* [[$inst getMaster] getName]] ? $inst : [continue]}}] \
      [lmap inst $cells {expr {[string match *dfrbp* [[$inst getMaster] getName]] || [dict exists $beside [$inst getName]] ? [continue] : $inst}}]] {
    clear_spot $inst $x $y
  }
}
dict for {name flop} $beside {
  clear_spot [$block findInst $name] {*}[$flop getLocation]
}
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
route_and_fill 5_4_spare_drc $block $before $wires spare_*
orfs_write_db $::env(ECO_OUT)
