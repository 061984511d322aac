set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A layout whose pins all come fixed from another layout skips the placement that comes before
# this step, and a stitch by location needs placed cells, so they are placed here first.
if {[all_pins_placed]} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source [file join [file dirname [info script]] channel_registers.tcl]

set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength [all_registers -fall_clock [all_clocks] -edge_triggered -cells]]} {
  utl::error FLW 20 "Falling-edge registers would need lockup latches in the chains."
}
array set domain {}
foreach flop $flops {
  set domain([$flop getName]) main
}
foreach clock $::env(SCAN_OWN_CLOCKS) {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL"} {
      utl::error FLW 21 "Register [get_full_name $cell] is not in the database."
    }
    set domain([$inst getName]) $clock
  }
}

# synchronizer first stages
# A first stage is a flop whose D comes straight, or through buffers only, from a flop of
# another clock or from a tie cell (a reset synchronizer). Flops in modules sync_2ff or
# reset_sync count too where the netlist keeps its hierarchy. No chain may end on one.
array set first_stage {}
foreach flop $flops {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set inputs [signal_pins [$inst getMaster] INPUT]
    if {[llength $inputs] == 0} {
      set first_stage([$flop getName]) 1
      break
    }
    if {[info exists domain([$inst getName])]} {
      if {$domain([$inst getName]) ne $domain([$flop getName])} {
        set first_stage([$flop getName]) 1
      }
      break
    }
    if {[llength $inputs] != 1 || [llength [signal_pins [$inst getMaster] OUTPUT]] != 1} {
      break
    }
    set net [[$inst findITerm [lindex $inputs 0]] getNet]
  }
}
foreach module_inst [$block getModInsts] {
  if {[regexp {^(sync_2ff|reset_sync)} [[$module_inst getMaster] getName]]} {
    foreach inst [[$module_inst getMaster] getInsts] {
      if {[info exists domain([$inst getName])]} {
        set net [[$inst findITerm D] getNet]
        set source [expr {$net eq "NULL" ? "NULL" : [driver $net]}]
        if {$source eq "NULL" || [$source getInst] ni [[$module_inst getMaster] getInsts]} {
          set first_stage([$inst getName]) 1
        }
      }
    }
  }
}

# chain ports
set chain_count 0
while {[$block findBTerm "$::env(SCAN_IN_PORT)\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"] eq "NULL"} {
    utl::error FLW 22 "No $::env(SCAN_OUT_PORT)\[$chain\] for $::env(SCAN_IN_PORT)\[$chain\]."
  }
}

# Chain order follows the placement. A chain takes a strip of the core with an equal share
# of the flops. It climbs the strip's west half in bands of four rows, snaking east and west,
# and comes back down its east half, so both of its ends lie near the south edge where the
# scan ports are placed.
proc snake {flops band upward} {
  set points {}
  foreach flop $flops {
    lassign [center $flop] x y
    set level [expr {int(floor($y / $band))}]
    lappend points [list $level $x $flop]
  }
  set order {}
  set levels [lsort -integer -unique [lmap point $points { lindex $point 0 }]]
  if {!$upward} {
    set levels [lreverse $levels]
  }
  set east [expr {!$upward}]
  foreach level $levels {
    set row [lsearch -all -inline -integer -index 0 $points $level]
    set row [lsort -real -index 1 [expr {$east ? "-decreasing" : "-increasing"}] $row]
    foreach point $row {
      lappend order [lindex $point 2]
    }
    set east [expr {!$east}]
  }
  return $order
}

set own_clocks {}
foreach clock $::env(SCAN_OWN_CLOCKS) {
  set members {}
  foreach flop $flops {
    if {$domain([$flop getName]) eq $clock} {
      lappend members $flop
    }
  }
  if {[llength $members]} {
    lappend own_clocks $clock
    set own($clock) $members
  }
}
set main {}
foreach flop $flops {
  if {$domain([$flop getName]) eq "main"} {
    lappend main $flop
  }
}
set main_chains [expr {$chain_count - [llength $own_clocks]}]
if {$main_chains < 1} {
  utl::error FLW 23 "$chain_count chains cannot give [llength $own_clocks] clocks chains\
    of their own."
}

