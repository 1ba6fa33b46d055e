proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_x {iterm} {
  return [lindex [$iterm getAvgXY] 1]
}

proc iterm_y {iterm} {
  return [lindex [$iterm getAvgXY] 2]
}

# AXI CLOCK BRANCH
# The tree builder balances the divider gate's branch with a chain of delay buffers ahead
# of the gate. It put the AXI registers 1.45 ns after the lane registers at the fast
# corner, and hold failed by 0.74 ns on every lane to AXI path. The chain is taken out,
# which leaves the AXI registers inside the spread of the lane registers.
set gate [sta::sta_to_db_inst [get_cells -hierarchical *u_axil_gate*]]
set net [[$gate findITerm CLK] getNet]
set chain {}
while {true} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match delaybuf_* [$driver getName]] || [llength [$net getITerms]] > 2} {
    break
  }
  lappend chain [$driver getName]
  set net [[$driver findITerm A] getNet]
}
utl::info FLW 960 "[llength $chain] delay buffers ahead of the AXI clock gate"
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
}

# The builder also strings delay buffers inside the branch, nine of them (1.0 ns) ahead
# of the ungated AXI registers in run top-r13. With those and the rest of the chain ahead
# of the gate, the AXI registers were clocked 1.5 ns after the lane registers at the slow
# corner, and axil_clk to lane_clk paths missed setup by up to 0.98 ns.
proc branch_delay_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match *lgcp* $master]} {
      continue
    }
    if {[string match delaybuf_* [$inst getName]]} {
      lappend found [$inst getName]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[branch_delay_buffers [$output getNet]]
      }
    }
  }
  return $found
}

set branch_chain [branch_delay_buffers [[$gate findITerm GCLK] getNet]]
utl::info FLW 964 "[llength $branch_chain] delay buffers inside the AXI clock branch"
if {[llength $branch_chain] > 0} {
  remove_buffers {*}$branch_chain
}

# AXI CLOCK ROOT
# The divider gate is the kit's smallest clock gate cell, and it drove the AXI branch's
# subtrees and clock gates itself: 190 ps on their clock pins at the typical corner in
# run top-r8, against sign-off's 150 ps. A strong buffer beside it takes the whole net.
set gate_net [[$gate findITerm GCLK] getNet]
set gate_box [$gate getBBox]
insert_buffer -net [$gate_net getName] -buffer_cell sg13g2_buf_16 -buffer_name axil_clock_root \
  -location [list [ord::dbu_to_microns [$gate_box xMax]] [ord::dbu_to_microns [$gate_box yMin]]]
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    [[[$iterm getInst] findITerm X] getNet] setSigType CLOCK
  }
}

# AXI BRANCH BALANCE
# The gate's clock input is taken from the ungated lane tree at the point whose arrival
# puts the mean AXI register arrival on the mean lane register arrival, so that both
# crossing directions keep the same share of the period. Arrivals are read at the slow
# corner with placement parasitics. A point behind another clock gate would gate the
# AXI clock too, so the lane tree is traced back to its port through buffers only.
proc register_arrivals {clock_name} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq ""} {
      continue
    }
    set clocks [sta::get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] eq $clock_name} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

estimate_parasitics -placement
set lane_mean [mean [register_arrivals lane_clk]]
set axil_mean [mean [register_arrivals axil_clk]]
set gate_clock [$gate findITerm CLK]
set gate_arrival [get_property [sta::find_pin [$gate_clock getName]] arrival_max_rise]
set target [expr {$lane_mean - ($axil_mean - $gate_arrival)}]

proc ungated_lane_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "lane_clk"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A point up to 1.2 mm away is reached through buffers 300 um apart, each counted at
# 0.14 ns.
set ::feed_step 300
set ::feed_stage_delay 0.14

proc feed_stages {iterm gate_clock} {
  set distance [expr {abs([iterm_x $iterm] - [iterm_x $gate_clock]) + abs([iterm_y $iterm] - [iterm_y $gate_clock])}]
  return [expr {int($distance / ($::feed_step * [[ord::get_db_block] getDefUnits]))}]
}

proc nearest_lane_point {gate_clock target} {
  set best ""
  set best_error 1e9
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq [$gate_clock getNet]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] || ![ungated_lane_net $net]} {
        continue
      }
      set stages [feed_stages $iterm $gate_clock]
      if {$stages > 4} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      set arrival [expr {[get_property $pin arrival_max_rise] + $::feed_stage_delay * $stages}]
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error} {
        set best $iterm
        set best_error $error
      }
    }
  }
  return $best
}

