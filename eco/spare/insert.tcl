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
legalize $block $movable

# A flip-flop, clock included, has a tie cell of its own, which then moves beside it, because a
# flip-flop may find room only some way from its cluster's site.
set movable {}
dict for {name flop} $beside {
  [$block findInst $name] setLocation {*}[$flop getLocation]
  dict set movable $name 1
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
