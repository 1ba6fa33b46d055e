source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The clock ports are read without a driving cell, because write_timing_model would count
# it into every arc of the view. The partition's file drops it itself with LANE_PAIR_VIEWS
# set, and set_driving_cell skips clock sources here for the top, whose file has no switch.
set ::env(LANE_PAIR_VIEWS) 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

# The port budgets count from the propagated clock arrival, which the sign-off helper
# measures only once the tree is declared built.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# scan_en is set free as in the flow's own files, so that the scan ports keep their arcs.
# The top's flow file also drops hold towards the AXI clocks, which only the flow's
# two-corner sessions need, so that exception is left out.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# CLOCKS
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
set corner [lindex $::env(CORNERS) 0]
set design $::env(DESIGN_NAME)
report_worst_slack -max
report_worst_slack -min
write_timing_model -scene $corner -library_name ${design}_$corner $::env(HANDOFF_DIR)/${design}_$corner.lib
