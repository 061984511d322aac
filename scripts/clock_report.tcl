proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc read_settings {path} {
  set found {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^([A-Z_]+)=(.*)$} $line -> key value]} {
      dict set found $key [string trim $value]
    }
  }
  close $file
  foreach key {TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES} {
    if {![dict exists $found $key]} {
      error "$path has no $key"
    }
  }
  return $found
}

proc measure {} {
  set project [file dirname [file dirname [file normalize [info script]]]]
  set def_file [setting CLOCK_DEF ""]
  set settings [read_settings [setting CLOCK_SETTINGS $project/build/flow/settings.txt]]
  set clock_name [setting CLOCK_NAME clk_main]
  set max_insertion [setting CLOCK_MAX_INSERTION 3.0]
  set max_skew [setting CLOCK_MAX_SKEW 0.6]

  # layout and slow corner
  foreach lef [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] \
                 [dict get $settings ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  foreach lib [dict get $settings SLOW_LIB_FILES] {
    read_liberty $lib
  }
  if {![file readable $def_file]} {
    error "cannot read $def_file"
  }
  read_def $def_file
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$def_file holds no placed design"
  }

  set ::clock_tree_built 1
  read_sdc [setting CLOCK_SDC $project/constraints/func.sdc]
  source [file dirname [file dirname [dict get $settings TECH_LEF]]]/setRC.tcl
  estimate_parasitics -placement
  set clock [get_clocks $clock_name]
  if {![llength $clock]} {
    error "the constraints define no clock $clock_name"
  }

  # sinks: register clock pins and the macros' clock pins
  set sinks [all_registers -clock $clock_name -clock_pins]
  set macro_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_register_clock]} {
        lappend macro_pins $pin
      }
    }
  }
  if {![llength $macro_pins]} {
    error "no macro clock pins in $def_file"
  }

  set arrivals {}
  foreach pin [concat $sinks $macro_pins] {
    set name [get_full_name $pin]
    if {[dict exists $arrivals $name]} {
      continue
    }
    set clocks [lmap other [get_property $pin clocks] { get_name $other }]
    if {$clock_name ni $clocks} {
      error "$name is not reached by $clock_name"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "$name has no arrival"
    }
    dict set arrivals $name $arrival
  }

  # extremes
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $ranked 0 1] early_pin early
  lassign [lrange $ranked end-1 end] late_pin late
  set skew [expr {$late - $early}]
  set macro_times [lmap pin $macro_pins { dict get $arrivals [get_full_name $pin] }]

  puts [format "%s at the slow corner: %d sinks, %d of them macro clock pins" $clock_name \
    [dict size $arrivals] [llength $macro_pins]]
  puts [format "insertion delay %.3f ns at %s (limit %.3f)" $late $late_pin $max_insertion]
  puts [format "earliest arrival %.3f ns at %s" $early $early_pin]
  puts [format "skew %.3f ns (limit %.3f)" $skew $max_skew]
  puts [format "macro clock pins %.3f to %.3f ns" [tcl::mathfunc::min {*}$macro_times] \
    [tcl::mathfunc::max {*}$macro_times]]

  set failed 0
  if {$late > $max_insertion} {
    puts "insertion delay over the limit"
    set failed 1
  }
  if {$skew > $max_skew} {
    puts "skew over the limit"
    set failed 1
  }
  return $failed
}

if {[catch measure result]} {
  puts "CLOCK REPORT ERROR: $result"
  exit 2
}
if {$result} {
  puts "CLOCK REPORT FAILED"
  exit 1
}
puts "CLOCK REPORT PASSED"
exit 0