proc feed_gate {gate_clock driver feed} {
  set stages [feed_stages $driver $gate_clock]
  set gate_x [iterm_x $gate_clock]
  set gate_y [iterm_y $gate_clock]
  set dx [expr {[iterm_x $driver] - $gate_x}]
  set dy [expr {[iterm_y $driver] - $gate_y}]
  set load $gate_clock
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / ($stages + 1)}]
    set x [ord::dbu_to_microns [expr {round($gate_x + $share * $dx)}]]
    set y [ord::dbu_to_microns [expr {round($gate_y + $share * $dy)}]]
    insert_buffer -net [[$load getNet] getName] -load_pins [sta::find_pin [$load getName]] \
      -buffer_cell sg13g2_buf_16 -location [list $x $y] -buffer_name axil_feed_${feed}_$stage
    [$load getNet] setSigType CLOCK
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set load [[$iterm getInst] findITerm A]
      }
    }
  }
}

# The stage estimate is corrected by the measured error, for up to three moves.
utl::info FLW 965 [format "lane registers at %.3f ns, AXI registers at %.3f ns, gate clock at %.3f ns" \
  $lane_mean $axil_mean $gate_arrival]
foreach move {1 2 3} {
  set driver [nearest_lane_point $gate_clock $target]
  if {$driver eq ""} {
    break
  }
  set old_net [$gate_clock getNet]
  $gate_clock disconnect
  $gate_clock connect [$driver getNet]

  # A branch left without loads is taken out up to the first shared net.
  while {[llength [clock_loads $old_net]] == 0} {
    set old_driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set old_driver [$iterm getInst]
      }
    }
    if {$old_driver eq "" || ![string match sg13g2_buf_* [[$old_driver getMaster] getName]]} {
      break
    }
    set upstream [[$old_driver findITerm A] getNet]
    remove_buffers [$old_driver getName]
    set old_net $upstream
  }
  estimate_parasitics -placement
  feed_gate $gate_clock $driver $move

  estimate_parasitics -placement
  set axil_mean [mean [register_arrivals axil_clk]]
  utl::info FLW 966 [format "AXI clock gate fed from %s through %d buffers, AXI registers at %.3f ns" \
    [[$driver getInst] getName] [feed_stages $driver $gate_clock] $axil_mean]
  set error [expr {$axil_mean - $lane_mean}]
  if {abs($error) < 0.1} {
    break
  }
  set target [expr {$target - $error}]
}

# CLOCK NETS OVER THE FANOUT LIMIT
# The balancing chains that the tree builder puts at the root of a branch end on one
# buffer that drives every subtree (20 loads on the AXI branch of run top-r7), above the
# cells' fanout limit of 8. The loads are split into groups of at most 8 by position,
# each behind a new buffer, so every subtree gains the same stage.
set block [ord::get_db_block]
set clock_fanout 8

proc buffer_loads {net loads name} {
  set x 0
  set y 0
  set pins {}
  foreach iterm $loads {
    set x [expr {$x + [iterm_x $iterm]}]
    set y [expr {$y + [iterm_y $iterm]}]
    lappend pins [sta::find_pin [$iterm getName]]
  }
  set x [ord::dbu_to_microns [expr {$x / [llength $loads]}]]
  set y [ord::dbu_to_microns [expr {$y / [llength $loads]}]]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 -load_pins $pins \
    -location [list $x $y] -buffer_name $name
  [[lindex $loads 0] getNet] setSigType CLOCK
}

set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [clock_loads $net]
  set count [llength $loads]
  if {$count <= $clock_fanout} {
    continue
  }
  set groups [expr {($count + $clock_fanout - 1) / $clock_fanout}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -command {apply {{a b} {expr {[iterm_x $a] - [iterm_x $b]}}}} $loads]
  set driver_box ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_box [[$iterm getInst] getBBox]
    }
  }
  if {$driver_box eq ""} {
    continue
  }
  set driver_place [list [ord::dbu_to_microns [$driver_box xMin]] [ord::dbu_to_microns [$driver_box yMin]]]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins [lmap iterm $group {sta::find_pin [$iterm getName]}]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -location $driver_place -buffer_name clock_split_$split
    [[lindex $group 0] getNet] setSigType CLOCK
    incr split
  }
}
utl::info FLW 961 "$split buffers inserted on clock nets over the fanout limit"

