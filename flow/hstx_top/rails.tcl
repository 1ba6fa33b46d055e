set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set die [$block getDieArea]
set um [$block getDefUnits]

# TOPMETAL1 SHAPES
# Every rectangle is {net x_min y_min x_max y_max}. The columns are the core stripes
# that pdngen drew, and the partitions' pins lie under the columns that cross them.
set top_metal1_shapes {}
set columns {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal1} {
        continue
      }
      lappend top_metal1_shapes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set column [list $net [$box xMin] [$box xMax]]
      if {[$box getDY] > [$box getDX] && $column ni $columns} {
        lappend columns $column
      }
    }
  }
}

set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hstx_lane_pair"} {
    continue
  }
  lappend pairs $inst
  lassign [$inst getLocation] origin_x origin_y
  foreach mterm [[$inst getMaster] getMTerms] {
    switch [$mterm getSigType] {
      POWER { set net VDD }
      GROUND { set net VSS }
      default { continue }
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $top_metal1} {
          lappend top_metal1_shapes [list $net \
            [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
        }
      }
    }
  }
}

# RAILS
# Two rails run along each of the north and south edges on TopMetal2. VDD is outside
# on the north and VSS outside on the south. A strap of the outer net stops short of
# the inner rail, and its TopMetal1 column carries it under that rail.
set rail_width [expr {round($::env(TOP_RAIL_WIDTH) * $um)}]
set rail_space [expr {5 * $um}]
set rail_west [expr {[$die xMin] + $rail_space}]
set rail_east [expr {[$die xMax] - $rail_space}]

set south_outer [list VSS [expr {[$die yMin] + $rail_space}] [expr {[$die yMin] + $rail_space + $rail_width}]]
set south_inner [list VDD [expr {[lindex $south_outer 2] + $rail_space}] [expr {[lindex $south_outer 2] + $rail_space + $rail_width}]]
set north_outer [list VDD [expr {[$die yMax] - $rail_space - $rail_width}] [expr {[$die yMax] - $rail_space}]]
set north_inner [list VSS [expr {[lindex $north_outer 1] - $rail_space - $rail_width}] [expr {[lindex $north_outer 1] - $rail_space}]]

set pair_bottom [$die yMax]
foreach inst $pairs {
  set pair_bottom [expr {min($pair_bottom, [[$inst getBBox] yMin])}]
}
if {[lindex $south_inner 2] + $rail_space > $pair_bottom} {
  utl::error FLW 923 "the south rails need [expr {([lindex $south_inner 2] + $rail_space) / double($um)}] um below the partitions"
}

set top_metal2_shapes {}
foreach rail [list $south_outer $south_inner $north_outer $north_inner] {
  lassign $rail net y_min y_max
  lappend top_metal2_shapes [list $net $rail_west $y_min $rail_east $y_max]
}

# STRAPS
# One strap on every column, from rail to rail, against TopMetal2's preferred direction.
foreach column $columns {
  lassign $column net x_min x_max
  if {$net eq [lindex $south_inner 0]} {
    set y_min [lindex $south_inner 1]
  } else {
    set y_min [expr {[lindex $south_inner 2] + $rail_space}]
  }
  if {$net eq [lindex $north_inner 0]} {
    set y_max [lindex $north_inner 2]
  } else {
    set y_max [expr {[lindex $north_inner 1] - $rail_space}]
  }
  lappend top_metal2_shapes [list $net $x_min $y_min $x_max $y_max]
}

foreach net {VDD VSS} {
  set swire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}
foreach shape $top_metal2_shapes {
  lassign $shape net x_min y_min x_max y_max
  odb::dbSBox_create $swire($net) $top_metal2 $x_min $y_min $x_max $y_max STRIPE
}

# TOPVIA2
# Arrays of at most ten rows are spread along each overlap, so that the drop analysis
# sees the current enter along the whole length and not at one point.
set cut [expr {round(0.90 * $um)}]
set cut_space [expr {round(1.06 * $um)}]
set cut_pitch [expr {$cut + $cut_space}]
set enclosure_below [expr {round(0.50 * $um)}]
set enclosure_above [expr {round(0.55 * $um)}]
set chunk [expr {10 * $cut_pitch + round(0.2 * $um)}]

# Overlaps are merged first, over every TopMetal2 shape of a net: a strap ends on
# its rail, and two TopMetal1 shapes of one column overlap each other, so arrays
# drawn for each pair of shapes put cuts on cuts (TV2.a and TV2.b in runs top-r6 and
# top-r7).
set spans [dict create]
foreach upper $top_metal2_shapes {
  lassign $upper net x1 y1 x2 y2
  foreach lower $top_metal1_shapes {
    lassign $lower lower_net u1 v1 u2 v2
    if {$lower_net ne $net} {
      continue
    }
    set x_min [expr {max($x1, $u1)}]
    set x_max [expr {min($x2, $u2)}]
    set y_min [expr {max($y1, $v1)}]
    set y_max [expr {min($y2, $v2)}]
    if {$x_max <= $x_min || $y_max <= $y_min} {
      continue
    }
    dict lappend spans [list $net $x_min $x_max] [list $y_min $y_max]
  }
}

set via_count 0
set placed {}
dict for {key y_ranges} $spans {
  lassign $key net x_min x_max
  set merged {}
  foreach span [lsort -integer -index 0 $y_ranges] {
    lassign $span y_min y_max
    if {[llength $merged] > 0 && $y_min <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $y_max)}]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span y_min y_max
    foreach other $placed {
      lassign $other o_x1 o_y1 o_x2 o_y2
      if {$x_min < $o_x2 && $o_x1 < $x_max && $y_min < $o_y2 && $o_y1 < $y_max} {
        utl::error FLW 925 "TopVia2 regions of $net overlap without lining up at ([expr {$x_min / $um}], [expr {$y_min / $um}])"
      }
    }
    lappend placed [list $x_min $y_min $x_max $y_max]
  }

  set cut_columns [expr {($x_max - $x_min - 2 * $enclosure_above - $cut) / $cut_pitch + 1}]
  if {$cut_columns < 1} {
    continue
  }
  set x [expr {($x_min + $x_max) / 10 * 5}]
  foreach span $merged {
    lassign $span y_min y_max
    for {set bottom $y_min} {$bottom < $y_max} {incr bottom $chunk} {
      set top [expr {min($bottom + $chunk, $y_max)}]
      set rows [expr {($top - $bottom - 2 * $enclosure_above - $cut) / $cut_pitch + 1}]
      if {$rows < 1} {
        continue
      }
      set name "TopVia2_${rows}x${cut_columns}"
      set via [$block findVia $name]
      if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        set params [$via getViaParams]
        $params setBottomLayer $top_metal1
        $params setCutLayer [$tech findLayer TopVia2]
        $params setTopLayer $top_metal2
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing $cut_space
        $params setYCutSpacing $cut_space
        $params setXBottomEnclosure $enclosure_below
        $params setYBottomEnclosure $enclosure_below
        $params setXTopEnclosure $enclosure_above
        $params setYTopEnclosure $enclosure_above
        $params setNumCutRows $rows
        $params setNumCutCols $cut_columns
        $via setViaParams $params
      }
      odb::dbSBox_create $swire($net) $via $x [expr {($bottom + $top) / 10 * 5}] STRIPE
      incr via_count
    }
  }
}
utl::info FLW 924 "[llength $columns] TopMetal1 columns, [llength $top_metal2_shapes] TopMetal2 shapes, $via_count TopVia2 arrays"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

source [file join [file dirname [info script]] grid_drop.tcl]
