// Scan shift through the lane pair's four chains.
`timescale 1ns/1ps

module pair_shift_tb;

  parameter real SHIFT_HALF = 20.0;
  parameter integer LENGTH_0 = 1;
  parameter integer LENGTH_1 = 1;
  parameter integer LENGTH_2 = 1;
  parameter integer LENGTH_3 = 1;
  parameter [3:0] INVERT = 4'b0000;

  localparam integer LONGEST_01 = LENGTH_0 > LENGTH_1 ? LENGTH_0 : LENGTH_1;
  localparam integer LONGEST_23 = LENGTH_2 > LENGTH_3 ? LENGTH_2 : LENGTH_3;
  localparam integer LONGEST = LONGEST_01 > LONGEST_23 ? LONGEST_01 : LONGEST_23;

  reg clk = 1'b0;
  reg enable = 1'b0;
  wire [3:0] scan_in;
  wire [3:0] scan_out;
  wire credit_return;
  wire [3:0] mbist_fail;
  wire [39:0] lane_tx_a;
  wire [39:0] lane_tx_b;

  always #(SHIFT_HALF) clk = ~clk;

  // DEVICE
  // The reset pin is held inactive, and scan_mode puts it in place of the retiming register.
  hstx_lane_pair dut (
    .lane_clk(clk),
    .lane_rst_n(1'b1),
    .live_valid(1'b0),
    .live_first(1'b0),
    .live_last(1'b0),
    .live_addr(9'd0),
    .live_data(64'd0),
    .replay_valid(1'b0),
    .replay_first(1'b0),
    .replay_last(1'b0),
    .replay_addr(9'd0),
    .msg_valid(1'b0),
    .msg_data(16'd0),
    .credit_return(credit_return),
    .mbist_hold(1'b0),
    .mbist_en(1'b0),
    .mbist_valid(1'b0),
    .mbist_write(1'b0),
    .mbist_addr(8'd0),
    .mbist_data(1'b0),
    .mbist_clear(1'b0),
    .mbist_fail(mbist_fail),
    .lane_tx_a(lane_tx_a),
    .lane_tx_b(lane_tx_b),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in_0(scan_in[0]),
    .scan_in_1(scan_in[1]),
    .scan_in_2(scan_in[2]),
    .scan_in_3(scan_in[3]),
    .scan_out_0(scan_out[0]),
    .scan_out_1(scan_out[1]),
    .scan_out_2(scan_out[2]),
    .scan_out_3(scan_out[3])
  );

  // DELAYS
  // A run with delays names the partition's SDF file in PAIR_SDF.
`ifdef PAIR_SDF
  initial $sdf_annotate(`PAIR_SDF, dut);
`endif

  // CHAINS
  scan_chain_checker #(.INDEX(0), .LENGTH(LENGTH_0), .START(0), .INVERT(INVERT[0]))
    chain_0 (.clk(clk), .enable(enable), .scan_out(scan_out[0]), .scan_in(scan_in[0]));
  scan_chain_checker #(.INDEX(1), .LENGTH(LENGTH_1), .START(1), .INVERT(INVERT[1]))
    chain_1 (.clk(clk), .enable(enable), .scan_out(scan_out[1]), .scan_in(scan_in[1]));
  scan_chain_checker #(.INDEX(2), .LENGTH(LENGTH_2), .START(2), .INVERT(INVERT[2]))
    chain_2 (.clk(clk), .enable(enable), .scan_out(scan_out[2]), .scan_in(scan_in[2]));
  scan_chain_checker #(.INDEX(3), .LENGTH(LENGTH_3), .START(3), .INVERT(INVERT[3]))
    chain_3 (.clk(clk), .enable(enable), .scan_out(scan_out[3]), .scan_in(scan_in[3]));

  // SEQUENCE
  initial begin
    repeat (2) @(posedge clk);
    #1 enable = 1'b1;
    repeat (LONGEST + 84) @(posedge clk);
    #1 enable = 1'b0;
    #1 $display("SCAN done");
    $finish;
  end

endmodule
