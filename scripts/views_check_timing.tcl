set prefix $::env(VIEWS_DIR)/$::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $prefix.v
link_design $::env(VIEWS_DESIGN)
read_spef $prefix\_$corner.spef
report_parasitic_annotation -report_unannotated

# constraint views
# Each mode needs a session of its own, because the written port delays are added to those
# already set.
if {$mode ne "ports"} {
  read_sdc $prefix\_$mode.sdc
  check_setup -verbose
  puts "views: $mode $corner setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
  exit
}

# port slacks for the model check
source [file dirname [info script]]/views_ports.tcl
port_constraints
set view [expr {[info exists ::env(VIEWS_MODEL)] && $::env(VIEWS_MODEL) eq "shift" ? "shift_$corner" : $corner}]
set file [open $::env(VIEWS_WORK)/ports_$view.txt w]
puts $file [port_slacks]
close $file

# wrapper with the block's ports
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {$bit + 1}]
    if {[dict exists $ports $base]} {
      set width [expr {max($width, [lindex [dict get $ports $base] 1])}]
    }
    dict set ports $base [list $direction $width]
  } else {
    dict set ports $name [list $direction 0]
  }
}

set wrapper [open $::env(VIEWS_WORK)/wrapper.v w]
puts $wrapper "module views_wrapper ([join [dict keys $ports] {, }]);"
dict for {name shape} $ports {
  lassign $shape direction width
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $wrapper "  $direction $range$name;"
}
set pins [lmap name [dict keys $ports] { string cat .$name ($name) }]
puts $wrapper "  $::env(VIEWS_DESIGN) u_block ([join $pins {, }]);"
puts $wrapper "endmodule"
close $wrapper
