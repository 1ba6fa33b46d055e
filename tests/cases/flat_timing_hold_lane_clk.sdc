# The level's functional constraints with 1 ns of hold uncertainty on lane_clk. Hold is
# built for 50 ps, so flat timing must fail on hold, at the slow corner as at the fast.
# FLAT_BASE_SDC names another functional file, for the synthetic top.
if {[info exists ::env(FLAT_BASE_SDC)]} {
  source $::env(FLAT_BASE_SDC)
} else {
  source [file join constraints [current_design]_func.sdc]
}
set_clock_uncertainty -hold 1.0 [get_clocks lane_clk]
