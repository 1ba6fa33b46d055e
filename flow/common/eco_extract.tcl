source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_parasitics.tcl]
extract_corner_spefs eco_before
# The netlist that the flat reading pairs with these parasitics, antenna diodes included.
write_verilog $::env(RESULTS_DIR)/eco_before.v

report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORTS_DIR)/eco_before_setup_$::env(ECO_ROUND).rpt
report_checks -path_delay min -group_path_count 10 -format end > $::env(REPORTS_DIR)/eco_before_hold_$::env(ECO_ROUND).rpt
report_worst_slack -max
report_worst_slack -min
puts "EXTRACTION FINISHED"
