set_thread_count $::env(ECO_ROUTE_THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] wires.tcl]
source [file join [file dirname [info script]] .. .. tools router_hooks.tcl]

set block [ord::get_db_block]

# windows
# A released net that a window names, or else with a wire on one of its layers in its box, is
# routed with the changed nets, so that a new pin or route that the held wires close off can be
# reached. It keeps its wire unless a changed net cannot go round it.
set windows {}
if {[file exists $::env(ECO_HELD_WINDOWS)]} {
  set file [open $::env(ECO_HELD_WINDOWS)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 7} {
      lappend windows $line
    }
  }
  close $file
}

proc in_window {windows name shape} {
  lassign $shape - - shape_layers x_min y_min x_max y_max
  foreach window $windows {
    lassign $window window layers left bottom right top nets
    if {[llength $nets]} {
      if {$name in $nets} {
        return $window
      }
      continue
    }
    if {$x_max >= $left && $x_min <= $right && $y_max >= $bottom && $y_min <= $top
        && [llength [lmap layer $shape_layers {expr {$layer in $layers ? $layer : [continue]}}]]} {
      return $window
    }
  }
  return ""
}

# Nets that an earlier attempt routed keep their wires as a start, but are not held.
set free_names {}
if {[info exists ::env(ECO_HELD_FREE)] && [file exists $::env(ECO_HELD_FREE)]} {
  set file [open $::env(ECO_HELD_FREE)]
  foreach name [split [string trim [read $file]] "\n"] {
    dict set free_names $name 1
  }
  close $file
}

# held wires
# Every routed signal net outside the windows becomes a special net whose shapes are its wire,
# so that neither router can move it, and both see it as an obstruction.
set held 0
set freed {}
set before {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[dict exists $free_names [$net getName]]} {
    dict set before [$net getName] [list [wire_data $wire] [wire_steps $wire]]
    continue
  }
  set shapes [wire_shapes $wire]
  set window ""
  foreach shape $shapes {
    if {[set window [in_window $windows [$net getName] $shape]] ne ""} {
      break
    }
  }
  if {$window ne ""} {
    dict lappend freed $window [$net getName]
    dict set before [$net getName] [list [wire_data $wire] [wire_steps $wire]]
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    lassign $shape kind object - x_min y_min x_max y_max x y
    if {$kind eq "via"} {
      odb::dbSBox_create $swire $object $x $y NONE
    } else {
      odb::dbSBox_create $swire $object $x_min $y_min $x_max $y_max NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
foreach window $windows {
  set name [lindex $window 0]
  set count [expr {[dict exists $freed $name] ? [llength [dict get $freed $name]] : 0}]
  utl::info FLW 62 "Window $name ([lrange $window 1 end]): $count released nets routed with the changed nets."
}
utl::info FLW 60 "$held released wires held."

# routes of the changed nets
set file [open $::env(ECO_HELD_ROUTES).free w]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    puts $file [$net getName]
  }
}
close $file
global_route -congestion_iterations 30 -allow_congestion
set first [concat {*}[dict values $freed]]
detailed_route -output_drc $::env(ECO_HELD_REPORT) -verbose 1 {*}[first_nets_args $first]

# released wires back
# The router moves freed wires that the changed nets do not need. Each one goes back to its
# released wire unless that meets a violation with a net routed here.
proc routed_violations {block report} {
  drt::check_drc -output_file $report
  set nets {}
  dict for {name -} [violation_nets $report] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets $name 1
    }
  }
  return $nets
}

set moved {}
dict for {name entry} $before {
  lassign $entry data steps
  set net [$block findNet $name]
  if {[wire_data [$net getWire]] ne $data} {
    dict set moved $name [wire_steps [$net getWire]]
    build_wire $net $steps
  }
}
set back [dict size $moved]
while {1} {
  set undone 0
  dict for {name -} [routed_violations $block $::env(ECO_HELD_REPORT)] {
    if {[dict exists $moved $name]} {
      build_wire [$block findNet $name] [dict get $moved $name]
      dict unset moved $name
      incr undone
    }
  }
  if {!$undone} {
    break
  }
}
utl::info FLW 67 "[expr {$back - [dict size $moved]}] of $back freed wires that the router moved keep the router's wire."

set routes [open $::env(ECO_HELD_ROUTES) w]
set unrouted [open $::env(ECO_HELD_ROUTES).unrouted w]
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts $unrouted [$net getName]
    }
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [wire_data $wire]} {
    continue
  }
  puts $routes [list $name [named_steps [wire_steps $wire]]]
  incr routed
}
close $routes
close $unrouted
utl::info FLW 61 "$routed nets routed round the held wires."
