source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# DENSITY FILL OUT
# The finished database's metal fill would short the nets routed again here (35
# shorts in the first ECO of run lane_pair-r13), so it is taken out and drawn again
# after routing.
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# PARASITICS OF THE ROUTED DATABASE
# Extraction rewrites the wires' order in the database, which the detailed router then
# reads as diagonal wires (DRT-1010). The parasitics of the routed database are
# therefore extracted in a session of their own (eco_extract.tcl) and read here.
source [file join [file dirname [info script]] eco_parasitics.tcl]
source [file join [file dirname [info script]] slow_drivers.tcl]
read_corner_spefs eco_before

# With several corners loaded, a divided clock takes the slow corner's latency up to
# its divider at the fast corner too, and hold towards it reads far worse than it is
# (run top-r7: s_axil_rdata[1] at -1.59 ns with both corners, +0.25 ns with the fast
# corner alone). Hold towards the clocks named here is left to sign-off, which reads
# one corner at a time.
foreach clock [env_var_or_empty ECO_HOLD_UNREAD_CLOCKS] {
  set_false_path -hold -to [get_clocks $clock]
}

# HOLD AS THE FLAT NETLIST READS IT
# The port budgets count from the register nearest the clock's mean arrival. This
# session sees the partitions as blocks, so its mean is the top's registers', while the
# flat netlist's mean takes in the partitions' registers too and sits later at the slow
# corner. Input port paths then read less hold slack flat than here: vid_tdata[97] to
# u_video.entry_data[1][97] read -0.001 ns flat at the slow corner after the ECO of
# d9473c0, and about 0.16 ns here, so no round repaired it. ECO_FLAT_HOLD_LIST names
# the endpoints that the flat reading of this round's start puts under the margin, with
# their slack there (eco_flat_hold.sh). Each pin's slack in this session is read now, so
# that the flat slack can be followed through the repairs below by the change in it.
set flat_hold {}
if {[env_var_exists_and_non_empty ECO_FLAT_HOLD_LIST]} {
  set channel [open $::env(ECO_FLAT_HOLD_LIST)]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name flat_slack]} {
      utl::error FLW 978 "line not parsed in $::env(ECO_FLAT_HOLD_LIST): $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 979 "no pin $name from $::env(ECO_FLAT_HOLD_LIST)"
    }
    dict set flat_hold $name [list $flat_slack [get_property $pin slack_min]]
  }
  close $channel
  puts "ECO: [dict size $flat_hold] endpoints under the hold margin in the flat reading"
}

