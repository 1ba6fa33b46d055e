source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS
# Case tables that the reader turned into ROMs go back to logic before the
# memory passes, because a ROM takes in the register behind it and the
# register then loses the name that equivalence checks look for.
yosys memory_map -rom-only
set lookahead_map "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$lookahead_map
synth -top $::env(DESIGN_NAME) -run fine: {*}$lookahead_map
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# LATCHES
techmap -map $::env(LATCH_MAP_FILE)

# CLOCK GATES
# Registers that share an enable get one gate. The gate's test enable goes to scan_en,
# because a closed gate would stop its registers from shifting. Gates written in the RTL
# keep the test enable given there.
set rtl_gates [tee -q -s result.string select -list t:sg13g2_slgcp_1]
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size 4
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:sg13g2_slgcp_1] {
  if {$gate ni $rtl_gates} {
    connect -port [lindex [split $gate /] end] SCE scan_en
  }
}
yosys cd

# FLOPS AND CELLS
# Flip-flops are named after the register bits they hold, so that the
# netlist's registers find their RTL partners in equivalence checks.
splitnets
yosys rename -wire t:*DFF*
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
