// Slot scheduler that issues one live, replay or idle slot a cycle to every lane.
module hstx_link_sched
  import hstx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        credit_return,
  output logic        credit_ok,
  input  logic        start,
  input  logic        take,
  input  logic        commit,
  input  logic [31:0] live_word,
  input  logic [8:0]  write_addr,
  input  logic        replay_start,
  input  logic [8:0]  replay_offset,
  input  logic [7:0]  replay_words,
  output logic        replay_active,
  output logic        live_grant,
  output logic        slot_live,
  output logic        slot_replay,
  output logic        slot_first,
  output logic        slot_last,
  output logic [8:0]  slot_addr,
  output logic [31:0] slot_word
);

  localparam int CREDIT_BITS = $clog2(LANE_FIFO_DEPTH + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic                   replay_grant;
  logic                   replay_first;
  logic [8:0]             replay_addr;
  logic [7:0]             replay_left;

  // CREDITS
  assign credit_ok = credits != '0;
  assign live_grant = start | take | commit;
  assign replay_grant = replay_active & credit_ok;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      credits <= CREDIT_BITS'(LANE_FIFO_DEPTH);
    else
      credits <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(live_grant | replay_grant);

  // REPLAY WORDS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_first <= 1'b0;
      replay_addr <= '0;
      replay_left <= '0;
    end else if (replay_start) begin
      replay_active <= 1'b1;
      replay_first <= 1'b1;
      replay_addr <= replay_offset;
      replay_left <= replay_words;
    end else if (replay_grant) begin
      replay_first <= 1'b0;
      replay_addr <= replay_addr + 1'b1;
      replay_left <= replay_left - 1'b1;
      if (replay_left == 8'd1)
        replay_active <= 1'b0;
    end

  // SLOT REGISTER
  // First and last are left set outside a replay slot, where the lanes ignore them.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_live <= 1'b0;
      slot_replay <= 1'b0;
      slot_first <= 1'b0;
      slot_last <= 1'b0;
      slot_addr <= '0;
    end else begin
      slot_live <= live_grant;
      slot_replay <= replay_grant;
      slot_first <= start | replay_first;
      slot_last <= commit | (replay_left == 8'd1);
      slot_addr <= replay_active ? replay_addr : write_addr;
    end

  always_ff @(posedge clk)
    slot_word <= live_word;

  // CHECKS
  // The checks start once a reset has been seen, so that the state left by
  // power-up before any reset is not judged.
  logic checks_on = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_on <= 1'b1;

  always @(posedge clk)
    if (rst_n && checks_on) begin
      assert (credits <= CREDIT_BITS'(LANE_FIFO_DEPTH));
      assert (!(live_grant && replay_active));
      assert (!(replay_start && replay_active));
    end

endmodule
