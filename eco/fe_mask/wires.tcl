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

# nets named in a report of the router's check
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

# shapes of a wire, as via or rect with its routing layers and box, and a via's origin
proc wire_shapes {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        lappend shapes [concat via $via [list $layers] $box [$shape getViaXY]]
      } else {
        lappend shapes [concat rect [$shape getTechLayer] [list [[$shape getTechLayer] getName]] $box]
      }
    }
  }
  return $shapes
}

# Steps carry names between sessions, since object ids differ from one database to the next.
proc named_steps {steps} {
  lmap step $steps {
    switch -- [lindex $step 0] {
      path { lreplace $step 1 1 [[lindex $step 1] getName] }
      short - vwire { lreplace $step 2 2 [[lindex $step 2] getName] }
      via - tech_via { lreplace $step 2 2 [[lindex $step 2] getName] }
      iterm {
        set iterm [lindex $step 1]
        list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }
      bterm { list bterm [[lindex $step 1] getName] }
      rule {
        set rule [lindex $step 1]
        list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]
      }
      default { set step }
    }
  }
}

proc object_steps {block steps} {
  set tech [[$block getDataBase] getTech]
  lmap step $steps {
    switch -- [lindex $step 0] {
      path { lreplace $step 1 1 [found [$tech findLayer [lindex $step 1]] layer [lindex $step 1]] }
      short - vwire { lreplace $step 2 2 [found [$tech findLayer [lindex $step 2]] layer [lindex $step 2]] }
      via { lreplace $step 2 2 [found [$block findVia [lindex $step 2]] via [lindex $step 2]] }
      tech_via { lreplace $step 2 2 [found [$tech findVia [lindex $step 2]] via [lindex $step 2]] }
      iterm {
        lassign $step - inst pin
        list iterm [found [[found [$block findInst $inst] instance $inst] findITerm $pin] pin $inst/$pin]
      }
      bterm { list bterm [found [$block findBTerm [lindex $step 1]] port [lindex $step 1]] }
      rule {
        lassign $step - name layer
        set rule [found [$block findNonDefaultRule $name] rule $name]
        list rule [found [$rule getLayerRule [found [$tech findLayer $layer] layer $layer]] rule $name/$layer]
      }
      default { set step }
    }
  }
}

proc found {object kind name} {
  if {$object eq "NULL" || $object eq ""} {
    error "$kind $name is not in the database"
  }
  return $object
}
