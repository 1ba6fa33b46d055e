// MBIST run of the top with its four partitions, at speed in mbist mode.
`timescale 1ns/1ps

// MACRO PATHS
// The netlists written with an SDF file have no dots in their instance names.
`ifdef TOP_RTL
`define TABLE_LOW dut.u_tracker.u_table_low.u_macro
`define TABLE_HIGH dut.u_tracker.u_table_high.u_macro
`elsif TOP_SDF
`define TABLE_LOW dut.u_tracker_u_table_low_u_macro
`define TABLE_HIGH dut.u_tracker_u_table_high_u_macro
`else
`define TABLE_LOW dut.\u_tracker.u_table_low.u_macro
`define TABLE_HIGH dut.\u_tracker.u_table_high.u_macro
`endif

`ifdef PAIR_RTL
`define LANE_A_BANK_0 u_lane_a.u_resend_buf.u_sram_0.u_macro
`define LANE_A_BANK_1 u_lane_a.u_resend_buf.u_sram_1.u_macro
`define LANE_B_BANK_0 u_lane_b.u_resend_buf.u_sram_0.u_macro
`define LANE_B_BANK_1 u_lane_b.u_resend_buf.u_sram_1.u_macro
`elsif PAIR_SDF
`define LANE_A_BANK_0 u_lane_a_u_resend_buf_u_sram_0_u_macro
`define LANE_A_BANK_1 u_lane_a_u_resend_buf_u_sram_1_u_macro
`define LANE_B_BANK_0 u_lane_b_u_resend_buf_u_sram_0_u_macro
`define LANE_B_BANK_1 u_lane_b_u_resend_buf_u_sram_1_u_macro
`else
`define LANE_A_BANK_0 \u_lane_a.u_resend_buf.u_sram_0.u_macro
`define LANE_A_BANK_1 \u_lane_a.u_resend_buf.u_sram_1.u_macro
`define LANE_B_BANK_0 \u_lane_b.u_resend_buf.u_sram_0.u_macro
`define LANE_B_BANK_1 \u_lane_b.u_resend_buf.u_sram_1.u_macro
`endif

// One monitor and one fault site for each macro. The path is followed by a space before
// each pin, as an escaped instance name ends only at white space. A fault forces the
// macro's read data pin to the output register of the kit's functional model with one
// bit replaced, as Icarus cannot force a bit select of a port. The forced value is a net
// of its own, because Icarus does not follow a hierarchical reference in the expression
// of a force. In a run with delays that net lags the register by READ_DELAY, in place of
// the read arc that the force overrides.

// 1P macro: BIST writes and reads on port A.
`define MACRO_1P(index, name, path) \
  mbist_macro_monitor #(.INDEX(index), .NAME(name), .WIDTH(48), .SAMPLE_RISE(SAMPLE_RISE)) m_``index ( \
    .write_clk(path .A_BIST_CLK), .write_bist(path .A_BIST_EN), .write_men(path .A_BIST_MEN), \
    .write_wen(path .A_BIST_WEN), .write_addr(path .A_BIST_ADDR), .write_din(path .A_BIST_DIN), \
    .read_clk(path .A_BIST_CLK), .read_bist(path .A_BIST_EN), .read_men(path .A_BIST_MEN), \
    .read_ren(path .A_BIST_REN), .read_wen(path .A_BIST_WEN), .read_addr(path .A_BIST_ADDR), \
    .read_dout(path .A_DOUT), \
    .report_index(report_index), .exercised(exercised[index])); \
  wire [47:0] #(READ_DELAY) fault_data_``index = path .i_SRAM_1P_behavioral_bm_bist.dr_r & ~fault_mask[47:0] | \
                              {48{fault_value}} & fault_mask[47:0]; \
  initial begin \
    @(apply_fault); \
    if (fault_macro == index && fault_bit >= 0 && fault_bit < 48) begin \
      force path .A_DOUT = fault_data_``index; \
      fault_applied = fault_applied + 1; \
      $display("MBIST fault macro %0d %0s A_DOUT[%0d] stuck at %b", index, name, fault_bit, \
               fault_value); \
    end \
  end

