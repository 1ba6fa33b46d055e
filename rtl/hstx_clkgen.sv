// AXI clock divider and the reset synchronisers of every domain.
module hstx_clkgen (
  input  logic lane_clk,
  input  logic lane_rst_n,
  input  logic por_rst_n,
  input  logic axil_rst_n,
  input  logic fb_clk,
  input  logic fb_rst_n,
  input  logic scan_mode,
  input  logic func_stop,
  output logic axil_clk,
  output logic lane_reset_n,
  output logic lane_edge_reset_n,
  output logic func_reset_n,
  output logic axil_reset_n,
  output logic axil_edge_reset_n,
  output logic fb_reset_n
);

  logic divider_phase;
  logic por_reset_n;
  logic func_run;

  // RESET SYNCHRONISERS
  hstx_reset_sync u_lane_reset (
    .clk       (lane_clk),
    .rst_pin_n (lane_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (lane_reset_n)
  );

  // The lane state that the AXI4-Lite side reads, and the AXI4-Lite registers
  // that the lane side reads, are cleared only at a clock edge, so that a reset
  // never reaches the other domain inside its cycle.
  hstx_reset_sync #(.CLOCKED_ASSERT(1'b1)) u_lane_edge_reset (
    .clk       (lane_clk),
    .rst_pin_n (lane_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (lane_edge_reset_n)
  );

  hstx_reset_sync u_por_reset (
    .clk       (lane_clk),
    .rst_pin_n (por_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (por_reset_n)
  );

  hstx_reset_sync u_axil_reset (
    .clk       (axil_clk),
    .rst_pin_n (axil_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (axil_reset_n)
  );

  hstx_reset_sync #(.CLOCKED_ASSERT(1'b1)) u_axil_edge_reset (
    .clk       (axil_clk),
    .rst_pin_n (axil_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (axil_edge_reset_n)
  );

  hstx_reset_sync u_fb_reset (
    .clk       (fb_clk),
    .rst_pin_n (fb_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (fb_reset_n)
  );

  // DIVIDER
  // Only the power-on reset clears the phase, so a lane or AXI reset alone
  // neither stops the AXI clock nor lets it run at the lane rate.
  always_ff @(posedge lane_clk or negedge por_reset_n)
    if (!por_reset_n)
      divider_phase <= 1'b0;
    else
      divider_phase <= !divider_phase;

  hstx_clock_gate u_axil_gate (
    .clk         (lane_clk),
    .enable      (divider_phase),
    .test_enable (scan_mode),
    .gated_clk   (axil_clk)
  );

  // FUNCTIONAL RESET
  // The MBIST hold is taken as data by a reset register among the loads of
  // each region (this one for the centre units, one in each slice), so no
  // asynchronous release crosses the strip. func_stop is already on lane_clk,
  // so one register is enough and a lane reset is released no later. The
  // centre's register is cleared at an edge, as the AXI4-Lite side reads its
  // state.
  (* keep *)
  always_ff @(posedge lane_clk or negedge lane_edge_reset_n)
    if (!lane_edge_reset_n)
      func_run <= 1'b0;
    else
      func_run <= !func_stop;

  assign func_reset_n = scan_mode ? lane_reset_n : func_run;

endmodule
