proc say {args} {
  puts "flat_timing: [join $args]"
}

# Runs a script with its messages captured, and gives back its result and the messages.
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set messages [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $messages
    error $result
  }
  return [list $result $messages]
}

# INPUTS
set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc_file $::env(FLAT_SDC)
set reports $::env(FLAT_REPORTS)
set pair_netlist $::env(FLAT_PAIR_NETLIST)
set pair_spef $::env(FLAT_PAIR_SPEF)
set copies {u_pair0 u_pair1 u_pair2 u_pair3}

set inputs [list $sdc_file $pair_netlist $pair_spef]
if {$level eq "top"} {
  set top_netlist $::env(FLAT_TOP_NETLIST)
  set top_spef $::env(FLAT_TOP_SPEF)
  lappend inputs $top_netlist $top_spef
  set design hstx_top
} elseif {$level eq "pair"} {
  set design hstx_lane_pair
} else {
  error "level must be top or pair, not $level"
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing input $file"
  }
}
file mkdir $reports

# LIBRARIES
# The SRAM views exist at -55 C only, so the fast corner pairs them with the -40 C cells.
# The cells are read from the flow's platform, as the flow and the sign-off command read
# them. That is revision 0.1.3 of the kit's cell Liberty. The kit's 0.1.4 differs in its
# pin capacitance ranges and reads about 0.1 ns slower on the top's worst setup path.
switch $corner {
  slow { set cell_view slow_1p08V_125C; set sram_view slow_1p08V_125C }
  fast { set cell_view fast_1p32V_m40C; set sram_view fast_1p32V_m55C }
  default { error "corner must be slow or fast, not $corner" }
}
set refs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $refs/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_view.lib
read_liberty $refs/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$sram_view.lib

# NETLISTS
# The partition's Liberty view is never read, so every copy links to the partition's own
# netlist. An undefined module stops the link instead of becoming a black box.
if {$level eq "top"} {
  read_verilog $top_netlist
}
read_verilog $pair_netlist
lassign [captured {link_design -no_black_boxes $design}] linked link_messages
puts -nonewline $link_messages
if {!$linked} {
  error "$design did not link: [lindex [split [string trim $link_messages] \n] 0]"
}

