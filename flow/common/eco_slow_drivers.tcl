source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_parasitics.tcl]
source [file join [file dirname [info script]] slow_drivers.tcl]
read_corner_spefs eco_before

# SLOW DRIVERS AT THE SLOW CORNER ALONE
# With the three corners of the ECO session loaded, the divided AXI clocks' latency mixes
# the corners, so that session judges slow drivers only on paths between the clocks of
# ECO_SLOW_DRIVER_CLOCKS. Here the slow corner is loaded alone, as sign-off reads it,
# and every other path is judged.
report_worst_slack -max
set judged $::env(ECO_SLOW_DRIVER_CLOCKS)
set others [lmap clock [all_clocks] {
  if {[get_name $clock] in $judged} continue
  get_name $clock
}]
set found [dict merge \
  [slow_drivers $::env(ECO_SETUP_MARGIN) $::env(ECO_SLOW_DRIVER_NS) $others *] \
  [slow_drivers $::env(ECO_SETUP_MARGIN) $::env(ECO_SLOW_DRIVER_NS) * $others]]
set channel [open $::env(ECO_SLOW_DRIVER_LIST) w]
dict for {name item} $found {
  lassign $item delay endpoint
  puts "ECO: $name takes $delay ns at the slow corner on the path to $endpoint"
  puts $channel "$name $delay $endpoint"
}
close $channel
puts "ECO: [dict size $found] slow drivers at the slow corner alone"
