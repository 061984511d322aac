# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Sizing, at the 30 to 60 mW expected, so at most 50 mA per rail at 1.2 V, against 36 mV (3%):
# - TopMetal1 straps, 2.2 um at 75.6 um, 26 per net: 1.9 mA each. At 0.021 ohm/sq a strap has
#   9.5 mohm/um, so over 1340 um it drops 3 mV fed at both ends and 12 mV (1%) from one end
#   only. Current density is 0.9 mA/um against 15.
# - Metal1 rails, 0.44 um at 0.135 ohm/sq: a row of 3.78 um draws 0.15 uA/um even with all
#   the current in the free area (1.26 mm2), so half a strap pitch drops under 0.1 mV.
# - Metal5 over the rows, 1.6 um every 34 rows (128.52 um) for each net: the rails reach
#   TopMetal1 on their own, so these straps only tie the TopMetal1 straps together across the
#   rows and carry little current. Centred on a track, a strap blocks 5 Metal5 tracks at any
#   width over 1.0 and up to 1.84 um, so the pair takes 10 of the 306 tracks of a pitch (3%).
# - Metal5 over a macro, 1.6 um at 0.103 ohm/sq, TopMetal1 at most 38 um away: an SRAM draws
#   about 1 mA, which drops well under 1 mV. Ten straps of a 191.34 um macro block 50 of its
#   455 Metal5 tracks (11%), and three pairs of the 118.78 um macro 30 of 283 (11%).
# On the placed design at 60 mW (1.2 mW in each SRAM, the rest spread over the cells by area,
# 1.08 V), the worst static drop on VDD and VSS is 3.9 and 2.7 mV fed along the TopMetal1
# pins, 10 and 7 mV fed at both ends of each strap, and 19 and 16 mV (1.8%) from the south
# ends only.

# core grid, with TopMetal1 straps as the block's supply pins and nothing on TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6

# Metal5 over the rows
# A rail under a Metal5 strap gets no via stack to TopMetal1, since the stack would pass the
# strap, and the channel repair then stops (PDN-0178, PDN-0179). Joining the rail to a strap
# of its own net instead gives one via along the whole overlap, whose Metal2 and Metal4 bars
# wall off vertical routing. The straps therefore lie between the rails, 1.68 um (four
# tracks) above a rail of their own net, 0.57 um clear of the Metal5 pads of the rails'
# stacks, and join TopMetal1 only. The pitch is twice an odd number of rows, so ground lies
# half a pitch up in the same place against its own rails.
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 128.52 -offset 5.46
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grids
# Metal5 straps cross the macros' Metal4 pins. VDD! of the periphery reaches only 38.8 um in
# from the pin edge and VDDARRAY! starts beyond it, so the first pair lies within that band
# (power 12.6 um from the pin edge, ground 10.08 um further) and the rest repeat at 40.32 um
# over the array. Each orientation gets its own grid, MX with the offsets mirrored.
set strap_width 1.6
set strap_pitch 40.32
set strap_gap 8.48
set first_power 12.6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set orients {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set orients [[$inst getMaster] getName] [$inst getOrient] 1
  }
}
dict for {master used} $orients {
  set height [expr {[[[ord::get_db] findMaster $master] getHeight] / double($dbu)}]
  set mirrored [expr {fmod($height - $first_power - 2 * $strap_width - $strap_gap, $strap_pitch)}]
  foreach {orient starts offset} [list R0 POWER $first_power MX GROUND $mirrored] {
    if {![dict exists $used $orient]} {
      continue
    }
    set grid ${master}_$orient
    define_pdn_grid -name $grid -macro -cells $master -orient $orient -starts_with $starts \
      -halo 0
    add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch $strap_pitch \
      -spacing $strap_gap -offset $offset -snap_to_grid
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  }
}
