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

# PIN CHANNELS
# Rows are cut over a band along each descriptor macro's pin edge, so the band holds no
# cells, no Metal1 rails and no rail-to-TopMetal1 via stacks. In the clean release run the
# router's last shorts sat in the 5 um of Metal5 between the macro grid's top stripe and
# the pin edge and in the first rows above it, among via stacks, clock buffers and the
# tracker's registers, and one worker held the route for over two hours on them.
set channel [ord::microns_to_dbu $::env(DESCRIPTOR_PIN_CHANNEL)]
set halo_dbu [ord::microns_to_dbu $halo_x]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  set pin_sum 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_sum [expr {$pin_sum + [[$iterm getBBox] yMin]}]
    incr pin_count
  }
  if {$pin_count == 0} {
    utl::error FLW 971 "[$inst getName] has no signal pins"
  }
  if {$pin_sum / $pin_count > ([$box yMin] + [$box yMax]) / 2} {
    set band_south [$box yMax]
    set band_north [expr {[$box yMax] + $channel}]
  } else {
    set band_south [expr {[$box yMin] - $channel}]
    set band_north [$box yMin]
  }
  set band_west [expr {[$box xMin] - $halo_dbu}]
  set band_east [expr {[$box xMax] + $halo_dbu}]

  set cut 0
  set blockage_south $band_south
  set blockage_north $band_north
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $band_south || [$row_box yMin] >= $band_north
        || [$row_box xMax] <= $band_west || [$row_box xMin] >= $band_east} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_width_dbu [$site getWidth]
    set orient [$row getOrient]
    set row_west [$row_box xMin]
    set row_east [$row_box xMax]
    set row_y [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($band_west - $row_west) / $site_width_dbu}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_west $row_y $orient HORIZONTAL \
        $west_sites $site_width_dbu
    }
    set east_start [expr {$row_west + (($band_east - $row_west + $site_width_dbu - 1) / $site_width_dbu) * $site_width_dbu}]
    set east_sites [expr {($row_east - $east_start) / $site_width_dbu}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL \
        $east_sites $site_width_dbu
    }
    set blockage_south [expr {min($blockage_south, $row_y)}]
    set blockage_north [expr {max($blockage_north, [$row_box yMax])}]
    incr cut
  }
  create_blockage -region [list [ord::dbu_to_microns $band_west] [ord::dbu_to_microns $blockage_south] \
    [ord::dbu_to_microns $band_east] [ord::dbu_to_microns $blockage_north]]
  utl::info FLW 972 [format "%s: %d rows cut over x %.1f to %.1f um, y %.1f to %.1f um" \
    [$inst getName] $cut [ord::dbu_to_microns $band_west] [ord::dbu_to_microns $band_east] \
    [ord::dbu_to_microns $blockage_south] [ord::dbu_to_microns $blockage_north]]
}
