source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]

foreach {layer ohms} $::env(ECO_CUT_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_SPEF)

# one copy for each corner, with its capacitance scale
set file [open $::env(ECO_SPEF)]
set nominal [read $file]
close $file
foreach {corner scale} $::env(ECO_CAP_SCALE) {
  regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled
  set file [open [file rootname $::env(ECO_SPEF)]_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  read_spef -corner $corner [file rootname $::env(ECO_SPEF)]_$corner.spef
}

puts "extracted [file tail $::env(ECO_DEF)]:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
