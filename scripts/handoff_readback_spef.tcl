source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(DESIGN_NAME)
set prefix $::env(HANDOFF_DIR)/$design

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  return $messages
}

# NETLIST
# The netlist with physical cells is read, because the antenna diodes are extracted too.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $prefix.pg.v
link_design $design

# PARASITICS
# Drivers with no load, such as spare cells, clock tree dummy loads, the unused SRAM read
# port and the supply ports, are never extracted and are not counted.
proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return -1
  }
  set count 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr count
    }
  }
  $edges finish
  return $count
}

foreach corner $::env(CORNERS) {
  set spef $prefix\_$corner.spef
  set messages [captured {read_spef -corner $corner -name $corner $spef}]
  set unknown [regexp -all -line -inline {^.*Warning.* not found\.$} $messages]
  if {[llength $unknown]} {
    error "[llength $unknown] names in $spef are not in the netlist ([lindex $unknown 0])"
  }
  set annotation [captured {report_parasitic_annotation -name $corner -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
          $annotation -> listed names partial]} {
    error "report_parasitic_annotation for $spef not parsed"
  }
  set unloaded 0
  set missing {}
  foreach line [split $names \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[load_count $name] == 0} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  if {$unloaded + [llength $missing] != $listed} {
    error "report_parasitic_annotation for $spef lists $listed drivers, of which [expr {$unloaded + [llength $missing]}] were read"
  }
  if {[llength $missing] || $partial} {
    error "$spef leaves [llength $missing] loaded drivers unannotated ([lrange $missing 0 4]) and $partial partially annotated"
  }
  puts "handoff_readback: $design\_$corner.spef annotated, $unloaded drivers without load left out"
}

# CONSTRAINTS
set ::clock_tree_built 1
foreach mode {func shift mbist} {
  read_sdc -mode $mode $prefix\_$mode.sdc
  puts "handoff_readback: $design\_$mode.sdc read, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
}
