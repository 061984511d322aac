source [file join [file dirname [info script]] wires.tcl]
set ::eco_scripts [file dirname [file normalize [info script]]]
source [file join $::eco_scripts .. .. tools router_hooks.tcl]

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

# The wires of every net whose pins changed or moved are removed, and the incremental global
# route ends.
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

proc released_unchanged {block before wires} {
  set released {}
  dict for {name pins} [pin_state $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && [dict exists $wires $name]} {
      dict set released $name [dict get $wires $name]
    }
  }
  return $released
}

# held routes
# The router moves released wires aside for the changed nets, whatever their wire type or
# dont_touch. So the changed nets are routed in a second session opened from the DEF, in which
# every other routed net is a special net whose shapes are its wire. Where a new pin has no
# access point, or a route cannot clear a held wire, a window frees the held nets on those
# layers there, and the session runs again. The routes then come back into this database by name.
proc route_held {block before wires report {open {}}} {
  set released [released_unchanged $block $before $wires]
  dict for {name entry} $released {
    lassign $entry data steps
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [wire_data [$net getWire]] ne $data} {
      build_wire $net $steps
    }
  }
  set prefix $::env(RESULTS_DIR)/${report}_held
  write_def $prefix.def
  set check $::env(REPORTS_DIR)/${report}.rpt

  set windows [pin_windows $block $open]
  set routed {}
  file delete -force $prefix.free
  for {set attempt 1} {1} {incr attempt} {
    set file [open $prefix.windows w]
    foreach window $windows {
      puts $file $window
    }
    close $file
    set ::env(ECO_HELD_DEF) $prefix.def
    set ::env(ECO_HELD_WINDOWS) $prefix.windows
    set ::env(ECO_HELD_ROUTES) $prefix.routes
    set ::env(ECO_HELD_REPORT) $::env(REPORTS_DIR)/${report}_held.rpt
    set ::env(ECO_HELD_FREE) $prefix.free
    set log $::env(LOG_DIR)/${report}_held_$attempt.log
    file delete -force $prefix.routes $prefix.routes.free $prefix.routes.unrouted $::env(ECO_HELD_REPORT)
    set failed [catch {exec $::env(ECO_HELD_EXE) -no_init -exit [file join $::eco_scripts held_route.tcl] \
      >& $log}]
    set added [blocked_windows $block $log $prefix.routes.free $::env(ECO_HELD_REPORT) $windows]
    if {![llength $added] && $failed} {
      error "the held route failed with no window to open; see $log"
    }

    # routes back
    # The second session checks spacing to special wires more loosely than to wires, so the
    # routes are checked again here. A violation frees the held nets that it names, and the
    # next session starts from these routes, so that it mends only the violations.
    if {![llength $added]} {
      set file [open $prefix.routes]
      while {[gets $file line] >= 0} {
        lassign $line name steps
        build_wire [found [$block findNet $name] net $name] [object_steps $block $steps]
        dict set routed $name 1
      }
      close $file
      drt::check_drc -output_file $check
      lassign [checked_windows $block $check [dict keys $routed] [expr {[llength $windows] + 1}]] added touched
      if {![llength $added]} {
        break
      }

      # A violation that comes back in the same box with the same held nets frees those nets for
      # good, because the second session's looser check keeps building their released wires
      # again. Their wires are taken off, so that the next session routes them anew.
      set existing [lmap window $windows {lrange $window 1 end}]
      foreach window $added {
        if {[lrange $window 1 end] ni $existing} {
          continue
        }
        foreach name [lindex $window end] {
          set net [$block findNet $name]
          if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }

      # A routed net that meets a violation is routed anew, since the second session may not
      # see that violation again.
      foreach name $touched {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
      set file [open $prefix.free w]
      puts $file [join [dict keys $routed] "\n"]
      close $file
      write_def $prefix.def
    }
    if {$attempt == $::env(ECO_HELD_ATTEMPTS)} {
      error "held route $attempt still meets closed pins or violations; see $log and $check"
    }
    utl::info FLW 63 "Held route $attempt: [llength $added] windows opened."
    set windows [concat $windows $added]
  }

  set moved 0
  dict for {name entry} $released {
    if {[wire_data [[$block findNet $name] getWire]] ne [lindex $entry 0]} {
      incr moved
    }
  }
  utl::info FLW 64 "[dict size $routed] nets routed round the held wires, of which $moved are released nets in [llength $windows] windows."
  foreach window $windows {
    utl::info FLW 65 "Window $window"
  }
}

# Pins of the named cells get their windows at the start, for an edit that adds many cells
# under released wires, since the router names only twenty closed pins a run.
proc pin_windows {block cells} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {int($::env(ECO_HELD_WINDOW_MARGIN) * $dbu)}]
  set windows {}
  foreach inst [$block getInsts] {
    if {![llength [lmap pattern $cells {expr {[string match $pattern [$inst getName]] ? 1 : [continue]}}]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      lappend windows [list window_[expr {[llength $windows] + 1}] {Metal1 Metal2} \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] {}]
    }
  }
  return $windows
}

