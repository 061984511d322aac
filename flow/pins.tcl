set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Pins on the north and south edges are on Metal4, those on the east edge on Metal3;
# -force_to_die_boundary puts each on the nearest free track of its layer.
set placed {}

# main clock at the southwest corner, beside the chip's clock receiver
place_pin -pin_name clk_main -layer Metal4 -location [list [expr {$core_left + 5}] $die_bottom] \
  -force_to_die_boundary
lappend placed clk_main

# front-end ports on the north edge in chip order, chip 0 at the west end, bit 0 west
set front_end {}
foreach bterm [$block getBTerms] {
  if {[regexp {^fe_data([0-9]+)\[([0-9]+)\]$} [$bterm getName] -> chip bit]} {
    lappend front_end [list $chip $bit [$bterm getName]]
  }
}
set front_end [lsort -integer -index 0 [lsort -integer -index 1 $front_end]]
set pitch [expr {$core_width / [llength $front_end]}]
set index 0
foreach pin $front_end {
  set x [expr {$core_left + ($index + 0.5) * $pitch}]
  place_pin -pin_name [lindex $pin 2] -layer Metal4 -location [list $x $die_top] \
    -force_to_die_boundary
  lappend placed [lindex $pin 2]
  incr index
}

# uplink on the east edge, top end, beside the serializer: up_frame first, then the word
# from its top bit down, ten tracks apart
set uplink {}
foreach bterm [$block getBTerms] {
  if {[regexp {^up_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend uplink [list $bit [$bterm getName]]
  }
}
set uplink [concat up_frame [lmap pin [lsort -integer -decreasing -index 0 $uplink] {
  lindex $pin 1
}]]
set y [expr {$core_top - 4.2}]
foreach pin $uplink {
  place_pin -pin_name $pin -layer Metal3 -location [list $die_right $y] -force_to_die_boundary
  lappend placed $pin
  set y [expr {$y - 4.2}]
}

# every other port on the south edge under the spine, between the two macro blocks, whose
# rows reach down to the south band and the core's edge; the placer picks the spots, so the
# scan ports land near the ends of their chains
set spine_west [expr {$core_left + $::env(FLOORPLAN_COLUMN_GAP)}]
set spine_east $die_right
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  switch -glob -- [$master getName] {
    RM_IHPSG13_1P_512x32_* {
      set spine_west [expr {$core_left + $::env(FLOORPLAN_COLUMN_GAP) + 2 * $width}]
    }
    RM_IHPSG13_1P_512x64_* {
      set spine_east [expr {[$core xMax] / double($dbu) - $width}]
    }
  }
}
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
    lappend south [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $south \
  -region bottom:[expr {$spine_west + 10}]-[expr {$spine_east - 10}]
