# run by make synth, with the RTL files as arguments and the rest of design.json in the environment

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out [env_or SYNTH_OUT build/synth]
set sdc [env_or SYNTH_SDC constraints/func.sdc]
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
file mkdir $out

# The layout and sign-off read the platform's copies of the views, which differ from the PDK's release, so
# synthesis reads them too. The 512x32 macro is only in the PDK.
proc view {folder file} {
  if {[file exists $::platform/$folder/$file]} { return $::platform/$folder/$file }
  return $::kit/$folder/$file
}

# slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty [view lib ${macro}_slow_1p08V_125C.lib]
}

# wires from the technology, not from a wire-load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef [view lef $macro.lef]
}

# cells kept out of the netlist
# sg13g2_lgcp_1: the only clock gate is sg13g2_slgcp_1, which the clock_gate wrapper instantiates with its test enable.
# sg13g2_sdf*: the layout swaps every plain flip-flop for its scan twin, so synthesis must not use a scan cell as a mux.
# sg13g2_dfrbp_2: the layout's platform bars it, and synthesis keeps to the same cells.
# sg13g2_dl[hl]*: latches; sign-off allows none, and a lockup latch is the layout's to add.
# sg13g2_dlygate*: delay cells belong to hold repair after the clock tree.
# decap, fill, antenna diode and sighold are physical cells without logic.
set_dont_use {
  sg13g2_lgcp_1
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
  sg13g2_dfrbp_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_decap_4 sg13g2_decap_8
  sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
  sg13g2_antennanp sg13g2_sighold
}
# the pad library is not read here, but a pad must never serve as a buffer if it is
set_dont_use -quiet {sg13g2_IOPad*}
# gatesyn reads sg13g2_slgcp_1 as barred, and the instantiated gates are wanted
unset_dont_use sg13g2_slgcp_1

# registers
# Sign-off compares the netlist with the RTL register by register, so every register keeps its name and its
# polarity, constant and equal ones included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count [env_or SYNTH_THREADS 8]

# design
set includes {}
foreach folder [env_or RTL_INCLUDE ""] { lappend includes -include $folder }
set defines {}
foreach define [env_or RTL_DEFINES ""] { lappend defines -define $define }
read_rtl -top conc_core {*}$includes {*}$defines {*}$argv
read_sdc -read_dir /opt/signoff $sdc

file delete -force $out/stages
synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
write_netlist $out/conc_core.v

# cell counts
array set count {cells 0 buffers 0 ties 0 inverters 0 flops 0 clock_gates 0 macros 0}
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$master in $macros} {
    incr count(macros)
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr count(cells)
  set cell_area [expr {$cell_area + $area}]
  switch -glob -- $master {
    sg13g2_buf_* { incr count(buffers) }
    sg13g2_tie* { incr count(ties) }
    sg13g2_inv_* { incr count(inverters) }
    sg13g2_df* - sg13g2_sdf* { incr count(flops) }
    sg13g2_*gcp_* { incr count(clock_gates) }
  }
}
set report [open $out/cells.txt w]
puts $report [format "%-22s %12s" figure value]
puts $report [format "%-22s %12d" logic_cells [expr {$count(cells) - $count(buffers) - $count(ties)}]]
puts $report [format "%-22s %12d" flops $count(flops)]
puts $report [format "%-22s %12d" clock_gates $count(clock_gates)]
puts $report [format "%-22s %12d" inverters $count(inverters)]
puts $report [format "%-22s %12d" buffers $count(buffers)]
puts $report [format "%-22s %12d" ties $count(ties)]
puts $report [format "%-22s %12d" standard_cells $count(cells)]
puts $report [format "%-22s %12d" macros $count(macros)]
puts $report [format "%-22s %12.1f" cell_area_um2 $cell_area]
puts $report [format "%-22s %12.1f" macro_area_um2 $macro_area]
puts $report [format "%-22s %12.1f" total_area_um2 [expr {$cell_area + $macro_area}]]
close $report
