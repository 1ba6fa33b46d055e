# CLOCKS
create_clock -name lane_clk -period 40.0 [get_ports lane_clk]
create_clock -name fb_clk -period 40.0 [get_ports fb_clk]

# The divider gate is found by its instance name, since synthesis adds gates of the same
# cell.
set gate_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_axil_gate*]
if {[llength $gate_cells] != 1} {
  error "expected one sg13g2_slgcp_1 named *u_axil_gate* for the AXI clock, found [llength $gate_cells]"
}
set gate_output [get_pins -of_objects $gate_cells -filter "direction == output"]

# scan_mode holds the divider gate open, so the AXI registers shift on every lane edge.
create_generated_clock -name axil_clk -source [get_ports lane_clk] -divide_by 1 $gate_output

# The forwarded copy keeps its name so that the AXI ports count from it as in operation.
create_generated_clock -name s_axil_aclk -source $gate_output -divide_by 1 [get_ports s_axil_aclk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift holds scan_mode high, so every reset comes straight from its pin and the divider
# gate stays open.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ELECTRICAL
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Both clocks come in phase from the tester while shifting. Each port gets a budget from
# the lane registers' mean clock arrival, and the pass-through's ports, scan_en and the
# chain ends also get one from the pass-through registers', as in operation.
source /opt/signoff/sdc.tcl
set lane_outside [at_mean_arrival lane_clk]
set axil_outside [at_mean_arrival s_axil_aclk]
set fb_outside [at_mean_arrival fb_clk]

set reset_names {lane_rst_n por_rst_n s_axil_aresetn fb_rst_n}
set lane_inputs {}
set lane_outputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_property $port full_name]
  if {![string match s_axil_* $name] && $name ni $reset_names} {
    lappend lane_inputs $port
  }
}
foreach port [all_outputs] {
  if {![string match s_axil_* [get_property $port full_name]]} {
    lappend lane_outputs $port
  }
}
set_input_delay {*}$lane_outside -max 10.0 $lane_inputs
set_input_delay {*}$lane_outside -min 0.0 $lane_inputs
set_output_delay {*}$lane_outside -max 10.0 $lane_outputs
set_output_delay {*}$lane_outside -min 0.0 $lane_outputs

set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set fb_ports [get_ports {fb_in[*] fb_out[*] scan_en scan_in_* scan_out_*}]
set fb_inputs {}
set fb_outputs {}
foreach port $fb_ports {
  if {[get_property $port direction] eq "input"} {
    lappend fb_inputs $port
  } else {
    lappend fb_outputs $port
  }
}
set_input_delay {*}$fb_outside -add_delay -max 10.0 $fb_inputs
set_input_delay {*}$fb_outside -add_delay -min 0.0 $fb_inputs
set_output_delay {*}$fb_outside -add_delay -max 10.0 $fb_outputs
set_output_delay {*}$fb_outside -add_delay -min 0.0 $fb_outputs

set_input_delay {*}$axil_outside -max 10.0 $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 10.0 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# CROSSINGS
# No register path joins the pass-through to the lane or AXI registers, and each chain
# stays within one clock family, so the only paths between the families run through the
# ports above. A port's path from one family's budget into a flop of the other is bounded
# as a plain path of one shift period, and its hold is checked against the budget of the
# flop's own family. Without this, the pass-through chain's end was held to the lane
# registers' mean arrival, 2.2 ns after the pass-through's (run top-r7, -1.51 ns on
# scan_out_1).
set fb_clocks [get_clocks fb_clk]
set lane_clocks [get_clocks {lane_clk axil_clk s_axil_aclk}]
set_max_delay 40.0 -ignore_clock_latency -from $fb_clocks -to $lane_clocks
set_max_delay 40.0 -ignore_clock_latency -from $lane_clocks -to $fb_clocks
set_false_path -hold -from $fb_clocks -to $lane_clocks
set_false_path -hold -from $lane_clocks -to $fb_clocks

# RESETS
set reset_inputs [get_ports $reset_names]
# In shift each reset pin reaches every flop of its domain around the synchronisers, so
# it is bounded to half the shift period as a plain path.
set_max_delay 20.0 -ignore_clock_latency -from $reset_inputs
# The pins are held inactive while shifting, so no removal check applies.
set_false_path -hold -from $reset_inputs
