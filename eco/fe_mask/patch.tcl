source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_1_grt.sdc
remove_fillers
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] procs.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# released cells
# The repair rounds that follow may add and size only the ECO's own cells.
set released [open $::env(ECO_RELEASED) w]
set released_set {}
foreach inst [$block getInsts] {
  puts $released [$inst getName]
  dict set released_set [$inst getName] 1
}
close $released

set before [pin_state $block]
set wires [released_wires $block]

# Global routing keeps its overflow rather than move released wires, and the detailed router
# clears it.
global_route -start_incremental -allow_congestion

# lookups
# Names in the database carry escaped brackets (u_fc_decode.phase\[0\]$_DFF_PP0_).
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set flip_flops {}
foreach inst [$block getInsts] {
  if {[string match *dfrbp* [[$inst getMaster] getName]]} {
    set name [$inst getName]
    dict lappend flip_flops [string range $name 0 [expr {[string first "\$" $name] - 1}]] $inst
  }
}

proc register {name} {
  set found {}
  if {[dict exists $::flip_flops [escaped $name]]} {
    set found [dict get $::flip_flops [escaped $name]]
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] flip-flops"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_of {name} {
  return [pin_net [register $name] Q]
}

# The new registers take the names that synthesis gives the patched RTL, so that the
# equivalence check pairs them.
set synthesized [open $::env(ECO_SYNTH_NETLIST)]
set netlist [read $synthesized]
close $synthesized
proc synthesized_register {netlist name} {
  set names {}
  foreach {line found} [regexp -all -inline -line "^\\s*sg13g2_\\w+\\s+\\\\(\\S+)\\s+\\(" $netlist] {
    if {[string first "$name\$" $found] == 0} {
      lappend names $found
    }
  }
  if {[llength $names] != 1} {
    error "the patched netlist has [llength $names] registers $name"
  }
  return [escaped [lindex $names 0]]
}

# new cells
set new_cells {}
proc add_cell {master name pins} {
  global db block new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc gate {master name pins} {
  set net [add_net ${name}_out]
  foreach mterm [[$::db findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    }
  }
  add_cell $master $name [dict merge $pins [list $output $net]]
  return $net
}

# control side
set address {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend address [output_of "u_ctl_port.access_addr\[$bit\]"]
}
set request [output_of u_ctl_regs.u_req_sync.q]
set acknowledge [output_of u_ctl_regs.ack_level]
set write_enable [output_of u_ctl_port.access_we]

set access [gate sg13g2_nor2b_1 eco_fe_mask_access [list A $acknowledge B_N $request]]
set high_zero [gate sg13g2_nor4_1 eco_fe_mask_high_zero \
  [list A [lindex $address 2] B [lindex $address 3] C [lindex $address 4] D [lindex $address 5]]]
set top_zero [gate sg13g2_nor2_1 eco_fe_mask_top_zero [list A [lindex $address 6] B [lindex $address 7]]]
set low_zero [gate sg13g2_nor2_1 eco_fe_mask_low_zero [list A [lindex $address 0] B [lindex $address 1]]]
set address_3 [gate sg13g2_and4_1 eco_fe_mask_address_3 \
  [list A [lindex $address 0] B [lindex $address 1] C $high_zero D $top_zero]]
set address_0 [gate sg13g2_and3_1 eco_fe_mask_address_0 [list A $low_zero B $high_zero C $top_zero]]
set read_mask [gate sg13g2_and2_1 eco_fe_mask_read [list A $access B $address_3]]
set write_mask [gate sg13g2_and3_1 eco_fe_mask_write [list A $access B $address_3 C $write_enable]]
set read_version [gate sg13g2_and2_1 eco_fe_mask_version [list A $access B $address_0]]

# mask register and its read path
# The read data register takes the old read multiplexer's value ORed with the mask at address
# 0x03, where the old multiplexer gives 0, and with bit 0 of VERSION at address 0x00.
set mask_registers {}
set mask_outputs {}
foreach bit {0 1 2 3 4 5 6 7} {
  set name [synthesized_register $netlist "u_ctl_regs.cfg_fe_mask\[$bit\]"]
  set output [add_net [escaped "u_ctl_regs.cfg_fe_mask\[$bit\]"]]
  set next [add_net eco_fe_mask_next_$bit]
  set register [add_cell sg13g2_sdfrbpq_1 $name [list D $next Q $output]]
  add_cell sg13g2_mux2_1 eco_fe_mask_hold_$bit \
    [list A0 $output A1 [output_of "u_ctl_port.access_wdata\[$bit\]"] S $write_mask X $next]
  lappend mask_registers $register
  lappend mask_outputs $output

  set data [register "u_ctl_regs.access_rdata\[$bit\]"]
  set old [pin_net $data D]
  if {$bit == 0} {
    set old [gate sg13g2_or2_1 eco_fe_mask_version_bit [list A $old B $read_version]]
  }
  [$data findITerm D] disconnect
  set new [gate sg13g2_a21o_1 eco_fe_mask_read_$bit [list A1 $read_mask A2 $output B1 $old]]
  [$data findITerm D] connect $new
}

# front-end side
set strobe [output_of u_fc_decode.strobe]
set phase_0 [output_of "u_fc_decode.phase\[0\]"]
set phase_1 [output_of "u_fc_decode.phase\[1\]"]
set running [output_of u_fc_decode.run]
set phase_clear [gate sg13g2_nor2_1 eco_fe_mask_phase_clear [list A $strobe B $phase_1]]
set take [gate sg13g2_and3_1 eco_fe_mask_take [list A $phase_clear B $phase_0 C $running]]

# wires up the spine
# The mask bits and their load enable leave the control logic for the north band. A strong
# buffer beside the source drives each one up the spine, where no cell has room in the two-class
# revision, to a buffer at the spine's north end above the macro blocks.
set hit_east 0
set stub_west 1e9
set blocks_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match u_lat_store.g_hit* [$inst getName]]} {
    set hit_east [expr {max($hit_east, [$box xMax])}]
  }
  if {[string match u_lat_store.g_stub* [$inst getName]]} {
    set stub_west [expr {min($stub_west, [$box xMin])}]
  }
  if {[string match u_lat_store.* [$inst getName]]} {
    set blocks_top [expr {max($blocks_top, [$box yMax])}]
  }
}
set spine_x [expr {($hit_east + $stub_west) / 2}]
set places {}
set sources {}
proc spine_buffers {name net} {
  global places sources spine_x blocks_top dbu
  set south [gate sg13g2_buf_4 ${name}_south [list A $net]]
  dict set sources ${name}_south $net
  set north [gate sg13g2_buf_2 ${name}_north [list A $south]]
  dict set places ${name}_north [list $spine_x [expr {$blocks_top + 20 * $dbu}]]
  return $north
}
set take_north [spine_buffers eco_fe_mask_take $take]

