// Sequence tracker with the descriptor table, host message checks and replay requests.
module hstx_seq_tracker
  import hstx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic                start,
  input  logic                commit,
  input  logic                live_grant,
  input  logic                in_packet,
  input  logic [7:0]          packet_flags,
  input  logic [7:0]          packet_words,
  input  logic [15:0]         packet_bytes,
  input  logic                packet_end_of_line,
  input  logic [8:0]          packet_offset,
  output logic [SEQ_BITS-1:0] next_seq,
  output logic [8:0]          write_addr,
  output logic                space_ok,
  output logic                beat_space_ok,
  output logic                flush_active,

  input  logic       replay_active,
  output logic       replay_busy,
  output logic       replay_start,
  output logic [8:0] replay_offset,
  output logic [7:0] replay_words,

  input  logic                host_valid,
  input  logic [1:0]          host_type,
  input  logic [SEQ_BITS-1:0] host_seq,
  output logic                host_pop,
  input  logic                stale_drop,

  input  logic [19:0]         replay_timeout,
  input  logic                clear_counts,
  input  logic                replay_oldest,
  output logic [SEQ_BITS-1:0] oldest_seq,
  output logic [SEQ_BITS-1:0] outstanding,
  output logic [15:0]         ack_drops,
  output logic [15:0]         resend_drops,
  output logic [15:0]         stale_drops,
  output logic [15:0]         replays,
  output logic [15:0]         timeout_replays,
  output logic [31:0]         packets,
  output logic                drop_event,
  output logic                timer_event,

  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [95:0] table_data
);

  localparam int ADDR_BITS = $clog2(BUF_WORDS);
  localparam int FLUSH_BITS = $clog2(STALE_FLUSH_CYCLES);
  localparam int QUEUE_BITS = $clog2(REPLAY_QUEUE_DEPTH);
  localparam logic [ADDR_BITS:0] START_LIMIT = (ADDR_BITS + 1)'(BUF_WORDS - 3);  // header, first beat, length word
  localparam logic [ADDR_BITS:0] BEAT_LIMIT = (ADDR_BITS + 1)'(BUF_WORDS - 2);   // beat, length word
  localparam logic [1:0] MSG_ACK = 2'd0;
  localparam logic [1:0] MSG_RESEND = 2'd1;

  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_CHECK,
    HOST_ACT,
    HOST_READ,
    HOST_MEM,
    HOST_LOAD,
    HOST_USE
  } host_state_t;

  typedef enum logic [2:0] {
    REPLAY_IDLE,
    REPLAY_CHECK,
    REPLAY_READ,
    REPLAY_MEM,
    REPLAY_LOAD,
    REPLAY_USE
  } replay_state_t;

  // buffer and sequence state
  logic [SEQ_BITS-1:0]   commit_seq;
  logic [ADDR_BITS:0]    write_ptr;     // with wrap bit
  logic [ADDR_BITS:0]    retire_ptr;
  logic [ADDR_BITS:0]    used;
  logic [ADDR_BITS-1:0]  retire_low;
  logic [FLUSH_BITS-1:0] flush_count;

  // host message unit
  host_state_t         host_state;
  logic [1:0]          msg_type;
  logic [SEQ_BITS-1:0] msg_seq;
  logic                msg_in_window;
  logic [SEQ_BITS-1:0] msg_distance;
  logic [SEQ_BITS-1:0] next_distance;
  logic                ack_advance;
  logic                ack_drop;
  logic                resend_drop;
  logic                resend_ok;
  logic                issuing_match;
  logic                to_flag;
  logic                host_push_request;

  // replay start unit
  replay_state_t       replay_state;
  logic [SEQ_BITS-1:0] replay_seq;
  logic [SEQ_BITS-1:0] replay_distance;

  // replay queue
  logic [SEQ_BITS-1:0]           queue_seq [REPLAY_QUEUE_DEPTH];
  logic [REPLAY_QUEUE_DEPTH-1:0] queue_valid;
  logic [REPLAY_QUEUE_DEPTH-1:0] queue_match;
  logic [QUEUE_BITS-1:0]         queue_write_ptr;
  logic [QUEUE_BITS-1:0]         queue_read_ptr;
  logic                          queue_room;
  logic                          queue_empty;
  logic                          queue_pop;
  logic                          queue_push;
  logic [SEQ_BITS-1:0]           push_seq;
  logic                          flag_valid;
  logic [SEQ_BITS-1:0]           flag_seq;
  logic                          flag_fire;
  logic                          host_push;
  logic [15:0]                   commands_waiting;
  logic                          command_pending;
  logic                          command_take;
  logic                          command_push;
  logic                          timer_push;

  // timeout
  logic        unacknowledged;
  logic [19:0] timer;
  logic        timer_expire;
  logic        timer_request;
  logic        oldest_queued;

  // counter events
  logic count_ack_drop;
  logic count_resend_drop;
  logic count_stale_drop;
  logic count_replay;
  logic count_timer;
  logic count_packet;

  // descriptor table port
  logic        mem_write;
  logic        mem_read;
  logic [7:0]  mem_addr;
  logic [47:0] mem_desc;
  logic [9:0]  mem_place;
  logic        replay_read;
  logic        host_read;
  logic [47:0] table_low;
  logic [47:0] table_high;

  // SEQUENCE NUMBERS AND POINTERS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      next_seq <= '0;
      commit_seq <= '0;
      oldest_seq <= '0;
      write_ptr <= '0;
      retire_ptr <= '0;
    end else begin
      if (start)
        next_seq <= next_seq + 1'b1;
      if (commit)
        commit_seq <= commit_seq + 1'b1;
      if (ack_advance)
        oldest_seq <= msg_seq + 1'b1;
      if (live_grant)
        write_ptr <= write_ptr + 1'b1;
      if (host_state == HOST_USE)
        retire_ptr <= {write_ptr[ADDR_BITS] ^ (retire_low > write_ptr[ADDR_BITS-1:0]), retire_low};
    end

  assign write_addr = write_ptr[ADDR_BITS-1:0];
  assign outstanding = commit_seq - oldest_seq;
  assign next_distance = next_seq - oldest_seq;

  // The retired packet ends before the write pointer, so the wrap bit
  // follows from comparing the low bits.
  assign retire_low = table_data[48 +: ADDR_BITS] + ADDR_BITS'(table_data[39:32]);

  // BUFFER SPACE
  // No replay is set up or runs while live words are written, so the packet
  // being replayed never lies behind the retire pointer when space is judged.
  assign used = write_ptr - retire_ptr;

  // The flags are registered to keep vid_tready's path short, so they see used
  // one cycle late. At most one live word is granted in that cycle and
  // live_grant adds it, so the limits are exact. A retirement at the same edge
  // shows a cycle later, which is safe.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      space_ok <= 1'b1;
      beat_space_ok <= 1'b1;
    end else if (live_grant) begin
      space_ok <= used < START_LIMIT;
      beat_space_ok <= used < BEAT_LIMIT;
    end else begin
      space_ok <= used <= START_LIMIT;
      beat_space_ok <= used <= BEAT_LIMIT;
    end

  // FLUSH WINDOW
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      flush_active <= 1'b1;
      flush_count <= '0;
    end else if (flush_active) begin
      flush_count <= flush_count + 1'b1;
      if (flush_count == FLUSH_BITS'(STALE_FLUSH_CYCLES - 1))
        flush_active <= 1'b0;
    end

  // HOST MESSAGES
  assign host_pop = host_state == HOST_IDLE && host_valid;
  assign msg_distance = msg_seq - oldest_seq;
  assign issuing_match = in_packet && msg_seq == commit_seq;
  assign ack_advance = host_state == HOST_ACT && msg_type == MSG_ACK && msg_in_window;
  assign ack_drop = host_state == HOST_ACT && msg_type != MSG_RESEND && !msg_in_window;
  assign resend_drop = host_state == HOST_ACT && msg_type == MSG_RESEND && !msg_in_window;
  assign resend_ok = host_state == HOST_ACT && msg_type == MSG_RESEND && msg_in_window;

  // A resend of the packet still being issued is parked in the flag until its
  // descriptor is written.
  assign to_flag = resend_ok && issuing_match && !flag_valid;
  assign host_push_request = resend_ok && !issuing_match;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      msg_type <= MSG_ACK;
      msg_seq <= '0;
      msg_in_window <= 1'b0;
    end else
      case (host_state)
        HOST_IDLE:
          if (host_valid) begin
            msg_type <= host_type;
            msg_seq <= host_seq;
            host_state <= HOST_CHECK;
          end
        HOST_CHECK: begin
          if (msg_type == MSG_ACK)
            msg_in_window <= msg_distance < outstanding;
          else if (msg_type == MSG_RESEND)
            msg_in_window <= msg_distance < next_distance;
          else
            msg_in_window <= 1'b0;
          host_state <= HOST_ACT;
        end
        HOST_ACT:
          if (ack_advance)
            host_state <= HOST_READ;
          else if (!resend_ok || to_flag || host_push)
            host_state <= HOST_IDLE;
        HOST_READ:
          if (host_read)
            host_state <= HOST_MEM;
        HOST_MEM:
          host_state <= HOST_LOAD;
        HOST_LOAD:
          host_state <= HOST_USE;
        default:
          host_state <= HOST_IDLE;
      endcase

  // REPLAY QUEUE
  assign queue_room = !queue_valid[queue_write_ptr];
  assign queue_empty = !queue_valid[queue_read_ptr];
  assign flag_fire = flag_valid && flag_seq != commit_seq;
  assign timer_request = timer_expire && !oldest_queued;
  assign host_push = queue_room && !flag_fire && host_push_request;
  assign command_push = queue_room && !flag_fire && !host_push_request && command_pending;
  assign timer_push = queue_room && !flag_fire && !host_push_request && !command_pending && timer_request;
  assign queue_push = queue_room && (flag_fire || host_push_request || command_pending || timer_request);

  always_comb
    if (flag_fire)
      push_seq = flag_seq;
    else if (host_push_request)
      push_seq = msg_seq;
    else
      push_seq = oldest_seq;

  always_comb
    for (int i = 0; i < REPLAY_QUEUE_DEPTH; i++)
      queue_match[i] = queue_valid[i] && queue_seq[i] == oldest_seq;

  assign oldest_queued = |queue_match;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_valid <= '0;
      queue_write_ptr <= '0;
      queue_read_ptr <= '0;
    end else begin
      if (queue_push) begin
        queue_valid[queue_write_ptr] <= 1'b1;
        queue_write_ptr <= queue_write_ptr + 1'b1;
      end
      if (queue_pop) begin
        queue_valid[queue_read_ptr] <= 1'b0;
        queue_read_ptr <= queue_read_ptr + 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (queue_push)
      queue_seq[queue_write_ptr] <= push_seq;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      flag_valid <= 1'b0;
      flag_seq <= '0;
    end else if (to_flag) begin
      flag_valid <= 1'b1;
      flag_seq <= msg_seq;
    end else if (flag_fire && queue_room)
      flag_valid <= 1'b0;

  // Every REPLAY_OLDEST write waits for room on its own, so a second one that
  // arrives while the queue is full is counted rather than absorbed.
  assign command_pending = commands_waiting != '0;
  assign command_take = replay_oldest && unacknowledged && commands_waiting != '1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      commands_waiting <= '0;
    else if (command_take && !command_push)
      commands_waiting <= commands_waiting + 1'b1;
    else if (command_push && !command_take)
      commands_waiting <= commands_waiting - 1'b1;

  // TIMEOUT
  assign unacknowledged = oldest_seq != commit_seq;
  assign timer_expire = unacknowledged && replay_timeout != '0 && timer >= replay_timeout;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      timer <= '0;
    else if (!unacknowledged || ack_advance || timer_expire || replay_timeout == '0)
      timer <= '0;
    else
      timer <= timer + 1'b1;

  // REPLAY START
  // Replays begin only between packets and are checked against the window
  // again, as an acknowledgment may have retired them while they waited.
  assign queue_pop = replay_state == REPLAY_IDLE && !queue_empty && !in_packet && !replay_active;
  assign replay_distance = replay_seq - oldest_seq;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      replay_state <= REPLAY_IDLE;
      replay_seq <= '0;
    end else
      case (replay_state)
        REPLAY_IDLE:
          if (queue_pop) begin
            replay_seq <= queue_seq[queue_read_ptr];
            replay_state <= REPLAY_CHECK;
          end
        REPLAY_CHECK:
          if (replay_distance < outstanding)
            replay_state <= REPLAY_READ;
          else
            replay_state <= REPLAY_IDLE;
        REPLAY_READ:
          if (replay_read)
            replay_state <= REPLAY_MEM;
        REPLAY_MEM:
          replay_state <= REPLAY_LOAD;
        REPLAY_LOAD:
          replay_state <= REPLAY_USE;
        default:
          replay_state <= REPLAY_IDLE;
      endcase

  assign replay_busy = flag_valid || !queue_empty || replay_state != REPLAY_IDLE || replay_active;
  assign replay_start = replay_state == REPLAY_USE;
  assign replay_offset = table_data[48 +: ADDR_BITS];
  assign replay_words = table_data[39:32];

  // DESCRIPTOR TABLE
  // A descriptor write takes the port first and a read waits a cycle.
  assign replay_read = replay_state == REPLAY_READ && !commit;
  assign host_read = host_state == HOST_READ && !commit && replay_state != REPLAY_READ;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mem_write <= 1'b0;
      mem_read <= 1'b0;
    end else begin
      mem_write <= commit;
      mem_read <= replay_read | host_read;
    end

  always_ff @(posedge clk) begin
    if (commit)
      mem_addr <= commit_seq[7:0];
    else if (replay_state == REPLAY_READ)
      mem_addr <= replay_seq[7:0];
    else
      mem_addr <= msg_seq[7:0];
    mem_desc <= {packet_flags, packet_words, packet_bytes, commit_seq};
    mem_place <= {packet_end_of_line, packet_offset};
  end

  hstx_sram_1p_256x48 u_table_low (
    .clk             (clk),
    .enable          (mem_write | mem_read),
    .write           (mem_write),
    .read            (mem_read),
    .addr            (mem_addr),
    .write_data      (mem_desc),
    .read_data       (table_low),
    .bist_en         (bist_en),
    .bist_enable     (bist_valid),
    .bist_write      (bist_write),
    .bist_read       (!bist_write),
    .bist_addr       (bist_addr),
    .bist_write_data ({48{bist_data}})
  );

  hstx_sram_1p_256x48 u_table_high (
    .clk             (clk),
    .enable          (mem_write | mem_read),
    .write           (mem_write),
    .read            (mem_read),
    .addr            (mem_addr),
    .write_data      ({38'b0, mem_place}),
    .read_data       (table_high),
    .bist_en         (bist_en),
    .bist_enable     (bist_valid),
    .bist_write      (bist_write),
    .bist_read       (!bist_write),
    .bist_addr       (bist_addr),
    .bist_write_data ({48{bist_data}})
  );

  // The macro output takes most of a cycle, so it is registered next to the
  // macros before any use, the MBIST compare included.
  always_ff @(posedge clk)
    table_data <= {table_high, table_low};

  // COUNTERS
  // The counters take their events a cycle late, to keep their carry chains
  // off the slot decision.
  assign drop_event = ack_drop | resend_drop | stale_drop;
  assign timer_event = timer_push;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count_ack_drop <= 1'b0;
      count_resend_drop <= 1'b0;
      count_stale_drop <= 1'b0;
      count_replay <= 1'b0;
      count_timer <= 1'b0;
      count_packet <= 1'b0;
    end else begin
      count_ack_drop <= ack_drop;
      count_resend_drop <= resend_drop;
      count_stale_drop <= stale_drop;
      count_replay <= replay_start;
      count_timer <= timer_push;
      count_packet <= commit;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ack_drops <= '0;
      resend_drops <= '0;
      stale_drops <= '0;
      replays <= '0;
      timeout_replays <= '0;
      packets <= '0;
    end else if (clear_counts) begin
      ack_drops <= '0;
      resend_drops <= '0;
      stale_drops <= '0;
      replays <= '0;
      timeout_replays <= '0;
      packets <= '0;
    end else begin
      if (count_ack_drop && ack_drops != '1)
        ack_drops <= ack_drops + 1'b1;
      if (count_resend_drop && resend_drops != '1)
        resend_drops <= resend_drops + 1'b1;
      if (count_stale_drop && stale_drops != '1)
        stale_drops <= stale_drops + 1'b1;
      if (count_replay)
        replays <= replays + 1'b1;
      if (count_timer)
        timeout_replays <= timeout_replays + 1'b1;
      if (count_packet)
        packets <= packets + 1'b1;
    end

  // CHECKS
  // The checks start once a reset has been seen, so that the state left by
  // power-up before any reset is not judged.
  logic checks_on = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_on <= 1'b1;

  always @(posedge clk)
    if (rst_n && checks_on) begin
      assert (used <= (ADDR_BITS + 1)'(BUF_WORDS));
      assert (packet_words <= 8'(PKT_STORED_MAX));
      assert (outstanding <= SEQ_BITS'(256));
      assert (!(commit && !in_packet));
      assert (!(host_state == HOST_USE && table_data[SEQ_BITS-1:0] != msg_seq));
      assert (!(replay_state == REPLAY_USE && table_data[SEQ_BITS-1:0] != replay_seq));
      assert (!(queue_push && queue_pop && queue_write_ptr == queue_read_ptr));
    end

endmodule
