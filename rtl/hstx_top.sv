// Eight-lane transmitter top level with four lane-pair partitions.
module hstx_top
  import hstx_pkg::*;
(
  input  logic lane_clk,
  input  logic lane_rst_n,
  input  logic por_rst_n,
  input  logic fb_clk,
  input  logic fb_rst_n,

  input  logic [255:0] vid_tdata,
  input  logic [31:0]  vid_tkeep,
  input  logic         vid_tuser,
  input  logic         vid_tlast,
  input  logic         vid_tvalid,
  output logic         vid_tready,

  input  logic [15:0] io_msg_data,
  input  logic        io_msg_valid,
  output logic        io_msg_ready,

  output logic [319:0] lane_tx,

  input  logic [31:0] host_msg_data,
  input  logic        host_msg_valid,
  output logic        host_msg_ready,

  output logic        s_axil_aclk,
  input  logic        s_axil_aresetn,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic [143:0] fb_in,
  output logic [143:0] fb_out,

  input  logic scan_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in_pair,    // chain 4k+c enters chain c of pair k
  output logic [15:0] scan_out_pair,
  input  logic mbist_mode,
  input  logic mbist_start,
  output logic mbist_done,
  output logic mbist_fail
);

  // clocks and resets
  logic axil_clk;
  logic lane_reset_n;
  logic lane_edge_reset_n;
  logic func_reset_n;
  logic axil_reset_n;
  logic axil_edge_reset_n;
  logic fb_reset_n;
  logic func_stop;

  // video and framing
  logic         head_valid;
  logic         head_last;
  logic         head_user;
  logic [5:0]   head_bytes;
  logic [255:0] slice_data;
  logic         start;
  logic         take;
  logic         commit;
  logic [31:0]  live_word;
  logic         in_packet;
  logic [7:0]   packet_flags;
  logic [7:0]   packet_words;
  logic [15:0]  packet_bytes;
  logic         packet_end_of_line;
  logic [8:0]   packet_offset;

  // scheduling
  logic        credit_return;
  logic        credit_ok;
  logic        live_grant;
  logic        slot_live;
  logic        slot_replay;
  logic        slot_first;
  logic        slot_last;
  logic [8:0]  slot_addr;
  logic [PAIRS-1:0] slice_take;
  logic [31:0] slot_word;
  logic        msg_word_valid;
  logic [15:0] msg_word_data;

  // tracking
  logic [SEQ_BITS-1:0] next_seq;
  logic [8:0]          write_addr;
  logic                space_ok;
  logic                beat_space_ok;
  logic                flush_active;
  logic                replay_active;
  logic                replay_busy;
  logic                replay_start;
  logic [8:0]          replay_offset;
  logic [7:0]          replay_words;
  logic                host_valid;
  logic [1:0]          host_type;
  logic [SEQ_BITS-1:0] host_seq;
  logic                host_pop;
  logic                stale_drop;

  // registers
  logic                lane_running;
  logic                video_en;
  logic [19:0]         replay_timeout;
  logic                clear_counts;
  logic                replay_oldest;
  logic [SEQ_BITS-1:0] oldest_seq;
  logic [SEQ_BITS-1:0] outstanding;
  logic [15:0]         ack_drops;
  logic [15:0]         resend_drops;
  logic [15:0]         stale_drops;
  logic [15:0]         replays;
  logic [15:0]         timeout_replays;
  logic [31:0]         packets;
  logic                drop_event;
  logic                timer_event;

  // MBIST
  logic        bist_en;
  logic        op_valid;
  logic        op_write;
  logic [7:0]  op_addr;
  logic        op_data;
  logic        op_clear;
  logic [95:0] table_data;

  // partition boundary, top side
  typedef struct packed {
    logic       live_valid;
    logic       replay_valid;
    logic       first;
    logic       last;
    logic [8:0] addr;
    logic       msg_valid;
  } slot_repeat_t;

  typedef struct packed {
    logic       hold;
    logic       enable;
    logic       valid;
    logic       write;
    logic [7:0] addr;
    logic       data;
    logic       clear;
  } bist_repeat_t;

  slot_repeat_t [PAIRS-1:0] pair_slot;
  bist_repeat_t [PAIRS-1:0] pair_bist;
  logic [PAIRS-1:0][63:0]   pair_live_data;
  logic [PAIRS-1:0][15:0]   pair_msg_data;
  logic [PAIRS-1:0]         pair_credit;
  logic [PAIRS-1:0][3:0]    pair_fail;
  logic [PAIRS-1:0]         credit_out;
  logic [PAIRS-1:0][3:0]    fail_out;

  // CLOCKS AND RESETS
  hstx_clkgen u_clkgen (
    .lane_clk     (lane_clk),
    .lane_rst_n   (lane_rst_n),
    .por_rst_n    (por_rst_n),
    .axil_rst_n   (s_axil_aresetn),
    .fb_clk       (fb_clk),
    .fb_rst_n     (fb_rst_n),
    .scan_mode    (scan_mode),
    .func_stop    (func_stop),
    .axil_clk     (axil_clk),
    .lane_reset_n      (lane_reset_n),
    .lane_edge_reset_n (lane_edge_reset_n),
    .func_reset_n      (func_reset_n),
    .axil_reset_n      (axil_reset_n),
    .axil_edge_reset_n (axil_edge_reset_n),
    .fb_reset_n        (fb_reset_n)
  );

  assign s_axil_aclk = axil_clk;

  // VIDEO AND FRAMING
  hstx_video_in u_video (
    .clk          (lane_clk),
    .rst_n        (func_reset_n),
    .port_rst_n   (lane_reset_n),
    .vid_tdata    (vid_tdata),
    .vid_tkeep    (vid_tkeep),
    .vid_tuser    (vid_tuser),
    .vid_tlast    (vid_tlast),
    .vid_tvalid   (vid_tvalid),
    .vid_tready   (vid_tready),
    .head_valid   (head_valid),
    .head_last    (head_last),
    .head_user    (head_user),
    .head_bytes   (head_bytes),
    .take         (take),
    .slice_take   (slice_take),
    .slice_data   (slice_data)
  );

  hstx_framer u_framer (
    .clk                (lane_clk),
    .rst_n              (func_reset_n),
    .head_valid         (head_valid),
    .head_last          (head_last),
    .head_user          (head_user),
    .head_bytes         (head_bytes),
    .video_en           (video_en),
    .space_ok           (space_ok),
    .beat_space_ok      (beat_space_ok),
    .flush_active       (flush_active),
    .replay_busy        (replay_busy),
    .credit_ok          (credit_ok),
    .next_seq           (next_seq),
    .write_addr         (write_addr),
    .start              (start),
    .take               (take),
    .commit             (commit),
    .live_word          (live_word),
    .in_packet          (in_packet),
    .packet_flags       (packet_flags),
    .packet_words       (packet_words),
    .packet_bytes       (packet_bytes),
    .packet_end_of_line (packet_end_of_line),
    .packet_offset      (packet_offset)
  );

  // SCHEDULER
  hstx_link_sched u_sched (
    .clk           (lane_clk),
    .rst_n         (func_reset_n),
    .credit_return (credit_return),
    .credit_ok     (credit_ok),
    .start         (start),
    .take          (take),
    .commit        (commit),
    .live_word     (live_word),
    .write_addr    (write_addr),
    .replay_start  (replay_start),
    .replay_offset (replay_offset),
    .replay_words  (replay_words),
    .replay_active (replay_active),
    .live_grant    (live_grant),
    .slot_live     (slot_live),
    .slot_replay   (slot_replay),
    .slot_first    (slot_first),
    .slot_last     (slot_last),
    .slot_addr     (slot_addr),
    .slot_word     (slot_word)
  );

  // MESSAGES
  hstx_msg_in u_msg (
    .clk          (lane_clk),
    .rst_n        (func_reset_n),
    .port_rst_n   (lane_reset_n),
    .io_msg_data  (io_msg_data),
    .io_msg_valid (io_msg_valid),
    .io_msg_ready (io_msg_ready),
    .running      (lane_running),
    .word_valid   (msg_word_valid),
    .word_data    (msg_word_data)
  );

  hstx_host_in u_host (
    .clk            (lane_clk),
    .rst_n          (func_reset_n),
    .port_rst_n     (lane_reset_n),
    .host_msg_data  (host_msg_data),
    .host_msg_valid (host_msg_valid),
    .host_msg_ready (host_msg_ready),
    .flush_active   (flush_active),
    .stale_drop     (stale_drop),
    .head_valid     (host_valid),
    .head_type      (host_type),
    .head_seq       (host_seq),
    .pop            (host_pop)
  );

  // SEQUENCE TRACKER
  hstx_seq_tracker u_tracker (
    .clk                (lane_clk),
    .rst_n              (func_reset_n),
    .start              (start),
    .commit             (commit),
    .live_grant         (live_grant),
    .in_packet          (in_packet),
    .packet_flags       (packet_flags),
    .packet_words       (packet_words),
    .packet_bytes       (packet_bytes),
    .packet_end_of_line (packet_end_of_line),
    .packet_offset      (packet_offset),
    .next_seq           (next_seq),
    .write_addr         (write_addr),
    .space_ok           (space_ok),
    .beat_space_ok      (beat_space_ok),
    .flush_active       (flush_active),
    .replay_active      (replay_active),
    .replay_busy        (replay_busy),
    .replay_start       (replay_start),
    .replay_offset      (replay_offset),
    .replay_words       (replay_words),
    .host_valid         (host_valid),
    .host_type          (host_type),
    .host_seq           (host_seq),
    .host_pop           (host_pop),
    .stale_drop         (stale_drop),
    .replay_timeout     (replay_timeout),
    .clear_counts       (clear_counts),
    .replay_oldest      (replay_oldest),
    .oldest_seq         (oldest_seq),
    .outstanding        (outstanding),
    .ack_drops          (ack_drops),
    .resend_drops       (resend_drops),
    .stale_drops        (stale_drops),
    .replays            (replays),
    .timeout_replays    (timeout_replays),
    .packets            (packets),
    .drop_event         (drop_event),
    .timer_event        (timer_event),
    .bist_en            (bist_en),
    .bist_valid         (op_valid),
    .bist_write         (op_write),
    .bist_addr          (op_addr),
    .bist_data          (op_data),
    .table_data         (table_data)
  );

  // REGISTERS
  hstx_axil_regs u_regs (
    .axil_clk        (axil_clk),
    .axil_rst_n      (axil_reset_n),
    .axil_edge_rst_n (axil_edge_reset_n),
    .lane_clk        (lane_clk),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .lane_running    (lane_running),
    .replay_active   (replay_active),
    .packet_active   (in_packet),
    .flush_active    (flush_active),
    .outstanding     (outstanding),
    .next_seq        (next_seq),
    .oldest_seq      (oldest_seq),
    .ack_drops       (ack_drops),
    .resend_drops    (resend_drops),
    .stale_drops     (stale_drops),
    .replays         (replays),
    .timeout_replays (timeout_replays),
    .packets         (packets),
    .drop_event      (drop_event),
    .timer_event     (timer_event),
    .replay_event    (replay_start),
    .video_en        (video_en),
    .replay_timeout  (replay_timeout),
    .clear_counts    (clear_counts),
    .replay_oldest   (replay_oldest)
  );

  // MBIST
  hstx_mbist_ctrl u_mbist (
    .clk         (lane_clk),
    .rst_n       (lane_edge_reset_n),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .pair_fail   (pair_fail),
    .table_data  (table_data),
    .func_stop   (func_stop),
    .bist_en     (bist_en),
    .op_valid    (op_valid),
    .op_write    (op_write),
    .op_addr     (op_addr),
    .op_data     (op_data),
    .op_clear    (op_clear),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // PASS-THROUGH
  hstx_passthru u_passthru (
    .clk      (fb_clk),
    .rst_n    (fb_reset_n),
    .data_in  (fb_in),
    .data_out (fb_out)
  );

  // SLICE REPEATERS
  // Every partition input is registered again above its own partition, as
  // the strip is too wide to cross in the cycle that makes the decision.
  // The copies are kept so that synthesis does not merge them into one.
  for (genvar k = 0; k < PAIRS; k++) begin : g_slice
    logic         run;
    logic         reset_n;
    slot_repeat_t slot;
    logic         credit;

    // The slice has its own functional reset register, as the centre units
    // have theirs in the clock generator.
    (* keep *)
    always_ff @(posedge lane_clk or negedge lane_reset_n)
      if (!lane_reset_n)
        run <= 1'b0;
      else
        run <= !func_stop;

    assign reset_n = scan_mode ? lane_reset_n : run;

    (* keep *)
    always_ff @(posedge lane_clk or negedge reset_n)
      if (!reset_n) begin
        slot <= '0;
        credit <= 1'b0;
      end else begin
        slot.live_valid <= slot_live;
        slot.replay_valid <= slot_replay;
        slot.first <= slot_first;
        slot.last <= slot_last;
        slot.addr <= slot_addr;
        slot.msg_valid <= msg_word_valid;
        credit <= credit_out[k];
      end

    assign pair_slot[k] = slot;
    assign pair_credit[k] = credit;

    // The slice's own copy of the take flag selects between the video beat
    // and the framer's word. One register in the centre drove all 256
    // selects and missed setup by 2.1 ns across the strip.
    (* keep *)
    always_ff @(posedge lane_clk or negedge func_reset_n)
      if (!func_reset_n)
        slice_take[k] <= 1'b0;
      else
        slice_take[k] <= take;

    (* keep *)
    always_ff @(posedge lane_clk) begin
      pair_live_data[k] <= slice_take[k] ? slice_data[64*k +: 64] : {2{slot_word}};
      pair_msg_data[k] <= msg_word_data;
    end

    (* keep *)
    always_ff @(posedge lane_clk or negedge lane_reset_n)
      if (!lane_reset_n) begin
        pair_bist[k] <= '0;
        pair_bist[k].hold <= 1'b1;
        pair_fail[k] <= '0;
      end else begin
        pair_bist[k].hold <= func_stop;
        pair_bist[k].enable <= bist_en;
        pair_bist[k].valid <= op_valid;
        pair_bist[k].write <= op_write;
        pair_bist[k].addr <= op_addr;
        pair_bist[k].data <= op_data;
        pair_bist[k].clear <= op_clear;
        pair_fail[k] <= fail_out[k];
      end
  end

  // The pairs run in lockstep, so their credit pulses coincide.
  assign credit_return = &pair_credit;

  // PARTITIONS
  hstx_lane_pair u_pair0 (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_reset_n),
    .live_valid    (pair_slot[0].live_valid),
    .live_first    (pair_slot[0].first),
    .live_last     (pair_slot[0].last),
    .live_addr     (pair_slot[0].addr),
    .live_data     (pair_live_data[0]),
    .replay_valid  (pair_slot[0].replay_valid),
    .replay_first  (pair_slot[0].first),
    .replay_last   (pair_slot[0].last),
    .replay_addr   (pair_slot[0].addr),
    .msg_valid     (pair_slot[0].msg_valid),
    .msg_data      (pair_msg_data[0]),
    .credit_return (credit_out[0]),
    .mbist_hold    (pair_bist[0].hold),
    .mbist_en      (pair_bist[0].enable),
    .mbist_valid   (pair_bist[0].valid),
    .mbist_write   (pair_bist[0].write),
    .mbist_addr    (pair_bist[0].addr),
    .mbist_data    (pair_bist[0].data),
    .mbist_clear   (pair_bist[0].clear),
    .mbist_fail    (fail_out[0]),
    .lane_tx_a     (lane_tx[39:0]),
    .lane_tx_b     (lane_tx[79:40]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in_0     (scan_in_pair[0]),
    .scan_in_1     (scan_in_pair[1]),
    .scan_in_2     (scan_in_pair[2]),
    .scan_in_3     (scan_in_pair[3]),
    .scan_out_0    (scan_out_pair[0]),
    .scan_out_1    (scan_out_pair[1]),
    .scan_out_2    (scan_out_pair[2]),
    .scan_out_3    (scan_out_pair[3])
  );

  hstx_lane_pair u_pair1 (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_reset_n),
    .live_valid    (pair_slot[1].live_valid),
    .live_first    (pair_slot[1].first),
    .live_last     (pair_slot[1].last),
    .live_addr     (pair_slot[1].addr),
    .live_data     (pair_live_data[1]),
    .replay_valid  (pair_slot[1].replay_valid),
    .replay_first  (pair_slot[1].first),
    .replay_last   (pair_slot[1].last),
    .replay_addr   (pair_slot[1].addr),
    .msg_valid     (pair_slot[1].msg_valid),
    .msg_data      (pair_msg_data[1]),
    .credit_return (credit_out[1]),
    .mbist_hold    (pair_bist[1].hold),
    .mbist_en      (pair_bist[1].enable),
    .mbist_valid   (pair_bist[1].valid),
    .mbist_write   (pair_bist[1].write),
    .mbist_addr    (pair_bist[1].addr),
    .mbist_data    (pair_bist[1].data),
    .mbist_clear   (pair_bist[1].clear),
    .mbist_fail    (fail_out[1]),
    .lane_tx_a     (lane_tx[119:80]),
    .lane_tx_b     (lane_tx[159:120]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in_0     (scan_in_pair[4]),
    .scan_in_1     (scan_in_pair[5]),
    .scan_in_2     (scan_in_pair[6]),
    .scan_in_3     (scan_in_pair[7]),
    .scan_out_0    (scan_out_pair[4]),
    .scan_out_1    (scan_out_pair[5]),
    .scan_out_2    (scan_out_pair[6]),
    .scan_out_3    (scan_out_pair[7])
  );

  hstx_lane_pair u_pair2 (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_reset_n),
    .live_valid    (pair_slot[2].live_valid),
    .live_first    (pair_slot[2].first),
    .live_last     (pair_slot[2].last),
    .live_addr     (pair_slot[2].addr),
    .live_data     (pair_live_data[2]),
    .replay_valid  (pair_slot[2].replay_valid),
    .replay_first  (pair_slot[2].first),
    .replay_last   (pair_slot[2].last),
    .replay_addr   (pair_slot[2].addr),
    .msg_valid     (pair_slot[2].msg_valid),
    .msg_data      (pair_msg_data[2]),
    .credit_return (credit_out[2]),
    .mbist_hold    (pair_bist[2].hold),
    .mbist_en      (pair_bist[2].enable),
    .mbist_valid   (pair_bist[2].valid),
    .mbist_write   (pair_bist[2].write),
    .mbist_addr    (pair_bist[2].addr),
    .mbist_data    (pair_bist[2].data),
    .mbist_clear   (pair_bist[2].clear),
    .mbist_fail    (fail_out[2]),
    .lane_tx_a     (lane_tx[199:160]),
    .lane_tx_b     (lane_tx[239:200]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in_0     (scan_in_pair[8]),
    .scan_in_1     (scan_in_pair[9]),
    .scan_in_2     (scan_in_pair[10]),
    .scan_in_3     (scan_in_pair[11]),
    .scan_out_0    (scan_out_pair[8]),
    .scan_out_1    (scan_out_pair[9]),
    .scan_out_2    (scan_out_pair[10]),
    .scan_out_3    (scan_out_pair[11])
  );

  hstx_lane_pair u_pair3 (
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_reset_n),
    .live_valid    (pair_slot[3].live_valid),
    .live_first    (pair_slot[3].first),
    .live_last     (pair_slot[3].last),
    .live_addr     (pair_slot[3].addr),
    .live_data     (pair_live_data[3]),
    .replay_valid  (pair_slot[3].replay_valid),
    .replay_first  (pair_slot[3].first),
    .replay_last   (pair_slot[3].last),
    .replay_addr   (pair_slot[3].addr),
    .msg_valid     (pair_slot[3].msg_valid),
    .msg_data      (pair_msg_data[3]),
    .credit_return (credit_out[3]),
    .mbist_hold    (pair_bist[3].hold),
    .mbist_en      (pair_bist[3].enable),
    .mbist_valid   (pair_bist[3].valid),
    .mbist_write   (pair_bist[3].write),
    .mbist_addr    (pair_bist[3].addr),
    .mbist_data    (pair_bist[3].data),
    .mbist_clear   (pair_bist[3].clear),
    .mbist_fail    (fail_out[3]),
    .lane_tx_a     (lane_tx[279:240]),
    .lane_tx_b     (lane_tx[319:280]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in_0     (scan_in_pair[12]),
    .scan_in_1     (scan_in_pair[13]),
    .scan_in_2     (scan_in_pair[14]),
    .scan_in_3     (scan_in_pair[15]),
    .scan_out_0    (scan_out_pair[12]),
    .scan_out_1    (scan_out_pair[13]),
    .scan_out_2    (scan_out_pair[14]),
    .scan_out_3    (scan_out_pair[15])
  );

endmodule
