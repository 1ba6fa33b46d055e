# SCAN
# Flops are replaced before the grid is built, since scan_replace fails on this kit once
# the grid exists. Chains keep the existing scan_en port as their enable.
set_dft_config -max_length 800 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in_{}} \
  -scan_out_name_pattern {scan_out_{}}

# FLOPS KEPT OUT
# The DFT commands have no exclusion list, but scan_replace and the chain builder both
# pass over dont_touch cells. The flops named in SCAN_EXCLUDE are dont_touch for these
# two commands only, so they stay plain flops off every chain. Patterns are matched
# against flops alone, because tie cells placed beside a flop take its name.
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  lappend flops [sta::sta_to_db_inst $cell]
}
set excluded {}
foreach pattern [env_var_or_empty SCAN_EXCLUDE] {
  set matches {}
  foreach inst $flops {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 951 "SCAN_EXCLUDE pattern $pattern matches [llength $matches] flops, one expected"
  }
  lappend excluded {*}$matches
}
foreach inst $excluded {
  $inst setDoNotTouch 1
}

scan_replace
tee -file $::env(REPORTS_DIR)/2_scan_chains.txt -quiet {report_dft_plan -verbose}
execute_dft_plan

foreach inst $excluded {
  $inst setDoNotTouch 0
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    utl::error FLW 952 "[$inst getName] became a scan flop ($master)"
  }
  utl::info FLW 953 "[$inst getName] kept out of the chains as $master"
}

# CHAIN ENDS
# Ports named like the chain ends in the RTL are taken over by the chains. The tie cell
# and the port buffers that held those outputs low in the RTL are then left without a
# load, and are removed until none is left.
set block [ord::get_db_block]
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(tie|buf_)} [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
        continue
      }
      lappend outputs $net
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      utl::info FLW 954 "removed [$inst getName] ([[$inst getMaster] getName]), left without a load"
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# Chain ends declared in the RTL fix the number of chains, so a plan with another number
# stops the flow.
set chains [llength [[$block getDft] getScanChains]]
if {$chains != $::env(SCAN_CHAINS)} {
  utl::error FLW 955 "$chains scan chains stitched, $::env(SCAN_CHAINS) expected"
}

# CHAIN LINKS OFF FOR THE FIRST PLACEMENT
# Where SCAN_ORDER_BY_PLACEMENT is set, each chain is written down from its tail to its
# head and its links are taken off, so that the first global placement does not pull
# flops together by name. scan_order.tcl links them again by placement.
if {[env_var_equals SCAN_ORDER_BY_PLACEMENT 1]} {
  set order [open $::env(RESULTS_DIR)/2_scan_order.txt w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm scan_in_$chain]
    set scan_out [$block findBTerm scan_out_$chain]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 956 "chain $chain has no scan_in_$chain or scan_out_$chain port"
    }
    set names {}
    set links {}
    set output_pin ""
    set net [$scan_out getNet]
    while {[lsearch -exact [$net getBTerms] $scan_in] < 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [[$driver getInst] findITerm SCD] eq "NULL"} {
        utl::error FLW 957 "chain $chain meets [$net getName] with no scan flop driving it"
      }
      if {$output_pin eq ""} {
        set output_pin [[$driver getMTerm] getName]
      } elseif {[[$driver getMTerm] getName] ne $output_pin} {
        utl::error FLW 958 "chain $chain links through [[$driver getMTerm] getName] and $output_pin"
      }
      set inst [$driver getInst]
      set names [linsert $names 0 [$inst getName]]
      lappend links [$inst findITerm SCD]
      set net [[$inst findITerm SCD] getNet]
      if {[llength $names] > 1000} {
        utl::error FLW 959 "chain $chain does not reach scan_in_$chain"
      }
    }
    puts $order [list scan_in_$chain scan_out_$chain $output_pin $names]
    foreach iterm $links {
      $iterm disconnect
    }
    utl::info FLW 960 "chain $chain: [llength $names] flops unlinked until placement"
  }
  close $order
}

# New chain ends are new ports, so the constraints are read again to time them.
read_sdc $::env(FUNC_SDC)
