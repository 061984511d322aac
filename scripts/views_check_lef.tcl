set design $::env(VIEWS_DESIGN)
set work $::env(VIEWS_WORK)

# a chip with the block, one cell on an input and one on an output
set file [open $work/chip.v w]
puts $file "module views_chip (in0, out0);
  input in0;
  output out0;
  wire \[15:0\] data;
  wire frame;
  sg13g2_buf_1 u_in (.A(in0), .X(data\[0\]));
  $design u_block (.fe_data0(data), .up_frame(frame));
  sg13g2_buf_1 u_out (.A(frame), .X(out0));
endmodule"
close $file

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_SC_LEF)
read_lef $::env(VIEWS_DIR)/$design.lef
read_verilog $work/chip.v
link_design views_chip

set master [[ord::get_db] findMaster $design]
puts "views: LEF $design [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um, [llength [$master getMTerms]] pins"

# floorplan
# The block's origin sits on the track grid, so its pins stay on tracks.
initialize_floorplan -die_area {0 0 2400 1700} -core_area {20.16 22.68 2380.32 1679.58} -site CoreSite
source $::env(VIEWS_TRACKS)
place_inst -name u_block -origin {96.0 201.6} -orient R0 -status FIRM
cut_rows -halo_width_x 5 -halo_width_y 5
place_inst -name u_in -origin {100.8 1587.6} -orient R0 -status PLACED
place_inst -name u_out -origin {2140.8 1545.6} -orient R0 -status PLACED
place_pins -hor_layers Metal3 -ver_layers Metal4
detailed_placement

# grid on TopMetal2, joined to the block's TopMetal1 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name chip
add_pdn_stripe -grid chip -layer TopMetal2 -width 6 -pitch 80 -offset 40
define_pdn_grid -name block -macro -instances u_block -grid_over_boundary
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -output_drc $work/chip_drc.rpt

set block [ord::get_db_block]
set failed 0
set file [open $work/chip_drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "views: $violations router violations"
if {$violations} { set failed 1 }
foreach name {in0 data[0] frame out0} {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    puts "views: net $name is not routed"
    set failed 1
  }
}
foreach name {VDD VSS} {
  set vias 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} { incr vias }
    }
  }
  puts "views: $name $vias vias from TopMetal2 to the block"
  if {$vias == 0} { set failed 1 }
}
exit $failed