# port masks and the OR gates behind the front-end input buffers
# A port must reach logic through a buffer, so each OR gate takes the output of the port's input
# buffer and drives what the buffer drove.
set port_registers {}
foreach port {0 1 2 3 4 5 6 7} {
  set mask_north [spine_buffers eco_fe_mask_bit_$port [lindex $mask_outputs $port]]
  set name [synthesized_register $netlist "u_fe_input.port_mask\[$port\]"]
  set output [add_net [escaped "u_fe_input.port_mask\[$port\]"]]
  set next [add_net eco_fe_mask_port_next_$port]
  set register [add_cell sg13g2_sdfrbpq_1 $name [list D $next Q $output]]
  add_cell sg13g2_mux2_1 eco_fe_mask_port_hold_$port [list A0 $output A1 $mask_north S $take_north X $next]
  lappend port_registers $register

  set sum_x 0
  set sum_y 0
  for {set bit 0} {$bit < 16} {incr bit} {
    set buffers {}
    foreach iterm [[[$block findBTerm "fe_data${port}\[$bit\]"] getNet] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match *antenna* $master]} {
        continue
      }
      if {![string match *buf* $master] && ![string match *dlygate* $master]} {
        error "fe_data${port}\[$bit\] drives [[$iterm getInst] getName] without a buffer"
      }
      lappend buffers [$iterm getInst]
    }
    if {[llength $buffers] != 1} {
      error "fe_data${port}\[$bit\] goes to [llength $buffers] input buffers"
    }
    set buffer [lindex $buffers 0]
    set net [pin_net $buffer X]
    lassign [center $buffer] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]

    set masked [add_net eco_fe_mask_data_${port}_$bit]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$load findITerm $load_pin] connect $masked
    }
    add_cell sg13g2_or2_1 eco_fe_mask_or_${port}_$bit [list A $net B $output X $masked]
    dict set places eco_fe_mask_or_${port}_$bit [list $x $y]
  }
  dict set places $name [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]
  dict set places eco_fe_mask_port_hold_$port [list [expr {$sum_x / 16}] [expr {$sum_y / 16}]]
}

# placement targets
# Cells without a target of their own go to the middle of the cells that they connect to. The
# mask registers go beside FE_DELAY's, each with its hold multiplexer, so that the write data
# and the mask bits are the only new wires along the spine and few new cells crowd the read
# multiplexer.
foreach bit {0 1 2 3 4 5 6 7} {
  set place [center [register "u_ctl_regs.cfg_fe_delay\[$bit\]"]]
  dict set places [[lindex $mask_registers $bit] getName] $place
  dict set places eco_fe_mask_hold_$bit $place
}
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[dict exists $::places [$inst getName]]} {
        return [dict get $::places [$inst getName]]
      }
      return [center $inst]
    }
  }
  return ""
}

