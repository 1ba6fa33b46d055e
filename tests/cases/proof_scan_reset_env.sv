// Flags from the slice above a partition in scan mode, held low for EDGES edges after a reset.
module proof_scan_reset_env #(
  parameter int EDGES = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] request,
  output logic [5:0] valid
);

  logic [EDGES-1:0] released;  // rst_n high at each of the last EDGES edges

  // Plain registers starting at 0, so the first cycles of a run count as after a reset.
  always_ff @(posedge clk) begin
    released[0] <= rst_n;
    for (int stage = 1; stage < EDGES; stage++)
      released[stage] <= released[stage-1];
  end

  assign valid = &released ? request : '0;

endmodule

module proof_pair_scan_env (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        live_valid,
  input  logic        live_first,
  input  logic        live_last,
  input  logic [8:0]  live_addr,
  input  logic [63:0] live_data,
  input  logic        replay_valid,
  input  logic        replay_first,
  input  logic        replay_last,
  input  logic [8:0]  replay_addr,
  input  logic        msg_valid,
  input  logic [15:0] msg_data,
  output logic        credit_return,
  input  logic        mbist_hold,
  input  logic        mbist_en,
  input  logic        mbist_valid,
  input  logic        mbist_write,
  input  logic [7:0]  mbist_addr,
  input  logic        mbist_data,
  input  logic        mbist_clear,
  output logic [3:0]  mbist_fail,
  output logic [39:0] lane_tx_a,
  output logic [39:0] lane_tx_b,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        scan_in_0,
  input  logic        scan_in_1,
  input  logic        scan_in_2,
  input  logic        scan_in_3,
  output logic        scan_out_0,
  output logic        scan_out_1,
  output logic        scan_out_2,
  output logic        scan_out_3
);

  logic [5:0] valid;

  proof_scan_reset_env u_env (
    .clk     (lane_clk),
    .rst_n   (lane_rst_n),
    .request ({live_valid, replay_valid, msg_valid, mbist_en, mbist_valid, mbist_clear}),
    .valid   (valid)
  );

  hstx_lane_pair u_pair (.lane_clk, .lane_rst_n, .live_valid (valid[5]), .live_first, .live_last,
                         .live_addr, .live_data, .replay_valid (valid[4]), .replay_first,
                         .replay_last, .replay_addr, .msg_valid (valid[3]), .msg_data,
                         .credit_return, .mbist_hold, .mbist_en (valid[2]), .mbist_valid (valid[1]),
                         .mbist_write, .mbist_addr, .mbist_data, .mbist_clear (valid[0]),
                         .mbist_fail, .lane_tx_a, .lane_tx_b, .scan_en, .scan_mode, .scan_in_0,
                         .scan_in_1, .scan_in_2, .scan_in_3, .scan_out_0, .scan_out_1, .scan_out_2,
                         .scan_out_3);

endmodule
