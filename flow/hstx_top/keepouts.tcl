# KEEP-OUTS
# Top cells stay off the partitions and out of the macros' halos. The blockages are made
# after the macro placer, whose area check would count them on top of the macros.
set block [ord::get_db_block]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]]
}

# CHANNELS UNDER THE DESCRIPTOR MACROS
# Each descriptor macro covers the top of a channel between two partitions, so a cell
# placed in that channel has no way up to the strip below TopMetal2. Tracker registers
# placed there in run top-r14 had their clock nets global-routed around the partitions,
# up to 0.91 pF and 7 ns on one net. Those two channels are kept free of cells.
set partitions {}
set tables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] eq "hstx_lane_pair"} {
    lappend partitions [$inst getBBox]
  } else {
    lappend tables [$inst getBBox]
  }
}
set partitions [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $partitions]
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  foreach table $tables {
    if {[$table xMin] < [$left xMax] && [$table xMax] > [$right xMin]} {
      create_blockage -region [list \
        [ord::dbu_to_microns [$left xMax]] [ord::dbu_to_microns [$left yMin]] \
        [ord::dbu_to_microns [$right xMin]] [ord::dbu_to_microns [$left yMax]]]
      utl::info FLW 970 [format "channel at x %.1f to %.1f um kept free of cells" \
        [ord::dbu_to_microns [$left xMax]] [ord::dbu_to_microns [$right xMin]]]
    }
  }
}