set unplaced [lmap inst $new_cells {expr {[dict exists $places [$inst getName]] ? [continue] : $inst}}]
while {[llength $unplaced]} {
  set left {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {$neighbour in $new_cells} {
          if {![dict exists $places [$neighbour getName]]} {
            continue
          }
          lassign [dict get $places [$neighbour getName]] x y
        } else {
          lassign [center $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      lappend left $inst
      continue
    }
    dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  if {[llength $left] == [llength $unplaced]} {
    error "[llength $left] new cells have no placed neighbour"
  }
  set unplaced $left
}
dict for {name net} $sources {
  dict set places $name [driver_place $net]
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# legalization
# The new registers take their clock, reset and scan neighbours where they are legalized.
set movable {}
foreach inst $new_cells {
  dict set movable [$inst getName] 1
}
legalize $block $movable

# clock, reset and scan of the new registers
# Each new register joins the scan chain in front of the nearest released register of the
# ungated main clock and takes that register's reset and scan enable. Its clock is the nearest
# leaf of the main tree. Every net that it joins keeps under eight sinks, the library's fanout
# limit, so that no released net needs a repair.
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# A tree net that drives buffers or clock gates as well as registers is no leaf, since its
# registers are clocked early.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_main_root [$net getName]]} {
    continue
  }
  set driver ""
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![string match *dfrbp* [[[$iterm getInst] getMaster] getName]]} {
      set registers_only 0
    }
  }
  if {$registers_only} {
    dict set leaves [$net getName] [list $net $driver [sinks $net]]
  }
}

set anchors {}
dict for {key instances} $flip_flops {
  foreach inst $instances {
    set clock [[$inst findITerm CLK] getNet]
    set reset [[$inst findITerm RESET_B] getNet]
    set enable [[$inst findITerm SCE] getNet]
    if {$clock eq "NULL" || $reset eq "NULL" || $enable eq "NULL" || ![dict exists $leaves [$clock getName]]} {
      continue
    }
    if {[sinks $reset] >= 8 || [sinks $enable] >= 8} {
      continue
    }
    set tied 0
    foreach iterm [$reset getITerms] {
      if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      lappend anchors $inst
    }
  }
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set inserted {}
foreach register [concat $mask_registers $port_registers] {
  set here [center $register]
  set best ""
  foreach inst $anchors {
    if {$inst in $inserted || [sinks [pin_net $inst RESET_B]] >= 8 || [sinks [pin_net $inst SCE]] >= 8} {
      continue
    }
    set span [distance $here [center $inst]]
    if {$best eq "" || $span < $nearest} {
      set best $inst
      set nearest $span
    }
  }
  lappend inserted $best

  set leaf_name ""
  dict for {name leaf} $leaves {
    lassign $leaf net driver sinks
    if {$sinks >= 8 || $driver eq ""} {
      continue
    }
    set span [distance $here [center $driver]]
    if {$leaf_name eq "" || $span < $leaf_span} {
      set leaf_name $name
      set leaf_span $span
    }
  }
  lassign [dict get $leaves $leaf_name] net driver sinks
  dict set leaves $leaf_name [list $net $driver [expr {$sinks + 1}]]
  [$register findITerm CLK] connect $net
  [$register findITerm RESET_B] connect [pin_net $best RESET_B]
  [$register findITerm SCE] connect [pin_net $best SCE]
  set chain_in [pin_net $best SCD]
  [$best findITerm SCD] disconnect
  [$register findITerm SCD] connect $chain_in
  [$best findITerm SCD] connect [pin_net $register Q]
  utl::info FLW 50 "[$register getName] on [$net getName], in the chain in front of [$best getName]"
}

# chains
# The scan shift check compares the report with the netlist, so the report counts the new
# registers in their chains.
proc chain_start {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    set output [$inst findITerm X]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set found [chain_start [$output getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "the chain in front of [$inst getName] has no driver"
    }
    foreach pin {SCD A D} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
}

set added {}
foreach register [concat $mask_registers $port_registers] {
  dict incr added [chain_source $register]
}
set report_in [open $::env(ECO_SCAN_REPORT_IN)]
set report_out [open $::env(ECO_SCAN_REPORT) w]
puts $report_out [gets $report_in]
while {[gets $report_in line] >= 0} {
  lassign [split $line " "] chain clock flops first last
  set source "scan_in\[$chain\]"
  if {[dict exists $added $source]} {
    incr flops [dict get $added $source]
    set first [[chain_start [[$block findBTerm $source] getNet]] getName]
  }
  puts $report_out [join [list $chain $clock $flops $first $last] " "]
}
close $report_in
close $report_out

# electrical repair of the new nets
# Released cells are marked dont_touch, here and in the repair rounds, so that a repair can
# only size the new cells and buffer nets.
foreach inst [$block getInsts] {
  if {[dict exists $released_set [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set released_places [released_places $block]
# The repair sees only the new and changed nets, because the placement estimate would find
# misses on released nets that their routes do not have.
set held_nets {}
set now [pin_state $block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $now $name] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design_helper
foreach net $held_nets {
  $net setDoNotTouch 0
}
restore_places $block $released_places
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $released_set [$inst getName]]} {
    dict set movable [$inst getName] 1
  }
}
legalize $block $movable
global_connect

# routing of the changed nets
set changed [reroute_changed $block $before]
utl::info FLW 51 "The patch changed $changed nets."
route_and_fill 5_4_eco_patch_drc $block $before $wires
orfs_write_db $::env(ECO_OUT)
