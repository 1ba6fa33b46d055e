# SCAN ORDER BY PLACEMENT
# The chain builder links flops by name before placement, so neighbours in a chain can
# belong to registers at opposite ends of the die, and the placer pulls them together.
# After the first global placement, which ran with the links taken off, every chain is
# linked again in nearest-neighbour order. Chain membership, heads and tails stay as
# the chain builder made them, so the chain report keeps its lengths.
set block [ord::get_db_block]
set order_file $::env(RESULTS_DIR)/2_scan_order.txt
if {![file exists $order_file]} {
  utl::error FLW 961 "$order_file is missing, so the chains cannot be linked again"
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set report [open $::env(REPORTS_DIR)/3_scan_order.txt w]
set input [open $order_file]
set total_before 0
set total_after 0
while {[gets $input line] >= 0} {
  lassign $line scan_in scan_out output_pin names
  set flops {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 962 "scan flop $name of $scan_in is gone"
    }
    lappend flops $inst
  }

  # The old order's wire, for the report.
  set previous ""
  set length 0
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    if {$previous ne ""} {
      incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  incr total_before $length

  # Nearest neighbour from the westmost flop.
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[flop_centre $inst]]
  }
  set left [lsort -integer -index 1 $left]
  set ordered [list [lindex $left 0]]
  set left [lrange $left 1 end]
  set chain_length 0
  while {[llength $left] > 0} {
    lassign [lindex $ordered end] inst x y
    set best 0
    set best_distance -1
    set index 0
    foreach candidate $left {
      set distance [expr {abs([lindex $candidate 1] - $x) + abs([lindex $candidate 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend ordered [lindex $left $best]
    set left [lreplace $left $best $best]
    incr chain_length $best_distance
  }
  incr total_after $chain_length

  # Links
  set net [[$block findBTerm $scan_in] getNet]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm $output_pin] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
      [$inst findITerm $output_pin] connect $net
    }
  }
  set tail [$block findBTerm $scan_out]
  $tail disconnect
  $tail connect $net

  puts $report "$scan_in to $scan_out: [llength $ordered] flops, [expr {$length / 1000}] um by name, [expr {$chain_length / 1000}] um by placement"
  foreach entry $ordered {
    puts $report "  [[lindex $entry 0] getName]"
  }
}
close $input
close $report
utl::info FLW 963 "scan links [expr {$total_before / 1000}] um by name, [expr {$total_after / 1000}] um after ordering"
