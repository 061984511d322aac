set block [ord::get_db_block]

# pin table of the released layout
# The pins were frozen with the outline, so every layout places each signal pin at the centre
# and size that the table gives, whatever its netlist does to the placer.
set table_file $::env(FLOORPLAN_PIN_TABLE)
if {![file readable $table_file]} {
  utl::error FLW 40 "No pin table $table_file."
}
set handle [open $table_file]
set lines [split [read $handle] "\n"]
close $handle

set placed 0
set header 1
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {$header} {
    if {$line ne "port,layer,x_um,y_um,width_um,height_um"} {
      utl::error FLW 41 "$table_file has the columns $line."
    }
    set header 0
    continue
  }
  lassign [split $line ","] name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 42 "Pin $name of $table_file is not a port here."
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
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
  utl::error FLW 43 "$table_file places $placed pins for $ports ports."
}
utl::info FLW 44 "Placed $placed pins as in $table_file."
