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

# REGISTER TREE
# The tree builder hangs the partitions' clock pins, the clock gates and the descriptor
# macros on a tree of their own beside the register tree, and balances each gate and
# macro against the registers with a chain of delay buffers, 22 stages ahead of a
# descriptor macro in run top-r21. A path between two such branches shares no clock
# buffer, so all of its latency is uncommon and derated. The register tree is every
# buffered lane clock net with registers and no partition pin below it.
set block [ord::get_db_block]
set ::clock_fanout 8
set clock_fanout $::clock_fanout

proc tree_loads {net} {
  set loads {}
  foreach iterm [clock_loads $net] {
    if {![string match clkload* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tree_census {net} {
  set partitions 0
  set registers 0
  foreach iterm [tree_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "hstx_lane_pair"} {
      incr partitions
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
      incr registers
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lassign [tree_census [$output getNet]] below_partitions below_registers
        incr partitions $below_partitions
        incr registers $below_registers
        dict set ::lane_tree [[$output getNet] getName] $output
        if {$below_partitions == 0 && $below_registers > 0} {
          dict set ::register_tree [[$output getNet] getName] $output
        }
      }
    }
  }
  return [list $partitions $registers]
}

proc find_register_tree {} {
  set ::register_tree [dict create]
  set ::lane_tree [dict create]
  tree_census [[[ord::get_db_block] findBTerm lane_clk] getNet]
  return [dict size $::register_tree]
}

# A branch left without loads is taken out up to the first shared net, with the tree
# builder's dummy loads on it.
proc prune_branch {net} {
  while {[llength [tree_loads $net]] == 0} {
    foreach iterm [clock_loads $net] {
      delete_instance [get_cells [[$iterm getInst] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm A]
    set upstream [$input getNet]
    $input disconnect
    delete_instance [get_cells [$driver getName]]
    set net $upstream
  }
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

utl::info FLW 969 "[find_register_tree] nets in the lane register tree"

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
    if {[$master isBlock] || ![$master isSequential] || [string match *lgcp* [$master getName]]} {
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

# A point up to 1.2 mm away is reached through buffers 300 um apart, each counted at
# 0.14 ns.
set ::feed_step 300
set ::feed_stage_delay 0.14

proc feed_stages {iterm gate_clock} {
  set distance [expr {abs([iterm_x $iterm] - [iterm_x $gate_clock]) + abs([iterm_y $iterm] - [iterm_y $gate_clock])}]
  return [expr {int($distance / ($::feed_step * [[ord::get_db_block] getDefUnits]))}]
}

proc nearest_lane_point {gate_clock target points} {
  set best ""
  set best_error 1e9
  foreach name [dict keys $points] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq [$gate_clock getNet] || [llength [tree_loads $net]] >= $::clock_fanout} {
      continue
    }
    set iterm [dict get $points $name]
    set stages [feed_stages $iterm $gate_clock]
    if {$stages > 4} {
      continue
    }
    set arrival 0.0
    foreach load [tree_loads $net] {
      set arrival [expr {max($arrival, [get_property [sta::find_pin [$load getName]] arrival_max_rise])}]
    }
    set arrival [expr {$arrival + $::feed_stage_delay * $stages}]
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best $iterm
      set best_error $error
    }
  }
  return $best
}

proc feed_gate {gate_clock driver prefix} {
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
      -buffer_cell sg13g2_buf_16 -location [list $x $y] -buffer_name ${prefix}_$stage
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
  set driver [nearest_lane_point $gate_clock $target $::lane_tree]
  if {$driver eq ""} {
    break
  }
  set old_net [$gate_clock getNet]
  $gate_clock disconnect
  $gate_clock connect [$driver getNet]

  prune_branch $old_net
  estimate_parasitics -placement
  feed_gate $gate_clock $driver axil_feed_$move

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

# DESCRIPTOR MACROS
# Each macro's clock pins are driven by a buffer beside them, hung on the register tree
# one level above the leaf net of the registers that drive its address, so the macro and
# those registers share the tree down to the last stage. The chain is taken out.
# The clock gates keep their chains. Fed from the register tree instead (trial top-e10),
# they needed up to four feed buffers each, setup after the tree fell from -0.054 to
# -0.121 ns, and the clock took 0.7 mW more at the slow corner.
proc launch_register {net depth} {
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        return [launch_register [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return ""
}

find_register_tree
set table_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set table_buffers 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $table_master} {
    continue
  }
  set leaf_counts [dict create]
  foreach iterm [$inst getITerms] {
    if {![string match A_ADDR* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [launch_register [$iterm getNet] 0]
    if {$register eq ""} {
      continue
    }
    set net [[$register findITerm CLK] getNet]
    while {$net ne "NULL" && ![dict exists $::register_tree [$net getName]]} {
      set driver ""
      foreach driver_iterm [$net getITerms] {
        if {[$driver_iterm isOutputSignal]} {
          set driver [$driver_iterm getInst]
        }
      }
      if {$driver eq ""} {
        set net "NULL"
        break
      }
      set net [[$driver findITerm [expr {[string match *lgcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    if {$net ne "NULL"} {
      dict incr leaf_counts [$net getName]
    }
  }
  if {[dict size $leaf_counts] == 0} {
    utl::error FLW 972 "no register tree net behind the address registers of [$inst getName]"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_counts] 0]
  set leaf_driver [dict get $::register_tree $leaf]
  set parent [[[$leaf_driver getInst] findITerm A] getNet]
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK}} {
      lappend clock_pins $iterm
    }
  }
  set old_net [[lindex $clock_pins 0] getNet]
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $parent
  }
  prune_branch $old_net
  estimate_parasitics -placement
  buffer_loads $parent $clock_pins table_clock_$table_buffers
  incr table_buffers
  utl::info FLW 973 "[$inst getName] clocked beside the leaf net $leaf of its address registers"
}

# CLOCK NETS OVER THE FANOUT LIMIT
# The balancing chains that the tree builder puts at the root of a branch end on one
# buffer that drives every subtree (20 loads on the AXI branch of run top-r7), above the
# cells' fanout limit of 8. The loads are split into groups of at most 8 by position,
# each behind a new buffer, so every subtree gains the same stage.
set block [ord::get_db_block]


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
