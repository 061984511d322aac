proc pin_state {block} {
  set state {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]
    }]]
  }
  return $state
}

# channels and mouths
# The gaps between paired macro rows are the channels. They and their mouths, FLOORPLAN_MOUTH_DEPTH
# into the spine, are kept free of new cells, because the mouths have no wire to spare. The
# legalizer takes no placement blockage, so their free sites are filled while new cells move.
proc channel_boxes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set mouth [expr {int($::env(FLOORPLAN_MOUTH_DEPTH) * $dbu)}]
  set channels {}
  foreach {pattern side} {u_lat_store.g_hit* east u_lat_store.g_stub* west} {
    set boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    if {$side eq "east"} {
      set right [expr {$right + $mouth}]
    } else {
      set left [expr {$left - $mouth}]
    }
    set rows [lsort -integer -unique [lmap box $boxes {lindex $box 1}]]
    foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
      set top [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 1] == $lower ? [lindex $box 3] : 0}}]]
      if {$upper - $top > 10 * $dbu} {
        lappend channels [list $left $top $right $upper $side]
      }
    }
  }
  return $channels
}

proc in_channel {channels x y} {
  foreach box $channels {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return $box
    }
  }
  return ""
}

# The resizer shifts neighbours to make room for its buffers. Released cells that it shifted go
# back to their places, and the buffers are legalized instead.
proc released_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

proc restore_places {block places} {
  set restored 0
  dict for {name place} $places {
    set inst [$block findInst $name]
    lassign $place location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr restored
    }
  }
  utl::info FLW 54 "$restored released cells shifted by the repair went back to their places."
}

# A cell whose pins all lie in one channel, such as a hold buffer between a channel register and
# a macro pin, adds no wire across the mouth, so it may stand in that channel outside its mouth.
proc home_channel {block channels inst} {
  set dbu [$block getDbUnitsPerMicron]
  set mouth [expr {int($::env(FLOORPLAN_MOUTH_DEPTH) * $dbu)}]
  set slack [expr {2 * $dbu}]
  set home ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set box [$other getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set found ""
      foreach channel $channels {
        lassign $channel left bottom right top side
        if {$side eq "east"} {
          set right [expr {$right - $mouth}]
        } else {
          set left [expr {$left + $mouth}]
        }
        if {$x >= $left && $x < $right && $y >= $bottom - $slack && $y < $top + $slack} {
          set found $channel
        }
      }
      if {$found eq "" || ($home ne "" && $found ne $home)} {
        return ""
      }
      set home $found
    }
    if {[llength [$net getBTerms]]} {
      return ""
    }
  }
  return $home
}

# Only the given cells move, each to the nearest free sites outside the channels, or in its home
# channel, with the flow's padding on both sides. The legalizer is the project's own because the
# flow's takes no blockage and treats fill as free space.
proc legalize {block movable} {
  set channels [channel_boxes $block]
  set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set rows {}
  foreach row [$block getRows] {
    set site [[$row getSite] getWidth]
    lassign [$row getOrigin] x0 y0
    dict set rows $y0 [list $x0 $site [$row getSiteCount] [$row getOrient] {}]
  }
  set heights [lsort -integer [dict keys $rows]]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # occupied sites
  set taken {}
  foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    foreach y $heights {
      if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      lassign [dict get $rows $y] x0 site
      set first [expr {([$box xMin] - $x0) / $site}]
      set last [expr {([$box xMax] - $x0 + $site - 1) / $site}]
      dict lappend taken $y [list $first $last]
    }
  }
  foreach y $heights {
    if {![dict exists $taken $y]} {
      dict set taken $y {}
    }
  }
  set mouth [expr {int($::env(FLOORPLAN_MOUTH_DEPTH) * [$block getDbUnitsPerMicron])}]

  foreach name [dict keys $movable] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    lassign [$inst getLocation] want_x want_y
    set width [expr {[[$inst getMaster] getWidth]}]
    set home [home_channel $block $channels $inst]
    set best ""
    foreach y [lsort -command [list apply {{target a b} {
        expr {abs($a - $target) < abs($b - $target) ? -1 : abs($a - $target) > abs($b - $target) ? 1 : 0}}} $want_y] $heights] {
      if {$best ne "" && abs($y - $want_y) >= $best_cost} {
        break
      }
      lassign [dict get $rows $y] x0 site count
      set need [expr {($width + $site - 1) / $site + 2 * $pad}]
      set spans [dict get $taken $y]
      foreach box $channels {
        lassign $box left bottom right top side
        if {$y + $row_height <= $bottom || $y >= $top} {
          continue
        }
        if {$box eq $home} {
          if {$side eq "east"} {
            set left [expr {$right - $mouth}]
          } else {
            set right [expr {$left + $mouth}]
          }
        }
        lappend spans [list [expr {($left - $x0) / $site}] [expr {($right - $x0 + $site - 1) / $site}]]
      }
      set free_start 0
      foreach span [concat [lsort -integer -index 0 $spans] [list [list $count $count]]] {
        lassign $span first last
        set free_end [expr {min($first, $count)}]
        if {$free_end - $free_start >= $need} {
          set lo [expr {$free_start + $pad}]
          set hi [expr {$free_end - $need + $pad}]
          set at [expr {min(max(($want_x - $x0) / $site, $lo), $hi)}]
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
      error "no free sites for $name"
    }
    lassign $best y at need
    lassign [dict get $rows $y] x0 site count orient
    $inst setOrient $orient
    $inst setLocation [expr {$x0 + $at * $site}] $y
    $inst setPlacementStatus PLACED
    dict set taken $y [lsort -integer -index 0 [concat [dict get $taken $y] \
      [list [list [expr {$at - $pad}] [expr {$at + $need - $pad}]]]]]
  }
  check_placement
}