# Flops in a channel between macro rows form one loop, in along one pin edge from the mouth
# and out along the other, so their chain crosses the mouth twice. Chains that snaked across
# the whole core in bands entered and left the channels at every band.
proc channel_loops {block flops} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
  set hit {}
  set stub {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_512x32_* $name]} {
      lappend hit $inst
    } elseif {[string match RM_IHPSG13_1P_512x64_* $name]} {
      lappend stub $inst
    }
  }
  set loops {}
  foreach macros [list $hit $stub] {
    set rows [lsort -integer -unique [lmap inst $macros { [$inst getBBox] yMin }]]
    set left [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
    set right [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
    set height [[[lindex $macros 0] getBBox] dy]
    set mouth [expr {($left + $right) / 2.0 / $dbu < $centre_x ? $right : $left}]
    foreach lower {0 2} {
      set bottom [expr {[lindex $rows $lower] + $height}]
      set top [lindex $rows [expr {$lower + 1}]]
      set middle [expr {($bottom + $top) / 2.0 / $dbu}]
      set inward {}
      set outward {}
      foreach flop $flops {
        lassign [center $flop] x y
        if {$x * $dbu < $left || $x * $dbu > $right || $y * $dbu < $bottom || $y * $dbu > $top} {
          continue
        }
        set distance [expr {abs($x - $mouth / double($dbu))}]
        if {$y < $middle} {
          lappend inward [list $distance $flop]
        } else {
          lappend outward [list $distance $flop]
        }
      }
      set order [concat [lmap item [lsort -real -index 0 $inward] { lindex $item 1 }] \
        [lmap item [lsort -real -decreasing -index 0 $outward] { lindex $item 1 }]]
      if {[llength $order]} {
        lappend loops [list [expr {$mouth / double($dbu)}] $middle $order]
      }
    }
  }
  return $loops
}

set loops [channel_loops $block $main]
array unset in_loop
foreach loop $loops {
  foreach flop [lindex $loop 2] {
    set in_loop($flop) 1
  }
}
set rest {}
foreach flop $main {
  if {![info exists in_loop($flop)]} {
    lappend rest $flop
  }
}

# Each loop joins the chain whose strip holds its mouth, after that chain's flop nearest the
# mouth, and the chain takes that many fewer flops from its strip.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
array unset chain_loops
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set chain_loops($chain) {}
}
foreach loop $loops {
  set chain [expr {min($main_chains - 1, int(([lindex $loop 0] - $core_left) / $core_width * $main_chains))}]
  lappend chain_loops($chain) $loop
}

