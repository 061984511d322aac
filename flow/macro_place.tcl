set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_x [expr {[$core xMin] / double($dbu)}]
set ::core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Every macro edge that faces cells is put on the row and site grid, counted from the
# core origin, which itself lies on the track grids. The macro grid's Metal5 straps are
# then on tracks, and the rows beside a macro are cut at whole rows and sites.
proc snap_up {value pitch} {
  expr {ceil($value / $pitch - 1e-6) * $pitch}
}
proc snap_down {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}

# macros by master and index
array set hit {}
array set stub {}
array set half {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  switch -glob -- [$master getName] {
    RM_IHPSG13_1P_512x32_* {
      regexp {g_hit[^0-9]{0,3}([0-9]+)} $name -> index
      set hit($index) $inst
    }
    RM_IHPSG13_1P_512x64_* {
      regexp {g_stub[^0-9]{0,3}([0-9]+)} $name -> index
      set stub($index) $inst
    }
    RM_IHPSG13_1P_256x64_* {
      regexp {g_half[^0-9]{0,3}([0-9]+)} $name -> index
      set half($index) $inst
    }
    default {
      utl::error FLW 1 "Macro $name of [$master getName] has no place in the floorplan."
    }
  }
}
if {[array size hit] != 8 || [array size stub] != 4 || [array size half] != 2} {
  utl::error FLW 2 "Expected 8 hit, 4 stub and 2 derandomizer macros, found\
    [array size hit], [array size stub] and [array size half]."
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [macro_size $hit(0)] hit_width hit_height
lassign [macro_size $stub(0)] stub_width stub_height
lassign [macro_size $half(0)] half_width half_height

# rows of both blocks
# Rows 0 and 1 share a channel, as do rows 2 and 3. The lower row of a pair is MX with its
# pins up, the upper one R0 with its pins down. Rows are placed on the horizontal track pitch,
# which keeps the macro grid's straps on tracks. A macro is 50.6 rows tall, so at most one of
# its edges can meet the row grid anyway, and the halo cuts the same rows either way.
# Rows 1 and 2 stand back to back, as do row 3 and the derandomizer. Their array n-wells
# reach the facing edges, and the DRC deck sees the macros without the taps that join those
# wells to VDD, so they are kept at least the kit's NW.b1 width (1.8 um) apart.
# The hit block stands on the south band. The stub block's channels carry more wires, so it
# stands on its own, lower band and its channels take what that frees, up to the hit block's
# top, where both derandomizer macros stand.
set channel $::env(FLOORPLAN_CHANNEL)
set well_gap 1.8
set track_pitch [expr {$row_height / 9}]
set macro_height [expr {max($hit_height, $stub_height)}]

proc block_rows {south channel} {
  upvar well_gap well_gap track_pitch track_pitch macro_height macro_height
  set rows {}
  set below $south
  for {set row 0} {$row < 4} {incr row} {
    set space [expr {$row == 0 ? 0 : $row % 2 ? $channel : $well_gap}]
    set y [snap_up [expr {$below + $space}] $track_pitch]
    lappend rows $y
    set below [expr {$y + $macro_height}]
  }
  return $rows
}

set south_band [snap_up $::env(FLOORPLAN_SOUTH_BAND) $row_height]
set row_y [block_rows $south_band $channel]
set block_top [expr {[lindex $row_y 3] + $macro_height}]
set stub_south [snap_up $::env(FLOORPLAN_STUB_SOUTH_BAND) $row_height]
set stub_channel [snap_down [expr {($block_top - $stub_south - 4 * $macro_height - $well_gap) / 2}] \
  $track_pitch]
set stub_row_y [block_rows $stub_south $stub_channel]
while {[lindex $stub_row_y 3] + $macro_height > $block_top + 1e-6} {
  set stub_channel [expr {$stub_channel - $track_pitch}]
  set stub_row_y [block_rows $stub_south $stub_channel]
}
set row_orient {MX R0 MX R0}

# block columns
# The hit block is two columns of 416.64 um at the west edge with FLOORPLAN_COLUMN_GAP
# between them, 843 um wide. The stub block is one column at the east edge.
set hit_column_x [list 0 [snap_up [expr {$hit_width + $::env(FLOORPLAN_COLUMN_GAP)}] $site_width]]
set hit_right [expr {[lindex $hit_column_x 1] + $hit_width}]
set stub_x [snap_down [expr {$core_width - $stub_width}] $site_width]

# Chip order: row r from the south holds chips 2r and 2r+1, the same two chips as stub
# macro r in row r of the stub block. Chip 2r+1 takes the east column beside the spine, chip
# 2r the west column, keeping the west-to-east order of the front-end pins.
proc place_at {inst x y orient} {
  set x [expr {$::core_x + $x}]
  set y [expr {$::core_y + $y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
for {set chip 0} {$chip < 8} {incr chip} {
  set row [expr {$chip / 2}]
  place_at $hit($chip) [lindex $hit_column_x [expr {$chip % 2}]] [lindex $row_y $row] \
    [lindex $row_orient $row]
}
for {set pair 0} {$pair < 4} {incr pair} {
  place_at $stub($pair) $stub_x [lindex $stub_row_y $pair] [lindex $row_orient $pair]
}

# derandomizer
# One macro above each block, pins north (MX) into the north band, its back to the block's
# top row, whose pins face down. The west one stands at the core edge, so the 59 um that the
# hit block is wider widens the spine under the north band; a pocket at the edge would only
# reach the channels over the macros.
set half_y [snap_up [expr {$block_top + $well_gap}] $track_pitch]
place_at $half(0) 0 $half_y MX
place_at $half(1) $stub_x $half_y MX
set north_band [snap_up [expr {$half_y + $half_height}] $row_height]

# blockages
proc block_region {x1 y1 x2 y2 args} {
  create_blockage -region [list [expr {$::core_x + $x1}] [expr {$::core_y + $y1}] \
    [expr {$::core_x + $x2}] [expr {$::core_y + $y2}]] {*}$args
}

# The gap between the hit columns is kept free of cells for north-south wires between the
# two channels.
block_region $hit_width [lindex $row_y 0] [lindex $hit_column_x 1] \
  [expr {[lindex $row_y 0] + $macro_height}]
block_region $hit_width [lindex $row_y 1] [lindex $hit_column_x 1] \
  [expr {[lindex $row_y 2] + $macro_height}]
block_region $hit_width [lindex $row_y 3] [lindex $hit_column_x 1] $block_top

# Each channel's wires fan out at its mouth, so the cells there are thinned.
set mouth $::env(FLOORPLAN_MOUTH_DEPTH)
if {$mouth > 0} {
  foreach lower {0 2} {
    set bottom [expr {[lindex $row_y $lower] + $macro_height}]
    set top [lindex $row_y [expr {$lower + 1}]]
    block_region $hit_right $bottom [expr {$hit_right + $mouth}] $top \
      -max_density $::env(FLOORPLAN_MOUTH_DENSITY)
    set bottom [expr {[lindex $stub_row_y $lower] + $macro_height}]
    set top [lindex $stub_row_y [expr {$lower + 1}]]
    block_region [expr {$stub_x - $mouth}] $bottom $stub_x $top \
      -max_density $::env(FLOORPLAN_MOUTH_DENSITY)
  }
}

# The north band is held under its density limit while the cells spread, apart from the
# derandomizer bands in front of the macros' pins, which hold the derandomizer's registers.
set band_top [snap_up [expr {$half_y + $half_height + $::env(FLOORPLAN_DERAND_BAND)}] $row_height]
set north_density $::env(FLOORPLAN_NORTH_PLACE_DENSITY)
block_region 0 $band_top $half_width $core_height -max_density $north_density
block_region $half_width $north_band $stub_x $core_height -max_density $north_density
block_region $stub_x $band_top $core_width $core_height -max_density $north_density

# The south band under the hit block carries the clock trunk and the wires to the spine, and
# its pins are all under the spine, so other logic is kept out of it while the cells spread.
block_region 0 0 $hit_right $south_band -max_density $::env(FLOORPLAN_CHANNEL_DENSITY)

# A channel's horizontal tracks are all that lead its macros' wires to the spine, so other
# logic is kept out of it while the cells spread. The macros' own registers are fixed at their
# pins by then, and the density over the whole channel is held low.
foreach lower {0 2} {
  foreach rows [list $row_y $stub_row_y] x1 [list 0 $stub_x] x2 [list $hit_right $core_width] {
    set bottom [expr {[lindex $rows $lower] + $macro_height}]
    set top [lindex $rows [expr {$lower + 1}]]
    block_region $x1 $bottom $x2 $top -max_density $::env(FLOORPLAN_CHANNEL_DENSITY)
  }
}

utl::info FLW 3 [format "Hit rows at y = %s um, stub rows at y = %s um, channels %.2f and %.2f\
  um (hit), %.2f and %.2f um (stub), north band from y = %.2f um, spine %.2f um wide." \
  [join [lmap y $row_y { format %.2f $y }] ", "] [join [lmap y $stub_row_y { format %.2f [expr {$y + 0.0}] }] ", "] \
  [expr {[lindex $row_y 1] - [lindex $row_y 0] - $macro_height}] \
  [expr {[lindex $row_y 3] - [lindex $row_y 2] - $macro_height}] \
  [expr {[lindex $stub_row_y 1] - [lindex $stub_row_y 0] - $macro_height}] \
  [expr {[lindex $stub_row_y 3] - [lindex $stub_row_y 2] - $macro_height}] \
  $north_band [expr {$stub_x - $hit_right}]]

# derandomizer registers
# The placer's wire model does not see that the macro rows block the way, and it put the
# derandomizer's line and capture registers in the upper stub channel and along the north
# band, hundreds of um from the macro. Their wires then took about 140 tracks in the stub
# channel's mouth. They are held in a band in front of each derandomizer's pins instead, and
# the placer keeps other cells out of it.
proc pin_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $macro && [[$other getMTerm] getName] in {D Q}
          && [string match sg13g2_sdf* [[$cell getMaster] getName]]} {
        lappend registers $cell
      }
    }
  }
  lsort -unique $registers
}

for {set index 0} {$index < 2} {incr index} {
  set macro $half($index)
  set region [odb::dbRegion_create $block derand_band_$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [[$macro getBBox] xMin] [[$macro getBBox] yMax] \
    [[$macro getBBox] xMax] [expr {round(($::core_y + $band_top) * $dbu)}]
  set group [odb::dbGroup_create $region derand_band_$index]
  set registers [pin_registers $macro]
  foreach register $registers {
    $group addInst $register
  }
  utl::info FLW 4 "[llength $registers] registers of [$macro getName] held within\
    [format %.2f [expr {$band_top - $half_y - $half_height}]] um of its pins."
}
