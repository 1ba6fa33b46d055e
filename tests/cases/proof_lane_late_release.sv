// Two wrappers of one lane, the second held in reset up to two more edges after a reset while its slots are idle.
module proof_lane_gold (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold_more,
  input  logic             live_valid,
  input  logic             live_first,
  input  logic             live_last,
  input  logic [8:0]       live_addr,
  input  logic [31:0]      live_data,
  input  logic             replay_valid,
  input  logic             replay_first,
  input  logic             replay_last,
  input  logic [8:0]       replay_addr,
  input  logic             msg_valid,
  input  logic [15:0]      msg_data,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [7:0]       bist_address,
  input  logic [31:0]      bist_data,
  output logic [1:0][31:0] read_data,
  output logic             credit,
  output logic [39:0]      lane_tx
);

  hstx_lane u_lane (.clk, .rst_n, .live_valid, .live_first, .live_last, .live_addr, .live_data,
                    .replay_valid, .replay_first, .replay_last, .replay_addr, .msg_valid, .msg_data,
                    .bist_enable, .bist_write, .bist_read, .bist_address, .bist_data, .read_data, .credit,
                    .lane_tx);

endmodule

module proof_lane_gate (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold_more,
  input  logic             live_valid,
  input  logic             live_first,
  input  logic             live_last,
  input  logic [8:0]       live_addr,
  input  logic [31:0]      live_data,
  input  logic             replay_valid,
  input  logic             replay_first,
  input  logic             replay_last,
  input  logic [8:0]       replay_addr,
  input  logic             msg_valid,
  input  logic [15:0]      msg_data,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [7:0]       bist_address,
  input  logic [31:0]      bist_data,
  output logic [1:0][31:0] read_data,
  output logic             credit,
  output logic [39:0]      lane_tx
);

  logic [1:0] since;   // edges since rst_n rose
  logic       seen;    // a reset has happened
  logic       held;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      since <= '0;
      seen <= 1'b1;
    end else if (since != 2'd3) begin
      since <= since + 1'b1;
    end

  assign held = hold_more && seen && since < 2'd2 && !live_valid && !replay_valid && !msg_valid;

  hstx_lane u_lane (.clk, .rst_n(rst_n && !held), .live_valid, .live_first, .live_last, .live_addr,
                    .live_data, .replay_valid, .replay_first, .replay_last, .replay_addr, .msg_valid,
                    .msg_data, .bist_enable, .bist_write, .bist_read, .bist_address, .bist_data, .read_data,
                    .credit, .lane_tx);

endmodule
