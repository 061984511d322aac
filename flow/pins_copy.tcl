set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pin shapes of the base layout
set def_file $::env(FLOORPLAN_PIN_DEF)
if {![file readable $def_file]} {
  utl::error FLW 30 "No base layout $def_file to take the pins from."
}
set handle [open $def_file]
set text [read $handle]
close $handle

if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
  utl::error FLW 31 "No PINS section in $def_file."
}
if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> def_dbu] || $def_dbu != $dbu} {
  utl::error FLW 32 "$def_file is not in $dbu units per micron."
}

# Each signal pin goes to the centre and size of its shape in the base, so both revisions
# share one pin placement whatever their netlists do to the placer.
set placed 0
foreach entry [split $section ";"] {
  if {![regexp {^\s*-\s+(\S+)} $entry -> name]} {
    continue
  }
  if {[string match "*+ USE POWER*" $entry] || [string match "*+ USE GROUND*" $entry]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry \
          -> layer x1 y1 x2 y2]
      || ![regexp {\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $entry -> x y orient]} {
    utl::error FLW 33 "Pin $name in $def_file has no single placed shape."
  }
  set name [string map {"\\" ""} $name]
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 34 "Pin $name of the base layout is not a port here."
  }

  # shape centre and size after the pin's orientation
  set cx [expr {($x1 + $x2) / 2.0}]
  set cy [expr {($y1 + $y2) / 2.0}]
  set width [expr {abs($x2 - $x1)}]
  set height [expr {abs($y2 - $y1)}]
  switch -- $orient {
    N { set dx $cx; set dy $cy }
    S { set dx [expr {-$cx}]; set dy [expr {-$cy}] }
    W { set dx [expr {-$cy}]; set dy $cx; lassign [list $height $width] width height }
    E { set dx $cy; set dy [expr {-$cx}]; lassign [list $height $width] width height }
    default { utl::error FLW 35 "Pin $name has orientation $orient." }
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x + $dx) / $dbu}] [expr {($y + $dy) / $dbu}]] \
    -pin_size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
  incr placed
}

# every signal port must have been placed
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  utl::error FLW 36 "$def_file places $placed pins for $ports ports."
}
utl::info FLW 37 "Placed $placed pins as in $def_file."