# FAR CLOCK PINS
# A clock net can end 1 mm or more from the register and clock gate pins that it drives:
# the branch of a small gated clock (u_framer.frame_start in run top-r7, 312 ps at the
# typical corner against sign-off's 150 ps), or a trunk net with registers hung on it
# (u_video.entry_data in run top-r13, 273 ps). Far register and clock gate pins are
# gathered by position and driven by a buffer placed among them. Buffers and partition
# pins are never moved behind a relay: relays placed for those in run top-r8 stood over
# partitions, were legalized far away and added up to 3.6 ns of latency. On a trunk net,
# pins in the channels between partitions keep their place on the trunk too: relays
# there in run top-r14 were global-routed around the partitions, up to 0.94 pF on one
# clock net and 10 ns of clock latency at the global route.
proc relay_load {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && ([$master isSequential] || [string match *lgcp* [$master getName]])}]
}

set strip_floor 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_floor [expr {max($strip_floor, [[$inst getBBox] yMax])}]
  }
}

set leaf_reach [expr {250 * [$block getDefUnits]}]
set cluster_reach [expr {100 * [$block getDefUnits]}]
set relayed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set trunk 0
  foreach iterm [clock_loads $net] {
    if {![relay_load $iterm]} {
      set trunk 1
    }
  }
  set far {}
  foreach iterm [clock_loads $net] {
    if {![relay_load $iterm] || ($trunk && [iterm_y $iterm] < $strip_floor)} {
      continue
    }
    set distance [expr {abs([iterm_x $iterm] - [iterm_x $driver]) + abs([iterm_y $iterm] - [iterm_y $driver])}]
    if {$distance > $leaf_reach} {
      lappend far $iterm
    }
  }
  while {[llength $far] > 0} {
    set seed [lindex $far 0]
    set group {}
    set rest {}
    foreach iterm $far {
      set distance [expr {abs([iterm_x $iterm] - [iterm_x $seed]) + abs([iterm_y $iterm] - [iterm_y $seed])}]
      if {$distance <= $cluster_reach && [llength $group] < $clock_fanout} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    buffer_loads $net $group clock_relay_$relayed
    incr relayed
    set far $rest
  }
}
utl::info FLW 962 "$relayed buffers inserted near far clock pins"

# PORT REGISTER CLOCK ARRIVALS
# Sign-off holds each port register's clock within 0.5 ns of the mean over the port
# registers of its clock. The tree clocked the host message and pulse registers in the
# south and centre channels 0.5 ns ahead of that mean in runs top-r7 and top-r8. Port
# registers more than 0.3 ns early get one more buffer stage on their clock pins a
# round, for up to four rounds.
proc port_registers {net depth direction} {
  set found {}
  if {$depth > 4} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
      continue
    }
    if {$direction eq "in" && [$iterm isInputSignal]} {
      if {[$master isSequential]} {
        lappend found $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[port_registers [$output getNet] [expr {$depth + 1}] in]
        }
      }
    } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
      if {[$master isSequential]} {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[port_registers [$input getNet] [expr {$depth + 1}] out]
        }
      }
    }
  }
  return $found
}

set registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan_* [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend registers {*}[port_registers $net 0 in]
  } else {
    lappend registers {*}[port_registers $net 0 out]
  }
}
# Sorted by name: the Tcl handles of database objects hold their addresses, and an order
# taken from those changed the buffers inserted below from one clone of the repository to
# the next.
set registers [lmap name [lsort -unique [lmap inst $registers {$inst getName}]] {$block findInst $name}]

set port_early 0.3
set delayed 0
foreach round {1 2 3 4} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach inst $registers {
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq ""} {
      continue
    }
    set clocks [sta::get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    dict lappend arrivals [get_full_name [lindex $clocks 0]] \
      [list [$inst findITerm CLK] [get_property $pin arrival_max_rise]]
  }
  set early [dict create]
  dict for {clock entries} $arrivals {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $entries]}]
    foreach entry $entries {
      if {[lindex $entry 1] < $mean - $port_early} {
        set iterm [lindex $entry 0]
        dict lappend early [[$iterm getNet] getName] $iterm
      }
    }
  }
  if {[dict size $early] == 0} {
    break
  }
  dict for {net_name iterms} $early {
    buffer_loads [$block findNet $net_name] $iterms clock_port_$delayed
    incr delayed
  }
}
utl::info FLW 963 "$delayed buffers inserted ahead of early port registers"
detailed_placement
estimate_parasitics -placement
utl::info FLW 968 [format "lane registers at %.3f ns, AXI registers at %.3f ns after the tree steps" \
  [mean [register_arrivals lane_clk]] [mean [register_arrivals axil_clk]]]

source [file join [file dirname [info script]] .. common cts_budgets.tcl]