set band [expr {4 * $row_height}]
set by_x [lsort -real -index 0 [lmap flop $rest { list [lindex [center $flop] 0] $flop }]]
set chains {}
set start 0
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set size [expr {($chain + 1) * [llength $main] / $main_chains - $chain * [llength $main] / $main_chains}]
  foreach loop $chain_loops($chain) {
    set size [expr {$size - [llength [lindex $loop 2]]}]
  }
  if {$size < 2} {
    utl::error FLW 25 "The channel loops of chain $chain hold more than its share of flops."
  }
  set end [expr {$chain == $main_chains - 1 ? [llength $by_x] : $start + $size}]
  set strip [lmap item [lrange $by_x $start [expr {$end - 1}]] { lindex $item 1 }]
  set half [expr {[llength $strip] / 2}]
  set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [snake [lrange $strip $half end] $band 0]]
  foreach loop $chain_loops($chain) {
    lassign $loop mouth_x mouth_y members
    set nearest 0
    set best Inf
    for {set index 0} {$index < [llength $order]} {incr index} {
      lassign [center [lindex $order $index]] x y
      set distance [expr {abs($x - $mouth_x) + abs($y - $mouth_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    set order [linsert $order [expr {$nearest + 1}] {*}$members]
  }
  lappend chains $order
  set start $end
}
foreach clock $own_clocks {
  lappend chains [snake $own($clock) $band 1]
}

# no chain ends on a synchronizer's first stage
set fixed {}
foreach order $chains {
  set last [expr {[llength $order] - 1}]
  set keep $last
  while {$keep >= 0 && [info exists first_stage([[lindex $order $keep] getName])]} {
    incr keep -1
  }
  if {$keep < 0} {
    utl::error FLW 24 "A chain holds only synchronizer first stages."
  }
  if {$keep != $last} {
    set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]
  }
  lappend fixed $order
}
set chains $fixed

# stitch
set buffer [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
set buffer_in [lindex [signal_pins $buffer INPUT] 0]
set buffer_out [lindex [signal_pins $buffer OUTPUT] 0]

proc place_near {inst x y} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain clock flops first last"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set previous [port_net $block "$::env(SCAN_IN_PORT)\[$chain\]"]
  set link 0
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_link$link"]
      $q connect $previous
    }
    incr link
  }

  # The scan output was tied low; a buffer from the last flop takes the tie cell's place.
  set out_net [port_net $block "$::env(SCAN_OUT_PORT)\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[llength [signal_pins [$tie getMaster] INPUT]] == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer "scan_out${chain}_buffer"]
  [$out_buffer findITerm $buffer_in] connect $previous
  [$out_buffer findITerm $buffer_out] connect $out_net
  place_near $out_buffer {*}[center [lindex $order end]]

  set clock main
  if {$chain >= $main_chains} {
    set clock [lindex $own_clocks [expr {$chain - $main_chains}]]
  }
  puts $report "$chain $clock [llength $order] [[lindex $order 0] getName]\
    [[lindex $order end] getName]"
}
close $report

# scan enable tree
# The enable's loads, old and new, are split by place into full groups of SCAN_MAX_FANOUT,
# each driven by a buffer at its centre, and the buffers are grouped again until the port
# drives few enough.
proc split_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$wide >= $tall ? 0 : 1}] $points]
  set groups [expr {([llength $points] + $limit - 1) / $limit}]
  set half [expr {$groups / 2 * $limit}]
  concat [split_groups [lrange $points 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $points $half end] $limit]
}

set enable_net [port_net $block $::env(SCAN_ENABLE_PORT)]
set sinks {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    lappend sinks [concat [center [$iterm getInst]] $iterm]
  }
}
foreach flop $flops {
  set iterm [$flop findITerm SCE]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  lappend sinks [concat [center $flop] $iterm]
}
set level 0
set buffers 0
while {[llength $sinks] > $::env(SCAN_MAX_FANOUT)} {
  set next {}
  set index 0
  foreach group [split_groups $sinks $::env(SCAN_MAX_FANOUT)] {
    set name "scan_en_l${level}_$index"
    set net [odb::dbNet_create $block $name]
    set inst [odb::dbInst_create $block $buffer "${name}_buffer"]
    [$inst findITerm $buffer_out] connect $net
    set x 0.0
    set y 0.0
    foreach sink $group {
      [lindex $sink 2] connect $net
      set x [expr {$x + [lindex $sink 0]}]
      set y [expr {$y + [lindex $sink 1]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    place_near $inst $x $y
    lappend next [list $x $y [$inst findITerm $buffer_in]]
    incr index
    incr buffers
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  [lindex $sink 2] connect $enable_net
}

# new buffers onto the supplies
global_connect

utl::info FLW 25 "Stitched [llength $flops] flops into $chain_count chains\
  ([join [lmap order $chains { llength $order }] {, }]), [array size first_stage] synchronizer\
  first stages kept off the chain ends; scan enable tree of $buffers buffers in $level levels."
