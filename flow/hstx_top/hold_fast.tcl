source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# HOLD AT THE FAST CORNER ALONE
# The flow's sessions load two corners, and there the divided AXI clock takes the slow
# corner's latency up to its divider at the fast corner too, so the flow's constraints
# leave hold towards it unrepaired. This session loads the fast corner alone, where that
# latency is right, and repairs hold on every path that starts or ends on the AXI clocks.
# Paths within the lane and pass-through clocks keep their repair at global route, where
# setup is watched at the slow corner.
unset_path_exceptions -hold -to [get_clocks {axil_clk s_axil_aclk}]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks fb_clk] -to [get_clocks fb_clk]
estimate_parasitics -placement
report_worst_slack -min

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_2_hold.odb
