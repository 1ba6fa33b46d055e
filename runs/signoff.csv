name,figure,value
hstx_lane_pair,bench_peak_end_ns,1.11058e+06
hstx_lane_pair,bench_peak_start_ns,1.10798e+06
hstx_lane_pair,bench_pulse_latency_cycles,8
hstx_lane_pair,bench_video_accept_pct,12.72
hstx_lane_pair,cell_area_um2,386023
hstx_lane_pair,core_area_um2,1.31976e+06
hstx_lane_pair,die_area_um2,1.34104e+06
hstx_lane_pair,excepted_endpoints,0
hstx_lane_pair,exceptions,4
hstx_lane_pair,hold_slack_ns,0.052095
hstx_lane_pair,period_ns,7.272
hstx_lane_pair,power_mw,33.6702
hstx_lane_pair,setup_slack_ns,0.151058
hstx_lane_pair,synth_cells,7614
hstx_lane_pair,timed_endpoints,20928
hstx_lane_pair,wire_length_um,1.34541e+06
hstx_top,bench_peak_end_ns,1.11058e+06
hstx_top,bench_peak_start_ns,1.10798e+06
hstx_top,bench_pulse_latency_cycles,8
hstx_top,bench_video_accept_pct,12.72
hstx_top,cell_area_um2,327231
hstx_top,core_area_um2,6.70395e+06
hstx_top,die_area_um2,6.74973e+06
hstx_top,excepted_endpoints,2902
hstx_top,exceptions,17
hstx_top,hold_slack_ns,0.085691
hstx_top,max_delays_ns,73.6
hstx_top,period_ns,7.272
hstx_top,power_mw,170.145
hstx_top,setup_slack_ns,0.146832
hstx_top,synth_cells,6851
hstx_top,timed_endpoints,20002
hstx_top,wire_length_um,1.92564e+06