# A violation that the check finds here frees every net that it names but those just routed,
# and the routed nets that it names are returned too.
proc checked_windows {block report routed count} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {int($::env(ECO_HELD_WINDOW_MARGIN) * $dbu)}]
  set routed_nets [dict create {*}[concat {*}[lmap name $routed {list $name 1}]]]
  set windows {}
  set touched {}
  set file [open $report]
  set sources {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      continue
    }
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source] && [dict exists $routed_nets [string range $source 4 end]]} {
        dict set touched [string range $source 4 end] 1
      }
    }
    set held [lmap source [regexp -all -inline {\S+} $sources] {
      expr {[string match net:* $source] && ![dict exists $routed_nets [string range $source 4 end]]
        ? [string range $source 4 end] : [continue]}
    }]
    set layers [expr {[regexp {^Via(\d)$} $layer -> number] ? [list Metal$number Metal[expr {$number + 1}]] : [list $layer]}]
    lappend windows [list window_[expr {$count + [llength $windows]}] $layers \
      [expr {int($x1 * $dbu) - $margin}] [expr {int($y1 * $dbu) - $margin}] \
      [expr {int($x2 * $dbu) + $margin}] [expr {int($y2 * $dbu) + $margin}] $held]
  }
  close $file
  return [list $windows [dict keys $touched]]
}

# Each pin without an access point gets a window of its pin box on the first two metals, and
# each walled-in pin and each pin of an unrouted net one on the first three. A violation between
# a routed net and held ones frees those held nets, and one among routed nets alone opens its box
# on its metals. All boxes get a margin.
proc blocked_windows {block log free report opened} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {int($::env(ECO_HELD_WINDOW_MARGIN) * $dbu)}]
  set count [llength $opened]
  set existing [lmap window $opened {lrange $window 1 end}]
  set windows {}
  set file [open $log]
  set text [read $file]
  close $file
  set closed [closed_pins $text]
  set unrouted [file rootname $free].unrouted
  if {[file exists $unrouted]} {
    set file [open $unrouted]
    foreach name [split [string trim [read $file]] "\n"] {
      set boxes [lmap iterm [[found [$block findNet $name] net $name] getITerms] {$iterm getBBox}]
      if {![llength $boxes]} {
        continue
      }
      set again 1
      foreach box $boxes {
        set window [list {Metal1 Metal2 Metal3} [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] {}]
        if {$window ni $existing} {
          lappend windows [concat window_[expr {$count + [llength $windows] + 1}] $window]
          set again 0
        }
      }

      # A net that stays unrouted with its pin windows open gets each pin's box on every routing
      # layer with four times the margin, and then, as the last resort, the box of all its pins
      # on every routing layer, which may free hundreds of wires for a long net.
      if {$again} {
        set wide [expr {4 * $margin}]
        foreach box $boxes {
          set window [list {Metal1 Metal2 Metal3 Metal4 Metal5} [expr {[$box xMin] - $wide}] \
            [expr {[$box yMin] - $wide}] [expr {[$box xMax] + $wide}] [expr {[$box yMax] + $wide}] {}]
          if {$window ni $existing} {
            lappend windows [concat window_[expr {$count + [llength $windows] + 1}] $window]
            set again 0
          }
        }
      }
      if {$again} {
        lappend windows [list window_[expr {$count + [llength $windows] + 1}] {Metal1 Metal2 Metal3 Metal4 Metal5} \
          [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $wide}] \
          [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $wide}] \
          [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $wide}] \
          [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $wide}] {}]
      }
    }
    close $file
  }
  dict for {name layers} $closed {
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    set inst [string range $name 0 [expr {$slash - 1}]]
    set pin [string range $name [expr {$slash + 1}] end]
    set box [[found [[found [$block findInst $inst] instance $inst] findITerm $pin] pin $name] getBBox]
    lappend windows [list window_[expr {$count + [llength $windows] + 1}] $layers \
      [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] {}]
  }
  if {![file exists $free] || ![file exists $report]} {
    return $windows
  }
  set file [open $free]
  set free_nets [split [string trim [read $file]] "\n"]
  close $file
  set free_nets [dict create {*}[concat {*}[lmap name $free_nets {list $name 1}]]]
  set file [open $report]
  set sources {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      continue
    }
    set nets [lmap source [regexp -all -inline {\S+} $sources] {
      expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}
    }]
    set routed [lmap name $nets {expr {[dict exists $free_nets $name] ? $name : [continue]}}]
    set held [lmap name $nets {expr {[dict exists $free_nets $name] ? [continue] : $name}}]
    if {![llength $routed]} {
      continue
    }
    if {[regexp {^Via(\d)$} $layer -> number]} {
      set layers [list Metal$number Metal[expr {$number + 1}]]
    } else {
      set layers [list $layer]
    }
    lappend windows [list window_[expr {$count + [llength $windows] + 1}] $layers \
      [expr {int($x1 * $dbu) - $margin}] [expr {int($y1 * $dbu) - $margin}] \
      [expr {int($x2 * $dbu) + $margin}] [expr {int($y2 * $dbu) + $margin}] $held]
  }
  close $file
  return $windows
}

proc route_and_fill {report block before wires {open {}}} {
  route_held $block $before $wires $report $open
  if {[check_antennas -report_file $::env(REPORTS_DIR)/${report}_antennas.log]} {
    error "the held route left antenna violations; see $::env(REPORTS_DIR)/${report}_antennas.log"
  }
  if {![design_is_routed]} {
    error "$report left nets unrouted."
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  report_design_area
}
