# FLOW CONSTRAINTS
# The flow repairs against one file, so scan_en is set free here and the shift paths get
# their hold repair at the functional period. Setup from scan_en is not repaired at that
# period, because scan_en is a constant in every mode that is timed at it (low in func and
# mbist) and changes only in shift, which is timed at 25 MHz by its own file.
source constraints/hstx_top_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The flow loads the slow and fast corners together, and then the divided AXI clock takes
# the slow corner's latency up to its divider at the fast corner too. Hold towards it
# read -1.59 ns into s_axil_rdata[1] with both corners loaded and +0.25 ns with the fast
# corner alone (run top-r7). Of that run's 2,905 hold cells, 1,600 sat on paths with over
# 0.5 ns of hold slack at sign-off, some of them on setup-critical nets. The forwarded
# copy fares the same: the AXI read data outputs read -1.72 ns at the tree with both
# corners loaded, and repair added delay cells until they read -0.30 ns that way and
# +1.71 ns with the fast corner alone (run top-r8). Hold towards
# both clocks is therefore not repaired here and is judged by sign-off, which loads one
# corner at a time.
set_false_path -hold -to [get_clocks {axil_clk s_axil_aclk}]
