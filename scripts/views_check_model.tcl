set corner $::env(VIEWS_CORNER)
set model [expr {[info exists ::env(VIEWS_MODEL)] ? $::env(VIEWS_MODEL) : "func"}]
set view [expr {$model eq "shift" ? "shift_$corner" : $corner}]

read_liberty $::env(VIEWS_DIR)/$::env(VIEWS_DESIGN)_$view.lib
read_verilog $::env(VIEWS_WORK)/wrapper.v
link_design views_wrapper

source [file dirname [info script]]/views_ports.tcl
port_constraints
set model_slacks [port_slacks]

set file [open $::env(VIEWS_WORK)/ports_$view.txt]
set layout [read $file]
close $file

# The model must give the layout's slack on every port path to within 50 ps.
set failed 0
puts "views: model $view, slack in ns"
puts [format "%-14s %-4s %8s %8s %8s" port path layout model change]
dict for {key slack} $layout {
  lassign $key port delay
  set other [dict get $model_slacks $key]
  if {$slack eq "none" || $other eq "none"} {
    puts [format "%-14s %-4s %8s %8s" $port $delay $slack $other]
    if {$slack ne $other} { set failed 1 }
    continue
  }
  set change [expr {$other - $slack}]
  puts [format "%-14s %-4s %8.3f %8.3f %8.3f" $port $delay $slack $other $change]
  if {abs($change) > 0.05} { set failed 1 }
}
exit $failed