# The wires of every net whose pins changed or moved are removed, and global routing gives those
# nets new guides.
proc reroute_changed {block before} {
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
  global_route -end_incremental -congestion_iterations 0 -allow_congestion
  return $changed
}

# released wires
# The detailed router moves released wires aside to make way for the changed nets, and keeps
# many moves that the final routes do not need. After each route every released net whose pins
# the edit left alone gets its released wire back. Changed nets that then meet a violation are
# routed again round those wires, up to ECO_ROUTE_ROUNDS routes in all, and after the last route
# a released wire that still meets a violation takes the router's wire instead.
proc wire_data {wire} {
  set data {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

# A wire is kept as the steps that build it again, since a copy of a wire cannot be held aside
# in the database.
proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {1} {
    switch -- [set code [$decoder next]] {
      0 { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] }
      1 { lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      3 { lappend steps [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] }
      4 { lappend steps [list point [$decoder getJunctionId] [$decoder getPoint]] }
      5 { lappend steps [list point [$decoder getJunctionId] [$decoder getPoint_ext]] }
      6 { lappend steps [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 { lappend steps [list rect [$decoder getRect]] }
      9 { lappend steps [list iterm [$decoder getITerm]] }
      10 { lappend steps [list bterm [$decoder getBTerm]] }
      11 { lappend steps [list rule [$decoder getRule]] }
      12 { return $steps }
      default { error "unknown wire step $code" }
    }
  }
}

# A path's rule follows it as a step of its own.
proc build_wire {net steps} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength $steps]} {
    return
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set ids {}
  foreach step $steps next [lrange $steps 1 end] {
    set rule [expr {[lindex $next 0] eq "rule" ? [list [lindex $next 1]] : {}}]
    switch -- [lindex $step 0] {
      path {
        lassign $step - layer type
        $encoder newPath $layer $type {*}$rule
      }
      junction {
        lassign $step - junction type
        $encoder newPath [dict get $ids $junction] $type {*}$rule
      }
      short {
        lassign $step - junction layer type
        $encoder newPathShort [dict get $ids $junction] $layer $type {*}$rule
      }
      vwire {
        lassign $step - junction layer type
        $encoder newPathVirtualWire [dict get $ids $junction] $layer $type {*}$rule
      }
      point {
        lassign $step - id coordinates
        dict set ids $id [$encoder addPoint {*}$coordinates]
      }
      via {
        lassign $step - id via
        dict set ids $id [$encoder addVia $via]
      }
      tech_via {
        lassign $step - id via
        dict set ids $id [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}[lindex $step 1]
      }
      iterm {
        $encoder addITerm [lindex $step 1]
      }
      bterm {
        $encoder addBTerm [lindex $step 1]
      }
    }
  }
  $encoder end
}

# The wires are taken before the edit, because the incremental global route may take off parts
# of released wires.
proc released_wires {block} {
  set released {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set released [$net getName] [list [wire_data $wire] [wire_steps $wire]]
    }
  }
  return $released
}

proc violation_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          dict set nets [string range $source 4 end] 1
        }
      }
    }
  }
  close $file
  return $nets
}

proc route_changed {block before wires report} {
  set released {}
  dict for {name pins} [pin_state $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && [dict exists $wires $name]} {
      dict set released $name [dict get $wires $name]
    }
  }
  set check $::env(REPORTS_DIR)/${report}_restored.rpt
  for {set round 1} {1} {incr round} {
    detailed_route -output_drc $::env(REPORTS_DIR)/$report.rpt -verbose 1

    # released wires back
    set routed {}
    dict for {name entry} $released {
      lassign $entry data steps
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL" && [wire_data $wire] eq $data} {
        continue
      }
      dict set routed $name [expr {$wire eq "NULL" ? {} : [wire_steps $wire]}]
      build_wire $net $steps
      if {[wire_data [$net getWire]] ne $data} {
        error "the released wire of $name was not built again exactly"
      }
    }
    drt::check_drc -output_file $check
    set violations [violation_nets $check]
    set changed [lmap name [dict keys $violations] {
      expr {[dict exists $released $name] ? [continue] : $name}
    }]
    if {$round < $::env(ECO_ROUTE_ROUNDS) && [llength $changed]} {
      foreach name $changed {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      utl::info FLW 57 "Route $round: [dict size $routed] released wires back, [llength $changed] changed nets meet them and are routed again."
      continue
    }

    # router's wires where the released ones meet a violation
    set moved [dict size $routed]
    while {[dict size $violations]} {
      set undone 0
      foreach name [dict keys $violations] {
        if {[dict exists $routed $name]} {
          build_wire [$block findNet $name] [dict get $routed $name]
          dict unset routed $name
          incr undone
        }
      }
      if {!$undone} {
        error "[dict size $violations] nets meet violations that no released wire causes; see $check"
      }
      drt::check_drc -output_file $check
      set violations [violation_nets $check]
    }
    utl::info FLW 56 "Route $round: [dict size $routed] of $moved released wires that the router moved are back."
    return
  }
}

proc route_and_fill {report block before wires} {
  route_changed $block $before $wires $report
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/$report.rpt -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${report}_antennas.log
  if {![design_is_routed]} {
    error "$report left nets unrouted."
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  report_design_area
}
