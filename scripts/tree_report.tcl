# Usage: TREE_ODB=... TREE_SDC=... TREE_CORNER=slow|typ|fast TREE_ABSTRACT=DIR
#   [TREE_PARASITICS=placement|global_routing] openroad -no_splash -exit scripts/tree_report.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(TREE_CORNER)
set parasitics [expr {[info exists ::env(TREE_PARASITICS)] ? $::env(TREE_PARASITICS) : "placement"}]

# VIEWS
# One corner a session, as sign-off reads them. The SRAM views exist at -55 C only.
set cell_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_view [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $sram_lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$sram_view.lib
read_liberty $::env(TREE_ABSTRACT)/hstx_lane_pair_$corner.lib
read_db $::env(TREE_ODB)
read_sdc $::env(TREE_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -$parasitics

# TEN WORST PATHS
# Each row gives the slack and the reconvergence credit read from the path report.
foreach {check delay} {setup max hold min} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -group_path_count 30 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set rows {}
  set credit 0
  foreach line [split $text "\n"] {
    regexp {^Startpoint: (\S+)} $line -> start
    regexp {^Endpoint: (\S+)} $line -> end
    regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> credit
    if {[regexp {^\s*([-0-9.]+)\s+slack} $line -> slack]} {
      lappend rows [list $slack [expr {abs($credit)}] $start $end]
      set credit 0
    }
  }
  if {![llength $rows]} {
    error "no $check path read"
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    lassign $row slack credit start end
    puts [format "tree_report: %s %-5s slack %7.3f credit %6.3f %s -> %s" $corner $check $slack $credit $start $end]
  }
}

# DESCRIPTOR MACROS
# Path ends are freed by the next search, so each slack is read at once.
foreach macro [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"] {
  set name [get_full_name $macro]
  set inputs [get_pins -filter "direction == input" $name/A_*]
  set outputs [get_pins $name/A_DOUT*]
  foreach {check delay} {setup max hold min} {
    set into [lindex [find_timing_paths -path_delay $delay -to $inputs -group_path_count 1] 0]
    set into_slack [get_property $into slack]
    set out_of [lindex [find_timing_paths -path_delay $delay -through $outputs -group_path_count 1] 0]
    set out_slack [get_property $out_of slack]
    puts [format "tree_report: %s %-5s macro %s into %7.3f out of %7.3f" $corner $check $name $into_slack $out_slack]
  }
}

# CLOCK POWER
sta::redirect_string_begin
report_power
set text [sta::redirect_string_end]
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> clock_power]} {
  error "no clock group in the power report"
}
puts [format "tree_report: %s clock power %.2f mW" $corner [expr {$clock_power * 1e3}]]