// 2P macro: BIST writes on port A, reads on port B.
`define MACRO_2P(index, name, path) \
  mbist_macro_monitor #(.INDEX(index), .NAME(name), .WIDTH(32), .SAMPLE_RISE(SAMPLE_RISE)) m_``index ( \
    .write_clk(path .A_BIST_CLK), .write_bist(path .A_BIST_EN), .write_men(path .A_BIST_MEN), \
    .write_wen(path .A_BIST_WEN), .write_addr(path .A_BIST_ADDR), .write_din(path .A_BIST_DIN), \
    .read_clk(path .B_BIST_CLK), .read_bist(path .B_BIST_EN), .read_men(path .B_BIST_MEN), \
    .read_ren(path .B_BIST_REN), .read_wen(path .B_BIST_WEN), .read_addr(path .B_BIST_ADDR), \
    .read_dout(path .B_DOUT), \
    .report_index(report_index), .exercised(exercised[index])); \
  wire [31:0] #(READ_DELAY) fault_data_``index = path .i_SRAM_2P_behavioral_bm_bist.dr_b_r & ~fault_mask[31:0] | \
                              {32{fault_value}} & fault_mask[31:0]; \
  initial begin \
    @(apply_fault); \
    if (fault_macro == index && fault_bit >= 0 && fault_bit < 32) begin \
      force path .B_DOUT = fault_data_``index; \
      fault_applied = fault_applied + 1; \
      $display("MBIST fault macro %0d %0s B_DOUT[%0d] stuck at %b", index, name, fault_bit, \
               fault_value); \
    end \
  end

module top_mbist_tb;

  parameter real LANE_HALF = 3.636;  // lane_clk at 137.5 MHz, period 7.272 ns
  parameter real FB_HALF = 5.0;
  parameter integer RESET_CYCLES = 16;
  parameter integer POR_LEAD_CYCLES = 8;
  parameter integer RUN_UP_CYCLES = 64;     // lane domain running before mbist_mode rises
  parameter integer MODE_LEAD_CYCLES = 8;   // mbist_mode to mbist_start, interface minimum
  parameter integer HOLD_CYCLES = 20;       // mbist_start held after mbist_done
  parameter integer DONE_FALL_CYCLES = 4;   // mbist_start falling to mbist_done falling
  parameter integer RESUME_CYCLES = 64;     // mbist_mode falling to io_msg_ready rising
`ifdef TOP_SDF
  parameter real READ_DELAY = 5.2;          // macro read arcs of the slow corner SDF files
  parameter SAMPLE_RISE = 1'b1;
`else
  parameter real READ_DELAY = 0.0;
  parameter SAMPLE_RISE = 1'b0;
`endif

  // March C- issues 10 operations on each of the 256 addresses, one a cycle. The start
  // synchroniser, the command pipeline and the 16-cycle drain add 19 cycles, and the
  // interface allows 2,600 from the start edge to mbist_done.
  localparam integer ADDRESSES = 256;
  localparam integer MARCH_OPERATIONS = 10 * ADDRESSES;
  localparam integer DONE_LIMIT = 2600;
  localparam integer MACROS = 18;

  reg lane_clk = 1'b0;
  reg fb_clk = 1'b0;
  reg lane_rst_n = 1'b1;
  reg por_rst_n = 1'b1;
  reg s_axil_aresetn = 1'b1;
  reg fb_rst_n = 1'b1;
  reg mbist_mode = 1'b0;
  reg mbist_start = 1'b0;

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

  always #(LANE_HALF) lane_clk = ~lane_clk;
  always #(FB_HALF) fb_clk = ~fb_clk;

  // DELAYS
  // A run with delays names the top's SDF file in TOP_SDF and the partition's in
  // PAIR_SDF, which is annotated on every copy. The AXI clock output shows whether the
  // delays act, as it follows lane_clk through the clock tree and the divider gate.
`ifdef TOP_SDF
  initial begin
    $sdf_annotate(`TOP_SDF, dut);
    $sdf_annotate(`PAIR_SDF, dut.u_pair0);
    $sdf_annotate(`PAIR_SDF, dut.u_pair1);
    $sdf_annotate(`PAIR_SDF, dut.u_pair2);
    $sdf_annotate(`PAIR_SDF, dut.u_pair3);
  end