# partition copies
if {$level eq "top"} {
  foreach copy $copies {
    set instance [get_cells -quiet $copy]
    if {![llength $instance]} {
      error "no instance $copy in $top_netlist"
    }
    if {[get_property $instance ref_name] ne "hstx_lane_pair"} {
      error "$copy is a [get_property $instance ref_name], not hstx_lane_pair"
    }
    set leaves [llength [get_cells -quiet $copy/*]]
    if {$leaves == 0} {
      error "$copy holds no cells, so it did not link to the partition's netlist"
    }
    say instance $copy cells=$leaves
  }
}

# PARASITICS
# A name in a SPEF that the netlist lacks means the two were written apart, as the flow's
# 6_final.v is, without the antenna diodes that its 6_final.spef holds.
lassign [captured {
  if {$level eq "top"} {
    read_spef $top_spef
    foreach copy $copies {
      read_spef -path $copy $pair_spef
    }
  } else {
    read_spef $pair_spef
  }
}] result spef_messages
puts -nonewline $spef_messages
set unknown [regexp -all -line -inline {^Warning.* not found\.$} $spef_messages]
if {[llength $unknown]} {
  error "[llength $unknown] names in the SPEF are not in the netlist ([lindex $unknown 0])"
}

# ANNOTATION
# A driver with no parasitics is timed with no wire at all, so the session stops when
# more of them are left than the allowance, which is 0 unless the driver's --allowed
# raises it. Drivers with no load, such as unused SRAM read ports, are not counted.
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

lassign [captured {report_parasitic_annotation -report_unannotated}] result annotation
set channel [open $reports/annotation.rpt w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> listed names partial]} {
  error "report_parasitic_annotation not parsed, see $reports/annotation.rpt"
}
set unannotated 0
set unloaded 0
foreach line [split $names \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[load_count $name] == 0} {
    incr unloaded
  } else {
    incr unannotated
  }
}
if {$unannotated + $unloaded != $listed} {
  error "report_parasitic_annotation lists $listed drivers, of which [expr {$unannotated + $unloaded}] were read"
}
set allowed $::env(FLAT_UNANNOTATED_ALLOWED)
set short [expr {$unannotated + $partial}]
say annotation unannotated=$unannotated partial=$partial unloaded=$unloaded allowed=$allowed
if {$short > $allowed} {
  error "$short loaded drivers are not fully annotated, $allowed allowed, see $reports/annotation.rpt"
}

# CONSTRAINTS
# The port budgets in the SDC count from the propagated clock arrival, which the helper
# measures only once the tree is declared built. The derates are set again after the SDC
# so that a file without them is still timed with the 5% OCV derate.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
say clocks [llength [all_clocks]] [lsort [lmap clock [all_clocks] {get_name $clock}]]

# CLOCKED REGISTERS
# A register with no clock is never timed. The spare flops leave their clock pin open, so
# an open or constant clock pin is allowed and every other unclocked register stops the
# session.
set clock_pins [all_registers -clock_pins]
set unclocked {}
set idle 0
foreach pin $clock_pins {
  if {[llength [get_property $pin clocks]]} continue
  if {[$pin net] eq "NULL" || [sta::pin_sim_logic_value $pin] in {0 1}} {
    incr idle
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
say registers clock_pins=[llength $clock_pins] idle=$idle unclocked=[llength $unclocked]
if {[llength $unclocked]} {
  set channel [open $reports/unclocked.rpt w]
  puts $channel [join $unclocked \n]
  close $channel
  error "[llength $unclocked] registers have no clock, see $reports/unclocked.rpt"
}

# BOUNDARY PATHS
# Path ends are freed by the next search, so each search is turned into
# {slack from to} triples at once.
proc worst_paths {args} {
  set found {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 5 -endpoint_path_count 1] {
    lappend found [list [get_property $path_end slack] \
                     [get_full_name [get_property $path_end startpoint]] \
                     [get_full_name [get_property $path_end endpoint]]]
  }
  return $found
}

# SLACK
# Setup is judged at the slow corner and hold at both, since the descriptor macros' hold
# times are largest at the slow corner.
set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
foreach check $checks {
  set delay [dict get {setup max hold min} $check]
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if {$worst > 1e20} {
    error "no constrained $check path"
  }
  set violators [llength [find_timing_paths -path_delay $delay -slack_max 0 \
                            -group_path_count 100000 -endpoint_path_count 1]]
  say slack check=$check wns=[format %.4f $worst] tns=[format %.4f $total] violators=$violators
  report_checks -path_delay $delay -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3 > $reports/$check.rpt

  # HOLD ENDPOINTS FOR THE ECO
  # With FLAT_LIST_MARGIN set, every endpoint whose hold slack lies under it is written
  # with its slack, for the top's ECO to repair as this flat reading judges it.
  if {$check eq "hold" && [info exists ::env(FLAT_LIST_MARGIN)]} {
    set channel [open $reports/hold_endpoints.txt w]
    foreach path_end [find_timing_paths -path_delay min -slack_max $::env(FLAT_LIST_MARGIN) \
                        -group_path_count 100000 -endpoint_path_count 1] {
      puts $channel "[format %.4f [get_property $path_end slack]] [get_full_name [get_property $path_end endpoint]]"
    }
    close $channel
  }

  # At the top a path crosses when it passes a pin of a partition copy. The partition alone
  # has its ports as the boundary.
  set path_report [list -path_delay $delay -group_path_count 10 -sort_by_slack \
                     -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 3]
  if {$level eq "top"} {
    set boundary {}
    foreach pin [get_pins [lmap copy $copies {string cat $copy/*}]] {
      if {[get_name $pin] ne "lane_clk"} {
        lappend boundary $pin
      }
    }
    set crossing [worst_paths -path_delay $delay -through $boundary]
    report_checks {*}$path_report -through $boundary > $reports/${check}_boundary.rpt
  } else {
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    set crossing [concat [worst_paths -path_delay $delay -from $inputs] \
                         [worst_paths -path_delay $delay -to $outputs]]
    report_checks {*}$path_report -from $inputs > $reports/${check}_boundary.rpt
    report_checks {*}$path_report -to $outputs >> $reports/${check}_boundary.rpt
  }
  if {![llength $crossing]} {
    error "no constrained $check path crosses the boundary"
  }
  foreach path [lrange [lsort -real -index 0 $crossing] 0 2] {
    lassign $path slack start end
    say boundary check=$check slack=[format %.4f $slack] from=$start to=$end
  }
}

# CLOCK ARRIVAL AT THE PORT REGISTERS
# Each register counts with the arrival of its active edge, midway between early and
# late, taken with the sign-off SDC helper that the port budgets use. The figures are
# given for both sides of every copy, since the top's tree reaches each copy's clock pin
# on a path of its own, and for all copies together.
source /opt/signoff/sdc.tcl

proc arrivals {pins register_pins} {
  set found {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {![dict exists $register_pins $name]} continue
    set vertex [lindex [[dict get $register_pins $name] vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    dict for {clock times} [::clock_arrival::at_vertex $vertex $edge] {
      dict for {scene time} $times {
        dict set found $name [expr {$time * 1e9}]
      }
    }
  }
  return $found
}

proc figures {arrivals} {
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [list registers=[llength $times] min=[format %.4f [tcl::mathfunc::min {*}$times]] \
                        max=[format %.4f [tcl::mathfunc::max {*}$times]] mean=[format %.4f $mean]]]
}

if {$mode eq "func"} {
  set register_pins {}
  foreach pin $clock_pins {
    dict set register_pins [get_full_name [$pin instance]] $pin
  }
  set port_names {live_* replay_* msg_* mbist_* credit_*}
  set sides {}
  foreach copy [expr {$level eq "top" ? $copies : {hstx_lane_pair}}] {
    if {$level eq "top"} {
      set patterns [lmap name $port_names {string cat $copy/$name}]
      set into [get_pins -filter "direction == input" $patterns]
      set out_of [get_pins -filter "direction == output" $patterns]
    } else {
      set into [get_ports -filter "direction == input" $port_names]
      set out_of [get_ports -filter "direction == output" $port_names]
    }
    dict set sides $copy partition [arrivals [concat \
      [get_fanout -from $into -endpoints_only -flat] \
      [get_fanin -to $out_of -startpoints_only -flat]] $register_pins]
    if {$level eq "top"} {
      dict set sides $copy top [arrivals [concat \
        [get_fanin -to $into -startpoints_only -flat] \
        [get_fanout -from $out_of -endpoints_only -flat]] $register_pins]
    }
  }

  set all {}
  dict for {copy by_side} $sides {
    dict for {side arrivals} $by_side {
      if {![dict size $arrivals]} {
        error "no clock arrives at the $side registers on the ports of $copy"
      }
      dict for {name time} $arrivals {
        dict set all $side $name $time
      }
    }
  }
  if {$level eq "top"} {
    dict set sides all $all
  }

  dict for {copy by_side} $sides {
    lassign [figures [dict get $by_side partition]] partition_mean partition_figures
    if {$level eq "top"} {
      lassign [figures [dict get $by_side top]] top_mean top_figures
      say latency copy=$copy side=top {*}$top_figures
      lappend partition_figures skew_to_top=[format %.4f [expr {$partition_mean - $top_mean}]]
    }
    say latency copy=$copy side=partition {*}$partition_figures
  }
}

say done