# REBUFFER CHAINS
# Setup repair after the tree can leave a chain of single-load buffers on a path, ten
# rebuffer buf_1 cells (1.1 ns) from u_tracker.oldest_seq to msg_in_window in run
# top-r14, which sizing cannot take back. From the second round on, chains of three or
# more rebuffer cells are taken out ahead of the repair, once the first round's sizing
# has acted. They go before the global router's incremental mode begins, which stops on
# a removed buffer (GRT-0703). The pin that drove each chain keeps its net, which is
# marked for the router once that mode has begun and is routed again.
set chain_next [dict create]
set chain_candidates {}
if {$::env(ECO_ROUND) > 1} {
  set chain_candidates [$block getInsts]
}
foreach inst $chain_candidates {
  if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]] &&
      [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    dict set chain_next [$inst getName] [[lindex $loads 0] getName]
  }
}
set chain_cells {}
set chain_drivers {}
set followers [dict values $chain_next]
dict for {head next} $chain_next {
  if {$head in $followers} {
    continue
  }
  set chain [list $head]
  while {[dict exists $chain_next [lindex $chain end]]} {
    lappend chain [dict get $chain_next [lindex $chain end]]
  }
  if {[llength $chain] < 3} {
    continue
  }
  foreach iterm [[[[$block findInst $head] findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend chain_drivers [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  puts "ECO: rebuffer chain of [llength $chain] from $head taken out"
  lappend chain_cells {*}$chain
}
if {[llength $chain_cells] > 0} {
  remove_buffers {*}$chain_cells
}

# CELLS BEFORE THE ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The global router follows every change from here on. It knows nothing of a net made
# before this point, which the detailed router then leaves open (a clock relay's net in
# run top-r13).
global_route -start_incremental -congestion_report_file $reports/eco_congestion.rpt
foreach driver $chain_drivers {
  set net [[[$block findInst [lindex $driver 0]] findITerm [lindex $driver 1]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}

# CLOCK LEAF SLEW
# The tree is built and repaired at the slow and fast corners, while sign-off
# bounds clock pin slew at the typical corner. Buffers whose register and
# macro clock pins see more than the bound there are sized up, one size at a time.
proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes typ -digits 4 $pin
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

# A driver that is already the largest gets a second buffer placed among its clock
# pins over the bound instead. In run top-r13 the tree left one register 1 mm away on a
# trunk net (273 ps at the typical corner).
proc relay_clock_pins {net iterms index} {
  set x 0
  set y 0
  set pins {}
  foreach iterm $iterms {
    set xy [$iterm getAvgXY]
    set x [expr {$x + [lindex $xy 1]}]
    set y [expr {$y + [lindex $xy 2]}]
    lappend pins [sta::find_pin [$iterm getName]]
  }
  set count [llength $iterms]
  set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 -load_pins $pins \
    -location $location -buffer_name eco_clock_relay_$::env(ECO_ROUND)_$index
  [[lindex $iterms 0] getNet] setSigType CLOCK
}

# PORT REGISTER CLOCK ARRIVALS
# Sign-off holds the clock arrival of each register on a port path within 0.5 ns of the
# mean over those registers of its clock, at every corner. The tree stage delays early
# port registers (post_cts.tcl), but it traces only four cells from each port and leaves
# out the scan ports, while sign-off also counts the last register of each chain, whose
# Q drives scan_out in the functional mode. In run top-r26 that register of chain 4,
# u_framer.state[1], was clocked at 2.297 ns against the mean of 2.834 ns at the slow
# corner. Here every register reached from a port through logic alone is counted, the
# scan inputs, scan enable, test mode and resets left out as sign-off leaves them (574
# of its 578 lane_clk port registers were found so without the scan outputs). Arrivals
# are the slow corner's, the latest of the three. Registers more than ECO_PORT_EARLY_NS
# ahead of the mean get a buffer stage on their clock pins, shared by the early pins of
# one clock net, for up to three stages.
proc port_cone {net direction} {
  set found [dict create]
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
        continue
      }
      if {$direction eq "in" && [$iterm isInputSignal]} {
        if {[$master isSequential]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
        if {[$master isSequential]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

if {[env_var_exists_and_non_empty ECO_PORT_EARLY_NS]} {
  set port_registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set uncounted 0
    foreach pattern $::env(ECO_PORT_UNCOUNTED) {
      if {[string match $pattern [$bterm getName]]} {
        set uncounted 1
      }
    }
    if {$uncounted} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    foreach name [port_cone $net $direction] {
      dict set port_registers $name 1
    }
  }
  # Sorted by name, so that the buffers come out the same from one run to the next.
  set port_registers [lsort [dict keys $port_registers]]
  set port_buffers 0
  foreach stage {1 2 3} {
    set arrivals [dict create]
    foreach name $port_registers {
      set pin [sta::find_pin "$name/CLK"]
      if {$pin eq ""} {
        continue
      }
      set clocks [sta::get_property $pin clocks]
      if {[llength $clocks] != 1} {
        continue
      }
      dict lappend arrivals [get_full_name [lindex $clocks 0]] [list $name [get_property $pin arrival_max_rise]]
    }
    if {[dict size $arrivals] == 0} {
      utl::error FLW 980 "no clocked port register found"
    }
    set early [dict create]
    dict for {clock entries} $arrivals {
      set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
      set worst 0.0
      foreach entry $entries {
        lassign $entry name arrival
        set worst [expr {max($worst, $mean - $arrival)}]
        if {$arrival < $mean - $::env(ECO_PORT_EARLY_NS)} {
          set iterm [[$block findInst $name] findITerm CLK]
          dict lappend early [[$iterm getNet] getName] $iterm
          puts [format "ECO: stage %d, port register %s of %s clocked at %.3f ns, mean %.3f ns" \
            $stage $name $clock $arrival $mean]
        }
      }
      puts [format "ECO: stage %d, %d %s port registers, mean %.3f ns, earliest %.3f ns ahead" \
        $stage [llength $entries] $clock $mean $worst]
    }
    if {[dict size $early] == 0} {
      break
    }
    dict for {net_name iterms} $early {
      relay_clock_pins [$block findNet $net_name] [lrange $iterms 0 7] port_$port_buffers
      incr port_buffers
    }
  }
  puts "ECO: $port_buffers buffers ahead of early port registers"
}

# Slew rounds.
set clock_slew_limit [expr {$::env(ECO_CLOCK_SLEW_PS) * 1e-3}]
set relays 0
foreach round {1 2 3 4} {
  set resized 0
  set pins 0
  set round_worst 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    set over {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } elseif {[string match *CLK [[$iterm getMTerm] getName]]} {
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq ""} {
          utl::error FLW 971 "no timing pin for [$iterm getName]"
        }
        set slew [typical_slew $pin]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $clock_slew_limit} {
          lappend over $iterm
        }
        incr pins
      }
    }
    set round_worst [expr {max($round_worst, $worst)}]
    if {$driver eq "" || $worst <= $clock_slew_limit} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(sg13g2_buf_)(\d+)$} $master -> family size]} {
      puts "ECO: clock net [$net getName] slew [format %.0f [expr {$worst * 1e3}]] ps, driver $master not sized"
      continue
    }
    set bigger [dict get {1 2 2 4 4 8 8 16 16 16} $size]
    if {$bigger == $size} {
      puts "ECO: clock net [$net getName] slew [format %.0f [expr {$worst * 1e3}]] ps, driver $master is the largest, [llength $over] pins relayed"
      relay_clock_pins $net [lrange $over 0 7] $relays
      incr relays
      incr resized
      continue
    }
    puts "ECO: clock net [$net getName] slew [format %.0f [expr {$worst * 1e3}]] ps, $master to $family$bigger"
    replace_cell [$driver getName] $family$bigger
    incr resized
  }
  puts "ECO: round $round, $pins clock pins, worst typical slew [format %.0f [expr {$round_worst * 1e3}]] ps, $resized drivers sized up"
  if {$pins == 0} {
    utl::error FLW 972 "no clock pin found"
  }
  if {$resized == 0} {
    break
  }
}

# TIMING REPAIR
# Only the plain fillers go, since remove_fillers takes the decap cells too.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
set_dont_use $::env(DONT_USE_CELLS)

set design_margins {}
foreach {variable option} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend design_margins $option $::env($variable)
  }
}
if {[env_var_equals ECO_SIZING_ONLY 1]} {
  # ELECTRICAL AND SETUP BY SIZING
  # Nets that the repair creates here have no extracted parasitics. At the top,
  # repair_design's new buffers were legalized and routed far from their loads (run
  # top-r13: a buf_1 on 1.28 pF after rerouting, setup from -1.06 to -3.62 ns). There
  # the drivers of pins over a slew or capacitance limit are sized up instead, a delay
  # cell or a partition output that cannot be sized gets a buffer at its output pin, and
  # setup is repaired by sizing.
  # Pins within ECO_ELECTRICAL_MARGIN percent of their limit count as violations. The
  # last round's rerouting pushed an output port buffer from under its 600 fF limit to
  # 601.9 fF at sign-off (run top-r20), and no later round could see it.
  set electrical_margin [expr {[env_var_exists_and_non_empty ECO_ELECTRICAL_MARGIN] ?
    $::env(ECO_ELECTRICAL_MARGIN) : 0}]
  proc violating_drivers {check margin} {
    sta::redirect_string_begin
    report_check_types $check -max_count 1000 -no_line_splits
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text "\n"] {
      if {![regexp {\((VIOLATED|MET)\)\s*$} $line]} {
        continue
      }
      if {![regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s} $line -> name limit value]} {
        utl::error FLW 973 "unread check line: $line"
      }
      if {$value <= $limit * (1.0 - $margin / 100.0)} {
        continue
      }
      if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            dict set drivers [$iterm getName] $iterm
          }
        }
        continue
      }
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 974 "no instance $inst_name for the violation line: $line"
      }
      set net [[$inst findITerm $pin_name] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [$iterm getName] $iterm
        }
      }
    }
    return [dict values $drivers]
  }

  # One pass only: the parasitics of a net change only once it is routed again, so a
  # second pass would read the same violations and stack buffers.
  set outputs [dict create]
  set_cmd_units -capacitance fF
  set near_limit [concat [violating_drivers -max_slew $electrical_margin] \
    [violating_drivers -max_capacitance $electrical_margin]]
  set_cmd_units -capacitance pF
  foreach output $near_limit {
    dict set outputs [$output getName] $output
  }
  set changed 0
  dict for {name output} $outputs {
    set inst [$output getInst]
    set master [[$inst getMaster] getName]
    set bigger ""
    if {[regexp {^(.*_)(\d+)$} $master -> base size]} {
      foreach candidate {2 4 8 16} {
        if {$candidate > $size && [llength [get_lib_cells -quiet */$base$candidate]] > 0} {
          set bigger $base$candidate
          break
        }
      }
    }
    if {$bigger ne ""} {
      puts "ECO: [$inst getName] $master to $bigger for slew or capacitance"
      replace_cell [$inst getName] $bigger
    } else {
      set xy [$output getAvgXY]
      puts "ECO: [$inst getName] $master gets a buffer at its output for slew or capacitance"
      insert_buffer -net [[$output getNet] getName] -buffer_cell sg13g2_buf_8 \
        -location [list [ord::dbu_to_microns [lindex $xy 1]] [ord::dbu_to_microns [lindex $xy 2]]] \
        -buffer_name eco_drive_$::env(ECO_ROUND)_$changed
    }
    incr changed
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -verbose

  # SLOW DRIVERS ON SETUP PATHS
  # Sizing cannot speed a cell that has no larger size. In the release build of
  # 28653d5 an sg13g2_xor2_1 (_5103_) drove 110 fF of routed net at a slew of 1.43 ns,
  # 1.15 ns of cell delay, on the two lane_clk paths that missed setup at sign-off
  # (u_tracker.replay_state[1] at -0.401 ns and msg_in_window at -0.355 ns), which the
  # flow had estimated at +0.26 ns at global route. On each path that still lies inside
  # ECO_SETUP_MARGIN between two clocks of ECO_SLOW_DRIVER_CLOCKS, every driver whose
  # cell delay exceeds ECO_SLOW_DRIVER_NS gets a buffer at its output pin, as a pin over
  # its slew limit does above. Paths of the AXI clocks are judged in a session of their
  # own: in this one their generated clocks' latency mixes the corners, and setup into
  # s_axil_rdata read -0.61 ns here where sign-off read +0.99 ns.
  if {[env_var_exists_and_non_empty ECO_SLOW_DRIVER_NS]} {
    set slow_drivers [slow_drivers $::env(ECO_SETUP_MARGIN) $::env(ECO_SLOW_DRIVER_NS) \
      $::env(ECO_SLOW_DRIVER_CLOCKS) $::env(ECO_SLOW_DRIVER_CLOCKS)]

    # Drivers that the session with the slow corner alone found at this round's start on
    # the other paths (eco_slow_drivers.tcl). In run top-r28 an sg13g2_nor4_2 on
    # 149 fF took 1.60 ns from u_regs.replay_timeout[0] (axil_clk) to
    # u_tracker.count_timer, which missed setup at sign-off by 0.119 ns.
    if {[env_var_exists_and_non_empty ECO_SLOW_DRIVER_LIST]} {
      set channel [open $::env(ECO_SLOW_DRIVER_LIST)]
      foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} {
          continue
        }
        if {![regexp {^(\S+) ([0-9.]+) (\S+)$} $line -> name delay endpoint]} {
          utl::error FLW 981 "line not parsed in $::env(ECO_SLOW_DRIVER_LIST): $line"
        }
        if {[dict exists $slow_drivers $name]} {
          continue
        }
        # A rebuffer chain taken out above can hold a listed driver.
        regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
        if {[string match rebuffer* $inst_name] && [$block findInst $inst_name] eq "NULL"} {
          puts "ECO: listed slow driver $name was taken out with a rebuffer chain"
          continue
        }
        dict set slow_drivers $name [list $delay $endpoint]
      }
      close $channel
    }
    dict for {name item} $slow_drivers {
      lassign $item delay endpoint
      if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
        utl::error FLW 976 "no instance in the driver pin name $name"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 977 "no instance $inst_name for the slow driver $name"
      }
      set output [$inst findITerm $pin_name]
      if {[dict exists $outputs [$output getName]]} {
        continue
      }
      set xy [$output getAvgXY]
      puts "ECO: $name [[$inst getMaster] getName] takes $delay ns on the path to $endpoint, gets a buffer at its output"
      insert_buffer -net [[$output getNet] getName] -buffer_cell sg13g2_buf_8 \
        -location [list [ord::dbu_to_microns [lindex $xy 1]] [ord::dbu_to_microns [lindex $xy 2]]] \
        -buffer_name eco_speed_$::env(ECO_ROUND)_$changed
      incr changed
    }
    puts "ECO: [dict size $slow_drivers] slow drivers on setup paths"
  }
} else {
  repair_design {*}$design_margins -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# HOLD AT EVERY CORNER
# The repair above runs after the sizing, on all three corners that sign-off reads. Each
# corner's worst hold is printed, since the macros' hold times are largest at the slow
# corner while most registers bind at the fast one.
# One path a group comes back, the asynchronous group's first, so they are sorted.
proc worst_hold {scene} {
  set path [lindex [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    utl::error FLW 975 "no hold path at the $scene corner"
  }
  return [get_property $path slack]
}
foreach scene [sta::scenes] {
  puts "ECO: hold at the $scene corner after the repair [format %.3f [worst_hold $scene]] ns"
}

# HOLD LEFT BY THE REPAIR
# repair_timing -hold can give up on an endpoint (RSZ-0064). In run top-r18 it left
# u_host.entry_seq[0][8]/D at -0.005 ns with 6.3 ns of setup slack, and sign-off failed
# hold there by 6 ps. A delay cell at each endpoint still inside the margin at any
# corner mends it. The endpoints are listed first, since the timing paths are stale once
# a cell is inserted.
set hold_pins {}
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100 -endpoint_path_count 1] {
  lappend hold_pins [list [get_full_name [$path_end pin]] [$path_end slack]]
}
set hold_cells 0
foreach item $hold_pins {
  lassign $item name slack
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  if {$setup < 1.0} {
    puts "ECO: hold [format %.3f $slack] ns at $name left, setup slack only [format %.3f $setup] ns"
    continue
  }
  puts "ECO: hold [format %.3f $slack] ns at $name gets a delay cell"
  insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 \
    -buffer_name eco_hold_$::env(ECO_ROUND)_$hold_cells \
    -net_name eco_hold_net_$::env(ECO_ROUND)_$hold_cells
  incr hold_cells
}

# The flat reading's endpoints get a delay cell where their flat slack, moved by the
# change that this session reads since the start, still lies under the margin. These are
# the video input registers, whose setup slack here is 0.4 to 1 ns (run top-r24), so the
# cell is chosen by the setup it leaves: the Liberty gives sg13g2_dlygate4sd1_1 0.22 to
# 0.33 ns at the slow corner and 0.10 to 0.15 ns at the fast one, sg13g2_buf_1 0.12 to
# 0.22 ns and 0.06 to 0.10 ns, for 0.1 ns input slew and 1 to 23 fF. The cell's slow
# delay, rounded up, plus the setup margin must fit in the setup slack.
set flat_cells 0
dict for {name item} $flat_hold {
  lassign $item flat_slack start_slack
  set pin [sta::find_pin $name]
  set now [get_property $pin slack_min]
  set slack [expr {$flat_slack + $now - $start_slack}]
  if {$slack >= $::env(ECO_HOLD_MARGIN)} {
    puts "ECO: flat hold at $name now [format %.3f $slack] ns"
    continue
  }
  set setup [get_property $pin slack_max]
  set cell ""
  foreach {choice cost} {sg13g2_dlygate4sd1_1 0.35 sg13g2_buf_1 0.25} {
    if {$setup >= $::env(ECO_SETUP_MARGIN) + $cost} {
      set cell $choice
      break
    }
  }
  if {$cell eq ""} {
    puts "ECO: flat hold [format %.3f $slack] ns at $name left, setup slack only [format %.3f $setup] ns"
    continue
  }
  puts "ECO: flat hold [format %.3f $slack] ns at $name gets $cell, setup slack [format %.3f $setup] ns"
  insert_buffer -load_pins $pin -buffer_cell $cell \
    -buffer_name eco_flat_hold_$::env(ECO_ROUND)_$flat_cells \
    -net_name eco_flat_hold_net_$::env(ECO_ROUND)_$flat_cells
  puts "ECO: setup slack at $name with the cell [format %.3f [get_property $pin slack_max]] ns"
  incr flat_cells
}
if {[dict size $flat_hold]} {
  puts "ECO: $flat_cells delay cells for hold in the flat reading"
}

# DECAP
# New cells raise the cell area, so decap is topped up to its share in free sites
# before legalization, which then places the new cells around it.
source [file join [file dirname [info script]] decap.tcl]

# LEGALIZATION
# Cells the repair left alone are locked, so that only new and resized cells move
# and the routes of their neighbours stay as they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# Every net on a cell that was added, moved or resized loses its wires, so that
# the router connects it afresh.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach driver $chain_drivers {
  set net [[[$block findInst [lindex $driver 0]] findITerm [lindex $driver 1]] getNet]
  dict set touched [$net getName] $net
}
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# DETAILED ROUTING
set route_args [list -output_drc $reports/eco_route_drc_$::env(ECO_ROUND).rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args

foreach round {1 2 3} {
  if {![check_antennas]} {
    break
  }
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas_$::env(ECO_ROUND).log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {$::env(USE_FILL)} {
  density_fill -rules $::env(FILL_CONFIG)
  source_step_tcl POST DENSITY_FILL
}

# RESULT
# The database is written ahead of the last extraction, which reorders its wires.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
# The netlist that the flat reading pairs with these parasitics, antenna diodes included.
write_verilog $::env(RESULTS_DIR)/eco_after.v

extract_corner_spefs eco_after
report_checks -path_delay max -group_path_count 10 -format end > $reports/eco_after_setup_$::env(ECO_ROUND).rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/eco_after_hold_$::env(ECO_ROUND).rpt
report_worst_slack -max
report_worst_slack -min

# JUDGED AFTER ROUTING
# Each corner's worst hold on the rerouted nets goes to a file, and the make target runs
# another round while one of them lies under ECO_HOLD_FLOOR.
set judged [open $::env(RESULTS_DIR)/eco_hold_$::env(ECO_ROUND).txt w]
foreach scene [sta::scenes] {
  set slack [worst_hold $scene]
  puts "ECO: hold at the $scene corner after routing [format %.3f $slack] ns"
  puts $judged "$scene $slack"
}
close $judged
puts "ECO FINISHED"