`endif

  realtime lane_edge_time = 0.0;
  realtime aclk_delay = -1.0;

  always @(posedge lane_clk)
    lane_edge_time = $realtime;

  always @(posedge s_axil_aclk)
    aclk_delay = $realtime - lane_edge_time;

  // DEVICE
  hstx_top dut (
    .lane_clk(lane_clk),
    .lane_rst_n(lane_rst_n),
    .por_rst_n(por_rst_n),
    .fb_clk(fb_clk),
    .fb_rst_n(fb_rst_n),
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
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .fb_in(144'd0),
    .fb_out(fb_out),
    .scan_mode(1'b0),
    .scan_en(1'b0),
`include "mbist_scan_ties.vh"
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // FAULT
  // +fault_macro=M +fault_bit=B +fault_value=V holds read data bit B of macro M at V. The
  // descriptor macros are 0 (low) and 1 (high), and macro m of partition k is 2 + 4k + m,
  // in the order of the partition's mbist_fail bits.
  integer fault_macro = -1;
  integer fault_bit = -1;
  reg fault_value = 1'b0;
  integer fault_applied = 0;
  integer fault_requested = 0;
  reg [47:0] fault_mask = 48'd0;
  event apply_fault;

  initial begin
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      fault_requested = 1;
      if (!$value$plusargs("fault_bit=%d", fault_bit) ||
          !$value$plusargs("fault_value=%b", fault_value))
        $display("MBIST fault_macro given without fault_bit and fault_value");
      if (fault_bit >= 0 && fault_bit < 48) fault_mask[fault_bit] = 1'b1;
    end
  end

  // MACROS
  wire [MACROS-1:0] exercised;
  integer report_index = -1;

  `MACRO_1P(0, "u_table_low", `TABLE_LOW)
  `MACRO_1P(1, "u_table_high", `TABLE_HIGH)
  `MACRO_2P(2, "u_pair0 lane A bank 0", dut.u_pair0.`LANE_A_BANK_0)
  `MACRO_2P(3, "u_pair0 lane A bank 1", dut.u_pair0.`LANE_A_BANK_1)
  `MACRO_2P(4, "u_pair0 lane B bank 0", dut.u_pair0.`LANE_B_BANK_0)
  `MACRO_2P(5, "u_pair0 lane B bank 1", dut.u_pair0.`LANE_B_BANK_1)
  `MACRO_2P(6, "u_pair1 lane A bank 0", dut.u_pair1.`LANE_A_BANK_0)
  `MACRO_2P(7, "u_pair1 lane A bank 1", dut.u_pair1.`LANE_A_BANK_1)
  `MACRO_2P(8, "u_pair1 lane B bank 0", dut.u_pair1.`LANE_B_BANK_0)
  `MACRO_2P(9, "u_pair1 lane B bank 1", dut.u_pair1.`LANE_B_BANK_1)
  `MACRO_2P(10, "u_pair2 lane A bank 0", dut.u_pair2.`LANE_A_BANK_0)
  `MACRO_2P(11, "u_pair2 lane A bank 1", dut.u_pair2.`LANE_A_BANK_1)
  `MACRO_2P(12, "u_pair2 lane B bank 0", dut.u_pair2.`LANE_B_BANK_0)
  `MACRO_2P(13, "u_pair2 lane B bank 1", dut.u_pair2.`LANE_B_BANK_1)
  `MACRO_2P(14, "u_pair3 lane A bank 0", dut.u_pair3.`LANE_A_BANK_0)
  `MACRO_2P(15, "u_pair3 lane A bank 1", dut.u_pair3.`LANE_A_BANK_1)
  `MACRO_2P(16, "u_pair3 lane B bank 0", dut.u_pair3.`LANE_B_BANK_0)
  `MACRO_2P(17, "u_pair3 lane B bank 1", dut.u_pair3.`LANE_B_BANK_1)

  // FUNCTIONAL HOLD
  // From MODE_LEAD_CYCLES after mbist_mode rises until it falls, the ready outputs are low
  // and every lane sends idle words.
  `include "idle_word.vh"

  reg held = 1'b0;
  integer held_samples = 0;
  integer held_errors = 0;
  integer lane;
  reg lanes_idle;

  always @(negedge lane_clk)
    if (held) begin
      lanes_idle = 1'b1;
      for (lane = 0; lane < 8; lane = lane + 1)
        if (!idle_word(lane_tx[40*lane +: 40])) lanes_idle = 1'b0;
      held_samples = held_samples + 1;
      if (vid_tready !== 1'b0 || io_msg_ready !== 1'b0 || host_msg_ready !== 1'b0 || !lanes_idle)
        held_errors = held_errors + 1;
    end

  // RESULT
  integer errors = 0;
  integer fail_checks = 0;
  integer cycles;
  integer index;
  reg done_seen;
  reg fail_at_done;

  task check(input condition, input [8*72-1:0] text);
    begin
      $display("MBIST check %0s %0s", text, condition ? "PASS" : "FAIL");
      if (!condition) errors = errors + 1;
    end
  endtask

  task wait_cycles(input integer count);
    begin
      repeat (count) @(posedge lane_clk);
      #1;
    end
  endtask

  // SEQUENCE
  initial begin
    // Resets as in the four-state check: the divider leaves reset first.
    wait_cycles(4);
    lane_rst_n = 1'b0;
    por_rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    fb_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    por_rst_n = 1'b1;
    wait_cycles(POR_LEAD_CYCLES);
    lane_rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    fb_rst_n = 1'b1;
    wait_cycles(RUN_UP_CYCLES);
    check(io_msg_ready === 1'b1, "lane domain running before mbist_mode");

    // Enter mbist mode.
    -> apply_fault;
    #0;
    mbist_mode = 1'b1;
    wait_cycles(MODE_LEAD_CYCLES);
    held = 1'b1;
    check(mbist_done === 1'b0, "mbist_done low before the run");

    // Run.
    mbist_start = 1'b1;
    cycles = 0;
    done_seen = 1'b0;
    // cycles counts the rising lane_clk edges after the start edge; outputs are sampled
    // half a period after each.
    while (!done_seen && cycles < DONE_LIMIT) begin
      @(posedge lane_clk);
      cycles = cycles + 1;
      @(negedge lane_clk);
      done_seen = mbist_done === 1'b1;
    end
    fail_at_done = mbist_fail;
    $display("MBIST mbist_done after %0d cycles, limit %0d, %0d March C- operations", cycles,
             DONE_LIMIT, MARCH_OPERATIONS);
    check(done_seen, "mbist_done within the cycle limit");
    $display("MBIST check mbist_fail %b at mbist_done %0s", fail_at_done,
             fail_at_done === 1'b0 ? "PASS" : "FAIL");
    if (fail_at_done !== 1'b0) fail_checks = fail_checks + 1;

    // mbist_done and mbist_fail hold while mbist_start is high, and done falls after it.
    @(posedge lane_clk);
    #1;
    index = 0;
    repeat (HOLD_CYCLES) begin
      @(negedge lane_clk);
      if (mbist_done !== done_seen || mbist_fail !== fail_at_done) index = index + 1;
    end
    check(index == 0, "mbist_done and mbist_fail steady while mbist_start is held");
    @(posedge lane_clk);
    #1;
    mbist_start = 1'b0;
    wait_cycles(DONE_FALL_CYCLES);
    check(mbist_done === 1'b0, "mbist_done low after mbist_start falls");

    // Leave mbist mode.
    held = 1'b0;
    mbist_mode = 1'b0;
    wait_cycles(RESUME_CYCLES);
    check(io_msg_ready === 1'b1, "lane domain running after mbist_mode falls");
    check(held_samples > 0 && held_errors == 0, "functional outputs held in mbist mode");

    // Macros.
    for (index = 0; index < MACROS; index = index + 1) begin
      report_index = index;
      #1;
    end
    check(exercised == {MACROS{1'b1}}, "all 18 macros exercised, 1280 writes and 1280 reads each");
    if (fault_requested)
      check(fault_applied == 1, "fault site found");
    else
      check(fault_applied == 0, "no fault forced");

    $display("MBIST s_axil_aclk rises %0.3f ns after lane_clk", aclk_delay);
    $display("MBIST result %0s cycles %0d mbist_fail %b macros %0d of %0d",
             errors == 0 && fail_checks == 0 ? "PASS" : "FAIL", cycles, fail_at_done,
             count_ones(exercised), MACROS);
    $display("MBIST done");
    $finish;
  end

  function integer count_ones(input [MACROS-1:0] bits);
    integer position;
    begin
      count_ones = 0;
      for (position = 0; position < MACROS; position = position + 1)
        count_ones = count_ones + bits[position];
    end
  endfunction

  // A run that never returns ends here, and the script finds no result line.
  initial begin
    #(2.0 * LANE_HALF * (RESET_CYCLES + POR_LEAD_CYCLES + RUN_UP_CYCLES + DONE_LIMIT + 1000));
    $display("MBIST watchdog expired");
    $finish;
  end

endmodule

// Counts the BIST writes and reads that one macro receives at its pins. Without delays the
// pins are sampled on the falling clock edge before the rising edge that the macro acts
// on, because at the rising edge they may already carry the next command. With delays
// (SAMPLE_RISE) they are sampled at the rising edge itself, as the macro sees them, since
// command paths of up to 8 ns meet setup there but can change after the falling edge.
// The macro is exercised when each of its 256 addresses took exactly 5 writes and 5
// reads (March C-), every write carried all zeros or all ones, no BIST enable or address
// was unknown and every read returned known data. The last matters because the RTL
// compare does not flag unknown read data: with the BIST enable of one partition held
// low, its macros are never read and mbist_fail stays low.
module mbist_macro_monitor #(
  parameter integer INDEX = 0,
  parameter NAME = "",
  parameter integer WIDTH = 32,
  parameter SAMPLE_RISE = 1'b0
) (
  input             write_clk,
  input             write_bist,
  input             write_men,
  input             write_wen,
  input [7:0]       write_addr,
  input [WIDTH-1:0] write_din,
  input             read_clk,
  input             read_bist,
  input             read_men,
  input             read_ren,
  input             read_wen,
  input [7:0]       read_addr,
  input [WIDTH-1:0] read_dout,
  input [31:0]      report_index,
  output reg        exercised
);

  localparam integer WRITES_EACH = 5;
  localparam integer READS_EACH = 5;

  integer writes = 0;
  integer reads = 0;
  integer bad = 0;
  integer unknown_data = 0;
  integer write_count [0:255];
  integer read_count [0:255];
  integer address;

  initial begin
    exercised = 1'b0;
    for (address = 0; address < 256; address = address + 1) begin
      write_count[address] = 0;
      read_count[address] = 0;
    end
  end

  wire write_sample = write_clk ^ !SAMPLE_RISE;
  wire read_sample = read_clk ^ !SAMPLE_RISE;

  always @(posedge write_sample)
    if (write_bist === 1'b1) begin
      if (write_men === 1'b1 && write_wen === 1'b1) begin
        writes = writes + 1;
        if (^write_addr === 1'bx)
          bad = bad + 1;
        else
          write_count[write_addr] = write_count[write_addr] + 1;
        if (write_din !== {WIDTH{1'b0}} && write_din !== {WIDTH{1'b1}})
          bad = bad + 1;
      end else if (write_men === 1'bx || (write_men === 1'b1 && write_wen === 1'bx))
        bad = bad + 1;
    end

  // A read sampled at one edge has its data on the read data pin at the next sampling
  // edge, half a period after the macro acted without delays and a whole period after it
  // with them.
  reg read_pending = 1'b0;

  always @(posedge read_sample) begin
    if (read_pending && ^read_dout === 1'bx)
      unknown_data = unknown_data + 1;
    read_pending = 1'b0;
    if (read_bist === 1'b1) begin
      if (read_men === 1'b1 && read_ren === 1'b1 && read_wen === 1'b0) begin
        reads = reads + 1;
        if (^read_addr === 1'bx)
          bad = bad + 1;
        else
          read_count[read_addr] = read_count[read_addr] + 1;
        read_pending = 1'b1;
      end else if (read_men === 1'bx || (read_men === 1'b1 && read_ren === 1'bx))
        bad = bad + 1;
    end
  end

  // REPORT
  // The bench sets report_index to each macro's number in turn after the run.
  integer short_addresses;

  always @(report_index)
    if (report_index == INDEX) begin
      short_addresses = 0;
      for (address = 0; address < 256; address = address + 1)
        if (write_count[address] != WRITES_EACH || read_count[address] != READS_EACH)
          short_addresses = short_addresses + 1;
      exercised = bad == 0 && unknown_data == 0 && short_addresses == 0;
      $display("MBIST macro %0d %0s writes %0d reads %0d addresses not 5+5 %0d bad accesses %0d unknown read data %0d %0s",
               INDEX, NAME, writes, reads, short_addresses, bad, unknown_data,
               exercised ? "PASS" : "FAIL");
    end

endmodule
