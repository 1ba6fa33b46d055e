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

# CLOCK NETS OVER THE FANOUT LIMIT
# The balancing chains that the tree builder puts at the root of a branch end on one
# buffer that drives every subtree (20 loads on the AXI branch of run top-r7), above the
# cells' fanout limit of 8. The loads are split into groups of at most 8 by position,
# each behind a new buffer, so every subtree gains the same stage.
set block [ord::get_db_block]
set clock_fanout 8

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

# LONG CLOCK LEAVES
# The branch of a small gated clock can end on a buffer that drives registers up to
# 1.2 mm away (u_framer.frame_start in run top-r7, 312 ps at the typical corner against
# sign-off's 150 ps). On nets that drive only register and clock gate pins, far pins are
# gathered by position and driven by a buffer placed among them. Trunk nets are left
# alone: relays on them in run top-r8 stood over partitions, were legalized far away and
# added up to 3.6 ns of latency.
proc leaf_net {net} {
  foreach iterm [clock_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || !([$master isSequential] || [string match *lgcp* [$master getName]])} {
      return 0
    }
  }
  return 1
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
  if {$driver eq "" || ![leaf_net $net]} {
    continue
  }
  set far {}
  foreach iterm [clock_loads $net] {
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
set registers [lsort -unique $registers]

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

source [file join [file dirname [info script]] .. common cts_budgets.tcl]
