// Scan shift through the top's own five chains and the sixteen chains of its partitions.
`timescale 1ns/1ps

module top_shift_tb;

  parameter real SHIFT_HALF = 20.0;
  parameter integer LENGTH_0 = 1;
  parameter integer LENGTH_1 = 1;
  parameter integer LENGTH_2 = 1;
  parameter integer LENGTH_3 = 1;
  parameter integer LENGTH_4 = 1;
  parameter [4:0] INVERT = 5'b00000;
  parameter integer PAIR_LENGTH_0 = 1;
  parameter integer PAIR_LENGTH_1 = 1;
  parameter integer PAIR_LENGTH_2 = 1;
  parameter integer PAIR_LENGTH_3 = 1;
  parameter [15:0] PAIR_INVERT = 16'h0000;

  localparam integer LONGEST_01 = LENGTH_0 > LENGTH_1 ? LENGTH_0 : LENGTH_1;
  localparam integer LONGEST_23 = LENGTH_2 > LENGTH_3 ? LENGTH_2 : LENGTH_3;
  localparam integer LONGEST_03 = LONGEST_01 > LONGEST_23 ? LONGEST_01 : LONGEST_23;
  localparam integer LONGEST_OWN = LONGEST_03 > LENGTH_4 ? LONGEST_03 : LENGTH_4;
  localparam integer PAIR_LONGEST_01 = PAIR_LENGTH_0 > PAIR_LENGTH_1 ? PAIR_LENGTH_0 : PAIR_LENGTH_1;
  localparam integer PAIR_LONGEST_23 = PAIR_LENGTH_2 > PAIR_LENGTH_3 ? PAIR_LENGTH_2 : PAIR_LENGTH_3;
  localparam integer PAIR_LONGEST = PAIR_LONGEST_01 > PAIR_LONGEST_23 ? PAIR_LONGEST_01 : PAIR_LONGEST_23;
  localparam integer LONGEST = LONGEST_OWN > PAIR_LONGEST ? LONGEST_OWN : PAIR_LONGEST;

  reg clk = 1'b0;
  reg enable = 1'b0;
  wire [4:0] scan_in;
  wire [4:0] scan_out;
  wire [15:0] scan_in_pair;
  wire [15:0] scan_out_pair;
  wire vid_tready;
  wire io_msg_ready;
  wire host_msg_ready;
  wire [319:0] lane_tx;
  wire s_axil_aclk;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire [1:0] s_axil_bresp;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire [1:0] s_axil_rresp;
  wire [31:0] s_axil_rdata;
  wire [143:0] fb_out;
  wire mbist_done;
  wire mbist_fail;

  always #(SHIFT_HALF) clk = ~clk;

  // DEVICE
  // Every clock shifts at the same 40 ns edge. The reset pins are held inactive, and
  // scan_mode puts them in place of the synchroniser outputs and opens the divider gate.
  hstx_top dut (
    .lane_clk(clk),
    .lane_rst_n(1'b1),
    .por_rst_n(1'b1),
    .fb_clk(clk),
    .fb_rst_n(1'b1),
    .vid_tdata(256'd0),
    .vid_tkeep(32'd0),
    .vid_tuser(1'b0),
    .vid_tlast(1'b0),
    .vid_tvalid(1'b0),
    .vid_tready(vid_tready),
    .io_msg_data(16'd0),
    .io_msg_valid(1'b0),
    .io_msg_ready(io_msg_ready),
    .lane_tx(lane_tx),
    .host_msg_data(32'd0),
    .host_msg_valid(1'b0),
    .host_msg_ready(host_msg_ready),
    .s_axil_aclk(s_axil_aclk),
    .s_axil_aresetn(1'b1),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .fb_in(144'd0),
    .fb_out(fb_out),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in_pair(scan_in_pair),
    .scan_out_pair(scan_out_pair),
    .scan_in_0(scan_in[0]),
    .scan_in_1(scan_in[1]),
    .scan_in_2(scan_in[2]),
    .scan_in_3(scan_in[3]),
    .scan_in_4(scan_in[4]),
    .scan_out_0(scan_out[0]),
    .scan_out_1(scan_out[1]),
    .scan_out_2(scan_out[2]),
    .scan_out_3(scan_out[3]),
    .scan_out_4(scan_out[4]),
    .mbist_mode(1'b0),
    .mbist_start(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // DELAYS
  // A run with delays names the top's SDF file in TOP_SDF and the partition's in
  // PAIR_SDF, which is annotated on every copy.
`ifdef TOP_SDF
  initial begin
    $sdf_annotate(`TOP_SDF, dut);
    $sdf_annotate(`PAIR_SDF, dut.u_pair0);
    $sdf_annotate(`PAIR_SDF, dut.u_pair1);
    $sdf_annotate(`PAIR_SDF, dut.u_pair2);
    $sdf_annotate(`PAIR_SDF, dut.u_pair3);
  end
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
  scan_chain_checker #(.INDEX(4), .LENGTH(LENGTH_4), .START(4), .INVERT(INVERT[4]))
    chain_4 (.clk(clk), .enable(enable), .scan_out(scan_out[4]), .scan_in(scan_in[4]));

  // PARTITION CHAINS
  // Bit 4k+c of scan_in_pair and scan_out_pair is chain c of partition u_pair<k>.
  genvar chain;
  generate
    for (chain = 0; chain < 16; chain = chain + 1) begin : pair
      localparam integer LENGTH = chain % 4 == 0 ? PAIR_LENGTH_0 :
                                  chain % 4 == 1 ? PAIR_LENGTH_1 :
                                  chain % 4 == 2 ? PAIR_LENGTH_2 : PAIR_LENGTH_3;
      scan_chain_checker #(.LABEL("pair chain"), .INDEX(chain), .LENGTH(LENGTH), .START(5 + chain),
                           .INVERT(PAIR_INVERT[chain]))
        checker (.clk(clk), .enable(enable), .scan_out(scan_out_pair[chain]), .scan_in(scan_in_pair[chain]));
    end
  endgenerate

  // SEQUENCE
  initial begin
    repeat (2) @(posedge clk);
    #1 enable = 1'b1;
    repeat (LONGEST + 100) @(posedge clk);
    #1 enable = 1'b0;
    #1 $display("SCAN done");
    $finish;
  end

endmodule
