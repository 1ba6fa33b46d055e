# Decap is placed before detailed routing in free sites, spread evenly by taking every
# n-th free slot of the rows, until it is DECAP_SHARE of the standard-cell area with the
# decap counted in. Fill later takes plain fillers only.
set block [ord::get_db_block]
set decap [[ord::get_db] findMaster sg13g2_decap_8]
set decap_width [$decap getWidth]

# CELL AREA
# Decap already placed counts towards the share, so that the ECO tops it up after
# its repairs.
set cell_area 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $decap} {
    incr placed
    continue
  }
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set share $::env(DECAP_SHARE)
set decap_area [expr {double($decap_width) * [$decap getHeight]}]
set needed [expr {int(ceil($share / (1.0 - $share) * $cell_area / $decap_area)) - $placed}]

# OCCUPIED INTERVALS BY ROW
set rows [$block getRows]
foreach row $rows {
  dict set occupied [[$row getBBox] yMin] {}
}
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [[[lindex $rows 0] getSite] getHeight]
set base [lindex [lsort -integer [dict keys $occupied]] 0]
foreach obstacle $obstacles {
  lassign $obstacle x0 y0 x1 y1
  set first [expr {max(0, ($y0 - $base) / $row_height)}]
  set last [expr {($y1 - 1 - $base) / $row_height}]
  for {set k $first} {$k <= $last} {incr k} {
    set y [expr {$base + $k * $row_height}]
    if {[dict exists $occupied $y]} {
      dict lappend occupied $y [list $x0 $x1]
    }
  }
}

# FREE SLOTS
set slots {}
foreach row $rows {
  set box [$row getBBox]
  set y [$box yMin]
  set site_width [[$row getSite] getWidth]
  set x [$box xMin]
  foreach interval [lsort -integer -index 0 [dict get $occupied $y]] {
    lassign $interval x0 x1
    while {$x + $decap_width <= min($x0, [$box xMax])} {
      lappend slots [list $x $y [$row getOrient]]
      set x [expr {$x + $decap_width}]
    }
    if {$x1 > $x} {
      set x [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $site_width)) * $site_width}]
    }
  }
  while {$x + $decap_width <= [$box xMax]} {
    lappend slots [list $x $y [$row getOrient]]
    set x [expr {$x + $decap_width}]
  }
}
if {$needed < 0} {
  set needed 0
}
if {[llength $slots] < $needed} {
  utl::error FLW 910 "only [llength $slots] free decap slots for $needed cells"
}

# PLACEMENT
for {set i 0} {$i < $needed} {incr i} {
  set index [expr {int(double($i) * [llength $slots] / $needed)}]
  lassign [lindex $slots $index] x y orient
  set inst [odb::dbInst_create $block $decap decap_[expr {$placed + $i}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
global_connect
set total [expr {$placed + $needed}]
puts [format "Placed %d decap cells beside %d, %.0f um2, %.1f%% of %.0f um2 of cells" $needed $placed \
  [expr {$total * $decap_area / 1e6}] [expr {100.0 * $total * $decap_area / ($cell_area + $total * $decap_area)}] \
  [expr {$cell_area / 1e6}]]
