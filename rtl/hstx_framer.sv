// Packet framer that cuts video lines into headers, payload beats and length words.
module hstx_framer
  import hstx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                head_valid,
  input  logic                head_last,
  input  logic                head_user,
  input  logic [5:0]          head_bytes,
  input  logic                video_en,
  input  logic                space_ok,
  input  logic                beat_space_ok,
  input  logic                flush_active,
  input  logic                replay_busy,
  input  logic                credit_ok,
  input  logic [SEQ_BITS-1:0] next_seq,
  input  logic [8:0]          write_addr,
  output logic                start,
  output logic                take,
  output logic                commit,
  output logic [31:0]         live_word,
  output logic                in_packet,
  output logic [7:0]          packet_flags,
  output logic [7:0]          packet_words,
  output logic [15:0]         packet_bytes,
  output logic                packet_end_of_line,
  output logic [8:0]          packet_offset
);

  localparam int BYTE_BITS = $clog2(MAX_PKT_WORDS * 32 + 1);
  localparam int ROOM_WAIT_CYCLES = 16;     // covers an acknowledgment already on its way
  localparam int WAIT_BITS = $clog2(ROOM_WAIT_CYCLES);

  typedef enum logic [1:0] {
    IDLE,
    BODY,
    TAIL
  } state_t;

  state_t               state;
  logic                 line_start;
  logic                 frame_start;
  logic                 packet_line_start;
  logic [7:0]           words;
  logic [BYTE_BITS-1:0] bytes;
  logic                 end_of_line;
  logic [8:0]           offset;
  logic                 packet_full;
  logic                 start_allowed;
  logic                 room_stall;
  logic                 cut;
  logic [WAIT_BITS-1:0] room_wait;

  // SLOT GRANTS
  assign start_allowed = video_en && space_ok && !flush_active && !replay_busy;
  assign start = state == IDLE && head_valid && start_allowed && credit_ok;
  assign take = state == BODY && head_valid && credit_ok && beat_space_ok;
  assign commit = state == TAIL && credit_ok;
  assign packet_full = words == 8'(MAX_PKT_WORDS + 1);

  // ROOM TIMEOUT
  // A packet that has waited ROOM_WAIT_CYCLES for buffer room while a replay
  // waits is closed with the beats it has, and its line goes on in the next
  // packet. Acknowledgments are cumulative, so a host that has lost a packet
  // frees no room until that packet's replay arrives, and the replay waits for
  // the packet boundary.
  assign room_stall = state == BODY && !beat_space_ok && replay_busy;
  assign cut = room_stall && room_wait == WAIT_BITS'(ROOM_WAIT_CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      room_wait <= '0;
    else if (room_stall)
      room_wait <= room_wait + 1'b1;
    else
      room_wait <= '0;

  // PACKET STATE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      line_start <= 1'b1;
      frame_start <= 1'b0;
      packet_line_start <= 1'b0;
      words <= '0;
      bytes <= '0;
      end_of_line <= 1'b0;
      offset <= '0;
    end else begin
      if (start) begin
        state <= BODY;
        frame_start <= head_user && line_start;
        packet_line_start <= line_start;
        words <= 8'd2;
        bytes <= '0;
        offset <= write_addr;
      end

      if (take) begin
        words <= words + 1'b1;
        bytes <= bytes + BYTE_BITS'(head_bytes);
        end_of_line <= head_last;
        if (head_last || packet_full)
          state <= TAIL;
      end

      if (cut)
        state <= TAIL;

      if (commit) begin
        state <= IDLE;
        line_start <= end_of_line;
      end
    end

  // HEADER AND LENGTH WORDS
  assign packet_flags = {6'b0, packet_line_start, frame_start};

  always_comb
    if (state == IDLE)
      live_word = {next_seq, 6'b0, line_start, head_user && line_start, CODE_SOP};
    else
      live_word = {15'b0, end_of_line, 16'(bytes)};

  assign in_packet = state != IDLE;
  assign packet_words = words;
  assign packet_bytes = 16'(bytes);
  assign packet_end_of_line = end_of_line;
  assign packet_offset = offset;

  // CHECKS
  // The checks start once a reset has been seen, so that the state left by
  // power-up before any reset is not judged.
  logic checks_on = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_on <= 1'b1;

  always @(posedge clk)
    if (rst_n && checks_on) begin
      assert (!(take && cut));
      assert (!(cut && words == 8'd2));
    end

endmodule
