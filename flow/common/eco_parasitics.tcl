# SIGN-OFF PARASITICS
# Extraction takes each cut's resistance from its layer, so the technology LEF's
# values are set on the layers first, whatever the flow's RC settings left there.
# The kit's rules give the nominal view, and the slow and fast corners take it
# with 12% more and less capacitance, as sign-off does.
set tech_lef [open $::env(TECH_LEF)]
set cut_layer ""
foreach line [split [read $tech_lef] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set cut_layer $name
  } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
    set cut_layer "cut:$cut_layer"
  } elseif {[regexp {^\s*RESISTANCE\s+([0-9.]+)} $line -> ohms] && [string match cut:* $cut_layer]} {
    [[ord::get_db_tech] findLayer [string range $cut_layer 4 end]] setResistance $ohms
    set cut_layer ""
  }
}
close $tech_lef

set ::rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set ::corner_scales {slow 1.12 fast 0.88 typ 1}

proc read_corner_spefs {name} {
  foreach {corner scale} $::corner_scales {
    if {$corner in [sta::scenes]} {
      read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
    }
  }
}

proc extract_corner_spefs {name} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::rc_rules
  set nominal $::env(RESULTS_DIR)/$name.spef
  write_spef $nominal
  foreach {corner scale} $::corner_scales {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $::env(RESULTS_DIR)/${name}_$corner.spef
  }
  read_corner_spefs $name
}
