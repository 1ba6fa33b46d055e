`timescale 1ns/1ps

module hstx_tb;

  // CONSTANTS
  localparam int LANES = 8;
  localparam int MAX_PKT_WORDS = 126;
  localparam int FLUSH_CYCLES = 512;
  localparam int MESSAGE_LATENCY = 8;
  localparam int RESET_GRACE = 8;            // cycles for the lanes and readies to follow a reset
  localparam int FLUSH_SLACK = 4;
  // The specification's acknowledgment delay of 388 cycles counts from the cycle after a
  // packet's last word is issued to its retirement. The host model counts from the trailer
  // on lane_tx, so the design's least share (11 cycles to the trailer, 5 from the transfer
  // to the retirement) comes off.
  localparam int ACK_DELAY_LIMIT = 388 - 11 - 5;
  localparam real VIDEO_ACCEPT_MIN = 93.75;
  localparam int BUFFER_WORDS = 512;
  localparam int TRAILER_CYCLES = 11;        // last word's slot to its trailer on lane_tx
  localparam int ROOM_WAIT_CYCLES = 16;      // room stall that closes a packet while a replay waits
  // An acknowledgment may retire words this many cycles before a closed packet's length word is on the
  // lanes and still be seen at the close (16 cycles of stall, the lane FIFO and the lane pipeline).
  localparam int CLOSE_LOOKBACK = 80;
  localparam real FB_PERIOD = 10.0;
  localparam real DRIVE_DELAY = 1.0;         // inputs change this long after the rising edge
  localparam real SOURCE_LAG = 0.5;          // a push this much after the sources goes out at the next edge

  // WORKLOAD LINES
  // The first five frames are the rows of the specification's throughput table. The short lines after them are
  // outside the target and are reported only. They come last so that the table's rows keep their random draws.
  // One-beat lines measure far below their packet overhead, because the host acknowledges every packet and the
  // tracker takes an acknowledgment only every seven cycles.
  localparam int WORKLOAD_BEATS [11] = '{60, 127, 252, 252, 1000, 1, 20, 30, 40, 50, 59};
  localparam int WORKLOAD_MESSAGES [11] = '{1, 1, 1, 10, 1, 1, 1, 1, 1, 1, 1};
  localparam int WORKLOAD_LINES [11] = '{128, 64, 32, 32, 8, 7680, 384, 256, 192, 154, 130};
  localparam int TARGET_LINE_BEATS = 60;     // shortest line held to VIDEO_ACCEPT_MIN

  localparam logic [31:0] IDLE_DATA = 32'h505050BC;
  localparam logic [7:0] CODE_SOP = 8'hFB;
  localparam logic [7:0] CODE_EOP = 8'hFD;
  localparam logic [7:0] CODE_MSG = 8'h9C;
  localparam logic [7:0] CODE_IDLE = 8'hBC;
  localparam logic [23:0] CRC_POLY = 24'h864CFB;
  localparam logic [23:0] CRC_INIT = 24'hB704CE;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_SEQ = 12'h010;
  localparam logic [11:0] REG_ACK_DROPS = 12'h014;
  localparam logic [11:0] REG_RESEND_DROPS = 12'h018;
  localparam logic [11:0] REG_STALE_DROPS = 12'h01C;
  localparam logic [11:0] REG_REPLAYS = 12'h020;
  localparam logic [11:0] REG_TIMEOUT_REPLAYS = 12'h024;
  localparam logic [11:0] REG_PACKETS = 12'h028;
  localparam logic [11:0] REG_COMMAND = 12'h02C;
  localparam logic [11:0] REG_EVENTS = 12'h030;
  localparam logic [11:0] REG_CONFIG = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h48535458;
  localparam logic [31:0] TIMEOUT_RESET = 32'd2048;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // 8B/10B TABLES
  // Codes are written abcdei and fghj with a leftmost, in the form used at negative disparity.
  localparam logic [5:0] CODE_6B [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [3:0] CODE_4B_DATA [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};
  localparam logic [3:0] CODE_4B_CONTROL [8] = '{
    4'b1011, 4'b0110, 4'b1010, 4'b1100, 4'b1101, 4'b0101, 4'b1001, 4'b0111};
  localparam logic [7:0] CONTROL_BYTES [12] = '{
    8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};

  // CLOCKS AND RESETS
  real lane_period = 7.272;
  logic lane_clk = 1'b0;
  logic fb_clk = 1'b0;
  // The resets start high and fall 1 ns later, ahead of the first clock edge. Without that
  // falling edge, flops with an asynchronous reset keep their power-up state until the first
  // clock edge, and a netlist run that starts them at random reads checks on that state.
  // The inner reset nets come from registers (synchronisers, run registers) that can also
  // start low and so never fall. The bench therefore starts in scan mode, where each of
  // them follows its pin, and leaves scan mode once the pins have fallen.
  logic lane_rst_n = 1'b1;
  logic por_rst_n = 1'b1;
  logic fb_rst_n = 1'b1;
  logic s_axil_aresetn = 1'b1;
  longint cycle = 0;
  longint axil_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", lane_period));
    forever begin
      #(lane_period / 2.0);
      lane_clk = ~lane_clk;
    end
  end

  initial forever begin
    #(FB_PERIOD / 2.0);
    fb_clk = ~fb_clk;
  end

  always @(posedge lane_clk) cycle <= cycle + 1;

  // DUT PORTS
  logic [255:0] vid_tdata = '0;
  logic [31:0] vid_tkeep = '0;
  logic vid_tuser = 1'b0;
  logic vid_tlast = 1'b0;
  logic vid_tvalid = 1'b0;
  logic vid_tready;
  logic [15:0] io_msg_data = '0;
  logic io_msg_valid = 1'b0;
  logic io_msg_ready;
  logic [319:0] lane_tx;
  logic [31:0] host_msg_data = '0;
  logic host_msg_valid = 1'b0;
  logic host_msg_ready;
  logic s_axil_aclk;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [143:0] fb_in = '0;
  logic [143:0] fb_out;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_out_pair;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  hstx_top dut (
    .lane_clk       (lane_clk),
    .lane_rst_n     (lane_rst_n),
    .por_rst_n      (por_rst_n),
    .fb_clk         (fb_clk),
    .fb_rst_n       (fb_rst_n),
    .vid_tdata      (vid_tdata),
    .vid_tkeep      (vid_tkeep),
    .vid_tuser      (vid_tuser),
    .vid_tlast      (vid_tlast),
    .vid_tvalid     (vid_tvalid),
    .vid_tready     (vid_tready),
    .io_msg_data    (io_msg_data),
    .io_msg_valid   (io_msg_valid),
    .io_msg_ready   (io_msg_ready),
    .lane_tx        (lane_tx),
    .host_msg_data  (host_msg_data),
    .host_msg_valid (host_msg_valid),
    .host_msg_ready (host_msg_ready),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .fb_in          (fb_in),
    .fb_out         (fb_out),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in_pair   (16'h0000),
    .scan_out_pair  (scan_out_pair),
    .mbist_mode     (mbist_mode),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // CONTROL INPUTS
  // Class methods write these requests and then fire drive_changed, and only the process below writes
  // the pins, in the same time step. Verilator 5.046 does not evaluate design logic again when a class
  // method writes a signal, so a pin written there reaches the design an edge late. The video, message,
  // host and pass-through sources are module processes and write their own pins.
  typedef struct packed {
    logic lane_rst_n;
    logic por_rst_n;
    logic fb_rst_n;
    logic s_axil_aresetn;
    logic [11:0] s_axil_awaddr;
    logic s_axil_awvalid;
    logic [31:0] s_axil_wdata;
    logic [3:0] s_axil_wstrb;
    logic s_axil_wvalid;
    logic s_axil_bready;
    logic [11:0] s_axil_araddr;
    logic s_axil_arvalid;
    logic s_axil_rready;
    logic scan_mode;
    logic mbist_mode;
    logic mbist_start;
  } drive_t;

  drive_t drive = '0;
  event drive_changed;

  // POWER-UP
  initial begin
    drive.scan_mode = 1'b1;
    #1.0;
    -> drive_changed;
    #1.0;
    if (lane_period / 2.0 <= 2.0)
      fail($sformatf("lane period %0.3f ns leaves no time for the power-up reset", lane_period));
    drive.scan_mode = 1'b0;
    -> drive_changed;
  end

  always @(drive_changed) begin
    lane_rst_n = drive.lane_rst_n;
    por_rst_n = drive.por_rst_n;
    fb_rst_n = drive.fb_rst_n;
    s_axil_aresetn = drive.s_axil_aresetn;
    s_axil_awaddr = drive.s_axil_awaddr;
    s_axil_awvalid = drive.s_axil_awvalid;
    s_axil_wdata = drive.s_axil_wdata;
    s_axil_wstrb = drive.s_axil_wstrb;
    s_axil_wvalid = drive.s_axil_wvalid;
    s_axil_bready = drive.s_axil_bready;
    s_axil_araddr = drive.s_axil_araddr;
    s_axil_arvalid = drive.s_axil_arvalid;
    s_axil_rready = drive.s_axil_rready;
    scan_mode = drive.scan_mode;
    mbist_mode = drive.mbist_mode;
    mbist_start = drive.mbist_start;
  end

  // VERDICT
  string test_name = "workload";
  bit bench_finished = 1'b0;
  int fault_sites = 0;                       // macros that hold a stuck bit, counted by tb/hstx_faults.sv
  longint watchdog_cycles = 200000;

  function automatic void fail(string reason);
    if (!bench_finished) begin
      bench_finished = 1'b1;
      $display("BENCH FAIL %s (at %0.3f ns, lane cycle %0d)", reason, $realtime, cycle);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    if (!bench_finished)
      $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void figure(string name, real value);
    if (!bench_finished)
      $display("FIGURE %s %0.2f", name, value);
  endfunction

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545F491;

  // The generator sits in a class so that callers hold a call and not a copy of its body.
  class random_source;

    static function automatic logic [31:0] next32();
      logic [31:0] value;
      value = random_state;
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
      random_state = value;
      return value;
    endfunction

    static function automatic logic [255:0] next256();
      logic [255:0] value;
      for (int index = 0; index < 8; index++)
        value[32 * index +: 32] = next32();
      return value;
    endfunction

  endclass

  function automatic logic [31:0] random32();
    return random_source::next32();
  endfunction

  function automatic logic [255:0] random_wide();
    return random_source::next256();
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // 8B/10B CODE
  logic [9:0] decode_table [2048];           // {valid, control, byte} at {rd, code}
  logic [39:0] idle_rd_minus = '0;

  // Returns {rd_out, code} with bit a of the code at bit 0.
  function automatic logic [10:0] encode_char(logic [7:0] value, bit control, bit rd);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] code;
    bit rd_mid;
    bit rd_out;
    bit alternate;
    int low;
    int high;
    low = int'(value[4:0]);
    high = int'(value[7:5]);
    six = (control && low == 28) ? 6'b001111 : CODE_6B[low];
    if (rd && ($countones(six) != 3 || (low == 7 && !control)))
      six = ~six;
    rd_mid = rd ^ ($countones(six) != 3);

    if (control) begin
      four = CODE_4B_CONTROL[high];
      if (rd_mid)
        four = ~four;
    end else begin
      alternate = high == 7 && ((!rd_mid && (low == 17 || low == 18 || low == 20)) ||
                                (rd_mid && (low == 11 || low == 13 || low == 14)));
      four = alternate ? 4'b0111 : CODE_4B_DATA[high];
      if (rd_mid && ($countones(four) != 2 || high == 3 || alternate))
        four = ~four;
    end
    rd_out = rd_mid ^ ($countones(four) != 2);

    for (int index = 0; index < 6; index++)
      code[index] = six[5 - index];
    for (int index = 0; index < 4; index++)
      code[6 + index] = four[3 - index];
    return {rd_out, code};
  endfunction

  function automatic void add_code(logic [7:0] value, bit control, bit rd);
    logic [10:0] encoded;
    int index;
    encoded = encode_char(value, control, rd);
    index = {rd, encoded[9:0]};
    if (decode_table[index][9])
      fail($sformatf("8b/10b table: code %b used twice", encoded[9:0]));
    decode_table[index] = {1'b1, control, value};
  endfunction

  function automatic void build_decoder();
    int count [2];
    logic [10:0] encoded;
    logic [23:0] crc;
    bit rd;
    string check;
    for (int index = 0; index < 2048; index++)
      decode_table[index] = '0;
    for (int rd_index = 0; rd_index < 2; rd_index++) begin
      for (int value = 0; value < 256; value++)
        add_code(8'(value), 1'b0, rd_index[0]);
      for (int index = 0; index < 12; index++)
        add_code(CONTROL_BYTES[index], 1'b1, rd_index[0]);
    end

    count[0] = 0;
    count[1] = 0;
    for (int index = 0; index < 2048; index++)
      if (decode_table[index][9])
        count[index / 1024]++;
    if (count[0] != 268 || count[1] != 268)
      fail($sformatf("8b/10b table holds %0d and %0d codes", count[0], count[1]));

    // Known answers
    encoded = encode_char(CODE_IDLE, 1'b1, 1'b0);
    if (encoded != {1'b1, 10'b0101111100})
      fail("8b/10b table: K28.5 at RD- is wrong");
    encoded = encode_char(8'hF1, 1'b0, 1'b0);
    if (encoded[9:0] != 10'b1110110001)
      fail("8b/10b table: D17.7 at RD- is wrong");

    rd = 1'b0;
    for (int char_index = 0; char_index < 4; char_index++) begin
      encoded = encode_char(IDLE_DATA[8 * char_index +: 8], char_index == 0, rd);
      idle_rd_minus[10 * char_index +: 10] = encoded[9:0];
      rd = encoded[10];
    end
    if (rd)
      fail("idle word does not end at negative disparity");

    crc = CRC_INIT;
    check = "123456789";
    for (int index = 0; index < 9; index++)
      crc = crc24_byte(crc, check[index]);
    if (crc != 24'h21CF02)
      fail($sformatf("CRC-24 check value %h", crc));
  endfunction

  function automatic logic [23:0] crc24_byte(logic [23:0] crc, logic [7:0] value);
    logic [23:0] result;
    result = crc ^ {value, 16'h0000};
    for (int index = 0; index < 8; index++)
      result = result[23] ? ((result << 1) ^ CRC_POLY) : (result << 1);
    return result;
  endfunction

  function automatic logic [23:0] crc24_words(logic [31:0] words [$], int first, int count);
    logic [23:0] crc;
    crc = CRC_INIT;
    for (int index = first; index < first + count; index++)
      for (int char_index = 0; char_index < 4; char_index++)
        crc = crc24_byte(crc, words[index][8 * char_index +: 8]);
    return crc;
  endfunction

  // PACKET RECORDS
  class packet_record;
    int seq;
    int count;                               // stored words per lane
    logic [31:0] words [$];                  // lane-major, count words per lane
    logic [31:0] trailer [LANES];
    longint header_cycle;
    longint last_beat_cycle;
    longint length_cycle;
    longint trailer_cycle;
    int longest_pause;                       // idle cycles between two of its words on the lanes
  endclass

  typedef struct packed {
    logic [255:0] data;
    logic [31:0] keep;
    logic last;
    logic user;
  } beat_t;

  typedef struct packed {
    longint cycle;
    logic [15:0] data;
    logic optional;
  } message_t;

  typedef struct packed {
    int seq;
    logic strict;
    logic optional;
  } replay_expect_t;

  typedef struct packed {
    logic [31:0] message;
    logic automatic_request;
  } host_entry_t;

  typedef struct packed {
    longint due;
    int seq;
  } host_event_t;

  // BENCH STATE
  // Lane domain
  bit lane_down = 1'b1;
  longint lane_down_since = 0;
  longint lane_up_since = 0;
  longint flush_start = 0;
  bit flush_start_pending = 1'b0;
  bit mbist_exit = 1'b0;
  bit down_by_mbist = 1'b0;
  bit ready_rise_pending = 1'b0;
  bit video_ready_seen = 1'b0;
  bit message_ready_seen = 1'b0;
  bit host_ready_seen = 1'b0;

  // Lane decoder and packet parser
  bit lane_rd [LANES] = '{default: 1'b0};
  bit lane_rd_known [LANES] = '{default: 1'b0};
  bit packet_open = 1'b0;
  logic [31:0] packet_words [LANES][$];
  longint packet_header_cycle = 0;
  int packet_message_positions [$];
  longint last_trailer_cycle = -1;
  longint data_word_cycle = -1;
  longint previous_data_cycle = -1;
  int packet_longest_pause = 0;
  longint message_word_cycle = -1;
  bit last_packet_replay = 1'b0;
  int last_packet_seq = -1;
  longint last_replay_trailer_cycle = -1;
  longint last_replay_header_cycle = -1;
  longint first_live_after_replay_gap = -1;

  // Scoreboard
  beat_t expected_beats [$];
  bit line_start = 1'b1;
  int next_live_seq = 0;
  packet_record sent_packets [int];
  replay_expect_t expected_replays [$];
  bit replay_any_allowed = 1'b0;
  bit timer_replays_allowed = 1'b0;
  int timer_replays_seen = 0;
  int bench_packets = 0;
  int bench_replays = 0;
  int live_seen = 0;
  int replays_seen = 0;
  int packets_seen = 0;
  int messages_inside = 0;
  int messages_before_trailer = 0;
  int early_closes = 0;
  int close_pending_seq = -1;                // closed early, so a replay must come next
  int close_retired = -1;                    // retired through this packet before the close
  longint close_trailer_cycle = -1;
  longint last_close_pause = -1;             // video port held since this cycle at the last close
  host_event_t ack_transfers [$];            // acknowledgments taken, in order, for the buffer account
  int ack_floor = -1;
  longint video_disabled_cycle = -1;
  bit stream_capture = 1'b0;
  logic [35:0] captured_words [LANES][$];
  logic [31:0] captured_messages [LANES][$];

  // Messages
  message_t expected_messages [$];
  int messages_checked = 0;
  int worst_message_latency = -1;

  // Video source
  beat_t source_beats [$];
  int video_gap_percent = 0;
  bit video_random_fields = 1'b0;
  bit video_fire = 1'b0;
  longint video_transfers = 0;
  longint video_first_offer = -1;
  longint video_last_transfer = -1;
  longint video_held_since = -1;             // first cycle of the current vid_tvalid without vid_tready
  bit video_measure = 1'b0;

  // Pulse source
  logic [15:0] message_source [$];
  int message_gap_percent = 0;
  bit message_fire = 1'b0;

  // Host model
  host_entry_t host_queue [$];
  int host_gap_percent = 0;
  bit host_fire = 1'b0;
  bit host_auto = 1'b0;
  int host_ack_delay_min = 100;
  int host_ack_delay_max = 100;
  int host_drop_percent = 0;
  bit host_resend_all = 1'b0;
  int host_lose_seq = -1;                    // first transmission of this packet is lost
  int host_resend_delay_min = 8;
  int host_resend_delay_max = 40;
  bit host_received [int];
  bit host_missing [int];
  int host_contig = -1;
  int host_acked = -1;
  host_event_t host_ack_events [$];
  host_event_t host_resend_events [$];
  int stale_expected = 0;
  longint host_accept_cycle = -1;           // cycle of the last host message transfer
  longint host_resend_cycle = -1;           // cycle of the last resend request transfer

  // Pass-through
  logic [143:0] fb_history [$];
  bit fb_toggle = 1'b0;
  int fb_since_release = 0;
  bit fb_checking = 1'b0;

  // AXI4-Lite
  bit axil_lock = 1'b0;
  int axil_ready_gap_percent = 0;
  bit axil_checking = 1'b0;
  bit axil_bvalid_last = 1'b0;
  bit axil_bready_last = 1'b0;
  logic [1:0] axil_bresp_last = '0;
  bit axil_rvalid_last = 1'b0;
  bit axil_rready_last = 1'b0;
  logic [33:0] axil_read_last = '0;
  int axil_write_latency_worst = 0;
  longint axil_write_cycle = -1;             // lane edge of the last write transfer
  int axil_read_latency_worst = 0;

  // Clock checks
  bit clock_checking = 1'b0;
  realtime aclk_last_rise = -1.0;
  realtime por_change_time = 0.0;

  // LANE DOMAIN EVENTS
  function automatic void on_lane_down();
    packet_open = 1'b0;
    packet_message_positions.delete();
    expected_beats.delete();
    source_beats.delete();
    vid_tvalid = 1'b0;
    line_start = 1'b1;
    next_live_seq = 0;
    sent_packets.delete();
    expected_replays.delete();
    bench_packets = 0;
    bench_replays = 0;
    stale_expected = 0;
    host_received.delete();
    host_missing.delete();
    host_contig = -1;
    host_acked = -1;
    host_ack_events.delete();
    host_resend_events.delete();
    ack_transfers.delete();
    ack_floor = -1;
    close_pending_seq = -1;
    foreach (expected_messages[index])
      expected_messages[index].optional = 1'b1;
    video_disabled_cycle = -1;
  endfunction

  function automatic void on_lane_up();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rd[lane] = 1'b0;
      lane_rd_known[lane] = 1'b1;
    end
    ready_rise_pending = 1'b1;
    video_ready_seen = 1'b0;
    message_ready_seen = 1'b0;
    host_ready_seen = 1'b0;
    flush_start_pending = 1'b1;
  endfunction

  function automatic bit in_flush_window();
    return lane_down || flush_start_pending || cycle < flush_start + FLUSH_CYCLES - FLUSH_SLACK;
  endfunction

  function automatic bit near_flush_end();
    return !in_flush_window() && cycle <= flush_start + FLUSH_CYCLES + FLUSH_SLACK + 4;
  endfunction

  // LANE MONITOR
  typedef enum int {WORD_IDLE, WORD_HEADER, WORD_DATA, WORD_TRAILER, WORD_MESSAGE, WORD_BAD} word_kind_t;

  function automatic string kind_name(word_kind_t kind);
    case (kind)
      WORD_IDLE: return "idle";
      WORD_HEADER: return "header";
      WORD_DATA: return "data";
      WORD_TRAILER: return "trailer";
      WORD_MESSAGE: return "message";
      default: return "invalid";
    endcase
  endfunction

  function automatic word_kind_t classify(logic [31:0] data, logic [3:0] control);
    if (control == 4'b0000)
      return WORD_DATA;
    if (control != 4'b0001)
      return WORD_BAD;
    case (data[7:0])
      CODE_IDLE: return data == IDLE_DATA ? WORD_IDLE : WORD_BAD;
      CODE_SOP: return WORD_HEADER;
      CODE_EOP: return WORD_TRAILER;
      CODE_MSG: return WORD_MESSAGE;
      default: return WORD_BAD;
    endcase
  endfunction

  function automatic void monitor_lanes();
    logic [31:0] data [LANES];
    logic [3:0] control [LANES];
    word_kind_t kind [LANES];
    logic [39:0] word;
    logic [9:0] entry;
    logic [9:0] code;
    bit grace_over;
    bit decoded;

    grace_over = lane_down && cycle - lane_down_since > RESET_GRACE;
    for (int lane = 0; lane < LANES; lane++) begin
      word = lane_tx[40 * lane +: 40];
      data[lane] = IDLE_DATA;
      control[lane] = 4'b0001;
      kind[lane] = WORD_IDLE;
      if (lane_down && word == idle_rd_minus) begin
        lane_rd[lane] = 1'b0;
        lane_rd_known[lane] = 1'b1;
        continue;
      end
      if (grace_over)
        fail($sformatf("lane %0d sends %h in reset, not the idle word", lane, word));
      decoded = lane_rd_known[lane];
      for (int char_index = 0; char_index < 4 && decoded; char_index++) begin
        code = word[10 * char_index +: 10];
        entry = decode_table[{lane_rd[lane], code}];
        if (!entry[9]) begin
          decoded = 1'b0;
          if (!lane_down)
            fail($sformatf("lane %0d char %0d: code %b is not valid at RD%s", lane, char_index,
                           code, lane_rd[lane] ? "+" : "-"));
        end else begin
          data[lane][8 * char_index +: 8] = entry[7:0];
          control[lane][char_index] = entry[8];
          lane_rd[lane] = lane_rd[lane] ^ ($countones(code) != 5);
        end
      end
      if (!decoded) begin
        lane_rd_known[lane] = 1'b0;
        continue;
      end
      kind[lane] = classify(data[lane], control[lane]);
      if (kind[lane] == WORD_BAD && !lane_down)
        fail($sformatf("lane %0d sends an unknown word %h (control %b)", lane, data[lane], control[lane]));
    end

    if (lane_down) begin
      packet_open = 1'b0;
      return;
    end

    for (int lane = 1; lane < LANES; lane++)
      if (kind[lane] != kind[0])
        fail($sformatf("lanes out of step: lane 0 sends %s, lane %0d sends %s", kind_name(kind[0]), lane,
                       kind_name(kind[lane])));

    case (kind[0])
      WORD_MESSAGE: begin
        check_message(data);
        message_word_cycle = cycle;
        if (packet_open)
          packet_message_positions.push_back(packet_words[0].size());
      end
      WORD_HEADER: begin
        if (packet_open)
          fail("header inside a packet");
        packet_open = 1'b1;
        packet_header_cycle = cycle;
        packet_longest_pause = 0;
        packet_message_positions.delete();
        for (int lane = 0; lane < LANES; lane++) begin
          packet_words[lane].delete();
          packet_words[lane].push_back(data[lane]);
        end
      end
      WORD_DATA: begin
        if (!packet_open)
          fail("data word outside a packet");
        previous_data_cycle = data_word_cycle;
        if (previous_data_cycle < packet_header_cycle)
          previous_data_cycle = packet_header_cycle;
        if (cycle - previous_data_cycle - 1 > packet_longest_pause)
          packet_longest_pause = int'(cycle - previous_data_cycle - 1);
        data_word_cycle = cycle;
        for (int lane = 0; lane < LANES; lane++)
          packet_words[lane].push_back(data[lane]);
      end
      WORD_TRAILER: begin
        if (!packet_open)
          fail("trailer outside a packet");
        packet_open = 1'b0;
        finish_packet(data);
      end
      default: ;
    endcase

    if (stream_capture)
      for (int lane = 0; lane < LANES; lane++) begin
        if (kind[lane] == WORD_HEADER || kind[lane] == WORD_DATA || kind[lane] == WORD_TRAILER)
          captured_words[lane].push_back({control[lane], data[lane]});
        if (kind[lane] == WORD_MESSAGE)
          captured_messages[lane].push_back(data[lane]);
      end
  endfunction

  // MESSAGE CHECK
  function automatic void expire_messages();
    while (expected_messages.size() > 0 && cycle > expected_messages[0].cycle + MESSAGE_LATENCY) begin
      if (!expected_messages[0].optional)
        fail($sformatf("message %h accepted in cycle %0d was not sent %0d cycles later",
                       expected_messages[0].data, expected_messages[0].cycle, MESSAGE_LATENCY));
      void'(expected_messages.pop_front());
    end
  endfunction

  function automatic void check_message(logic [31:0] data [LANES]);
    message_t head;
    int latency;
    // Messages cut by a reset may be missing from the middle of the stream
    while (expected_messages.size() > 1 && expected_messages[0].optional &&
           expected_messages[0].data != data[0][23:8])
      void'(expected_messages.pop_front());
    if (expected_messages.size() == 0)
      fail($sformatf("message word %h was never requested", data[0]));
    head = expected_messages.pop_front();
    latency = int'(cycle - head.cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      if (data[lane][31:24] != (data[lane][15:8] ^ data[lane][23:16]))
        fail($sformatf("lane %0d message word %h has a wrong check byte", lane, data[lane]));
      if (data[lane][23:8] != head.data)
        fail($sformatf("lane %0d sends message %h, expected %h", lane, data[lane][23:8], head.data));
    end
    if (latency > worst_message_latency)
      worst_message_latency = latency;
    if (latency != MESSAGE_LATENCY && !head.optional)
      fail($sformatf("message %h sent %0d cycles after its transfer", head.data, latency));
    messages_checked++;
  endfunction

  // PACKET CHECK
  function automatic int valid_bytes(logic [31:0] keep);
    int count;
    count = 0;
    while (count < 32 && keep[count])
      count++;
    return count;
  endfunction

  function automatic logic [31:0] keep_mask(int bytes);
    return bytes >= 32 ? 32'hFFFFFFFF : (32'h1 << bytes) - 32'h1;
  endfunction

  function automatic void finish_packet(logic [31:0] trailer [LANES]);
    packet_record record;
    logic [23:0] crc;
    logic [31:0] header;
    int count;
    int seq;

    record = new();
    count = packet_words[0].size();
    record.count = count;
    record.header_cycle = packet_header_cycle;
    record.last_beat_cycle = previous_data_cycle;
    record.length_cycle = data_word_cycle;
    record.longest_pause = packet_longest_pause;
    record.trailer_cycle = cycle;
    if (count < 3)
      fail($sformatf("packet of %0d stored words", count));
    for (int lane = 0; lane < LANES; lane++) begin
      if (packet_words[lane].size() != count)
        fail($sformatf("lane %0d packet has %0d words, lane 0 has %0d", lane, packet_words[lane].size(), count));
      foreach (packet_words[lane][index])
        record.words.push_back(packet_words[lane][index]);
      record.trailer[lane] = trailer[lane];
      crc = crc24_words(packet_words[lane], 0, count);
      if (trailer[lane] != {crc[7:0], crc[15:8], crc[23:16], CODE_EOP})
        fail($sformatf("lane %0d trailer %h, expected CRC %h", lane, trailer[lane], crc));
      if (packet_words[lane][0] != packet_words[0][0])
        fail($sformatf("lane %0d header %h differs from lane 0 %h", lane, packet_words[lane][0], packet_words[0][0]));
      if (packet_words[lane][count - 1] != packet_words[0][count - 1])
        fail($sformatf("lane %0d length word %h differs from lane 0", lane, packet_words[lane][count - 1]));
    end

    foreach (packet_message_positions[index])
      if (packet_message_positions[index] == count)
        messages_before_trailer++;
      else
        messages_inside++;

    header = packet_words[0][0];
    seq = int'(header[31:16]);
    record.seq = seq;
    packets_seen++;
    // The waiting replay is dropped at its start if an acknowledgment retired its packet around the close.
    if (close_pending_seq >= 0 && !sent_packets.exists(seq) && retired_through(close_trailer_cycle) <= close_retired)
      fail($sformatf("packet %0d closed early, but live packet %0d came next and not a replay", close_pending_seq,
                     seq));
    close_pending_seq = -1;
    if (sent_packets.exists(seq)) begin
      check_replay(record);
    end else if (seq == (next_live_seq & 16'hFFFF)) begin
      check_live(record);
    end else begin
      fail($sformatf("packet with sequence %0d is neither the next live packet (%0d) nor a replay", seq,
                     next_live_seq));
    end
    last_trailer_cycle = cycle;
  endfunction

  function automatic void check_live(packet_record record);
    logic [31:0] header;
    logic [31:0] length;
    logic [7:0] expected_flags;
    logic [255:0] data;
    beat_t beat;
    int beats;
    int bytes;
    int valid;
    bit line_end;

    header = record.words[0];
    length = record.words[record.count - 1];
    beats = record.count - 2;
    if (record.header_cycle < flush_start + FLUSH_CYCLES - FLUSH_SLACK)
      fail($sformatf("packet %0d started %0d cycles after the lane reset, inside the flush window",
                     record.seq, record.header_cycle - flush_start));
    if (video_disabled_cycle >= 0 && record.header_cycle > video_disabled_cycle + 24)
      fail($sformatf("packet %0d started after VIDEO_EN was cleared", record.seq));
    if (last_packet_replay && last_replay_trailer_cycle >= 0)
      first_live_after_replay_gap = record.header_cycle - last_replay_trailer_cycle;
    if (beats > MAX_PKT_WORDS)
      fail($sformatf("packet %0d carries %0d beats", record.seq, beats));
    if (expected_beats.size() < beats)
      fail($sformatf("packet %0d carries %0d beats, only %0d were accepted", record.seq, beats,
                     expected_beats.size()));

    expected_flags = 8'h00;
    if (line_start)
      expected_flags = expected_beats[0].user ? 8'h03 : 8'h02;
    if (header[15:8] != expected_flags)
      fail($sformatf("packet %0d flags %h, expected %h", record.seq, header[15:8], expected_flags));

    bytes = 0;
    for (int index = 0; index < beats; index++) begin
      beat = expected_beats[index];
      data = beat.data;
      valid = 32;
      if (beat.last) begin
        if (index != beats - 1)
          fail($sformatf("packet %0d runs past the end of its line", record.seq));
        valid = valid_bytes(beat.keep);
        for (int byte_index = valid; byte_index < 32; byte_index++)
          data[8 * byte_index +: 8] = 8'h00;
      end
      bytes += valid;
      for (int lane = 0; lane < LANES; lane++)
        if (record.words[lane * record.count + 1 + index] != data[32 * lane +: 32])
          fail($sformatf("packet %0d lane %0d beat %0d: %h, expected %h", record.seq, lane, index,
                         record.words[lane * record.count + 1 + index], data[32 * lane +: 32]));
    end
    line_end = expected_beats[beats - 1].last;
    if (!line_end && beats != MAX_PKT_WORDS)
      check_early_close(record, beats);
    if (length != {15'h0, line_end, 16'(bytes)})
      fail($sformatf("packet %0d length word %h, expected %h", record.seq, length, {15'h0, line_end, 16'(bytes)}));

    for (int index = 0; index < beats; index++)
      void'(expected_beats.pop_front());
    line_start = line_end;
    sent_packets[record.seq] = record;
    next_live_seq++;
    bench_packets++;
    live_seen++;
    last_packet_replay = 1'b0;
    last_packet_seq = record.seq;
    host_on_live(record.seq);
  endfunction

  // EARLY CLOSE
  // Highest packet retired by the acknowledgments taken up to a cycle
  function automatic int retired_through(longint last_cycle);
    int retired;
    retired = ack_floor;
    foreach (ack_transfers[index])
      if (ack_transfers[index].due <= last_cycle && sent_packets.exists(ack_transfers[index].seq) &&
          ack_transfers[index].seq > retired)
        retired = ack_transfers[index].seq;
    return retired;
  endfunction

  function automatic int words_held(longint last_cycle);
    int retired;
    int held;
    retired = retired_through(last_cycle);
    held = 0;
    foreach (sent_packets[seq])
      if (seq > retired)
        held += sent_packets[seq].count;
    return held;
  endfunction

  // A packet may end inside its line only when its next beat found the buffer full, so that its words and
  // those of the unretired packets make BUFFER_WORDS, and only while a replay waits. That replay is then
  // the next packet, unless an acknowledgment around the close retired its packet.
  function automatic void check_early_close(packet_record record, int beats);
    int held_before;
    int held_after;
    held_before = words_held(record.length_cycle - CLOSE_LOOKBACK);
    held_after = words_held(record.length_cycle);
    held_before += record.count;
    held_after += record.count;
    if (held_before < BUFFER_WORDS || held_after > BUFFER_WORDS)
      fail($sformatf("packet %0d ends inside its line after %0d beats with %0s of %0d buffer words held",
                     record.seq, beats, held_before == held_after ? $sformatf("%0d", held_after) :
                     $sformatf("%0d to %0d", held_after, held_before), BUFFER_WORDS));
    close_pending_seq = record.seq;
    close_retired = retired_through(record.length_cycle - CLOSE_LOOKBACK);
    close_trailer_cycle = record.trailer_cycle;
    last_close_pause = video_held_since;
    early_closes++;
  endfunction

  function automatic void check_replay(packet_record record);
    packet_record original;
    int found;
    original = sent_packets[record.seq];
    if (original.count != record.count)
      fail($sformatf("replay of %0d has %0d words, the original %0d", record.seq, record.count, original.count));
    foreach (record.words[index])
      if (record.words[index] != original.words[index])
        fail($sformatf("replay of %0d lane %0d word %0d is %h, the original %h", record.seq,
                       index / record.count, index % record.count, record.words[index], original.words[index]));
    for (int lane = 0; lane < LANES; lane++)
      if (record.trailer[lane] != original.trailer[lane])
        fail($sformatf("replay of %0d lane %0d trailer differs", record.seq, lane));

    found = -1;
    foreach (expected_replays[index])
      if (found < 0 && expected_replays[index].seq == record.seq)
        found = index;
    if (found >= 0) begin
      for (int index = 0; index < found; index++)
        if (!expected_replays[index].optional)
          fail($sformatf("replay of %0d came before the requested replay of %0d", record.seq,
                         expected_replays[index].seq));
      for (int index = 0; index <= found; index++)
        void'(expected_replays.pop_front());
    end else if (timer_replays_allowed) begin
      timer_replays_seen++;
    end else if (!replay_any_allowed) begin
      fail($sformatf("replay of %0d was not requested", record.seq));
    end
    bench_replays++;
    replays_seen++;
    last_packet_replay = 1'b1;
    last_packet_seq = record.seq;
    last_replay_trailer_cycle = cycle;
    last_replay_header_cycle = record.header_cycle;
    host_on_replay(record.seq);
  endfunction

  function automatic void expect_replay(int seq, bit strict);
    replay_expect_t entry;
    entry.seq = seq;
    entry.strict = strict;
    entry.optional = 1'b0;
    expected_replays.push_back(entry);
  endfunction

  function automatic int pending_replays();
    int count;
    count = 0;
    foreach (expected_replays[index])
      if (!expected_replays[index].optional)
        count++;
    return count;
  endfunction

  // HOST MODEL
  function automatic logic [31:0] ack_message(int seq);
    return {2'd0, 14'h0, 16'(seq)};
  endfunction

  function automatic logic [31:0] resend_message(int seq);
    return {2'd1, 14'h0, 16'(seq)};
  endfunction

  function automatic void host_push(logic [31:0] message, bit automatic_request);
    host_entry_t entry;
    entry.message = message;
    entry.automatic_request = automatic_request;
    host_queue.push_back(entry);
  endfunction

  function automatic void host_schedule_ack(longint due, int seq);
    host_event_t entry;
    entry.due = due;
    entry.seq = seq;
    host_ack_events.push_back(entry);
  endfunction

  function automatic void host_start();
    host_auto = 1'b1;
    host_received.delete();
    host_missing.delete();
    host_contig = next_live_seq - 1;
    host_acked = next_live_seq - 1;
  endfunction

  function automatic void host_on_live(int seq);
    host_event_t entry;
    if (!host_auto)
      return;
    if (host_resend_all || seq == host_lose_seq || random_percent(host_drop_percent)) begin
      host_missing[seq] = 1'b1;
      entry.due = cycle + random_range(host_resend_delay_min, host_resend_delay_max);
      entry.seq = seq;
      host_resend_events.push_back(entry);
    end else begin
      host_received[seq] = 1'b1;
    end
    host_schedule_ack(cycle + random_range(host_ack_delay_min, host_ack_delay_max), seq);
  endfunction

  function automatic void host_on_replay(int seq);
    if (!host_auto || !host_missing.exists(seq))
      return;
    host_missing.delete(seq);
    host_received[seq] = 1'b1;
    host_schedule_ack(cycle + random_range(host_ack_delay_min, host_ack_delay_max), 32'h7FFFFFFF);
  endfunction

  function automatic void host_tick();
    host_event_t entry;
    int target;
    for (int index = 0; index < host_resend_events.size(); index++) begin
      if (host_resend_events[index].due <= cycle) begin
        host_push(resend_message(host_resend_events[index].seq), 1'b1);
        host_resend_events.delete(index);
        index--;
      end
    end
    for (int index = 0; index < host_ack_events.size(); index++) begin
      if (host_ack_events[index].due <= cycle) begin
        entry = host_ack_events[index];
        host_ack_events.delete(index);
        index--;
        while (host_received.exists(host_contig + 1))
          host_contig++;
        target = entry.seq < host_contig ? entry.seq : host_contig;
        if (target > host_acked) begin
          host_acked = target;
          host_push(ack_message(target), 1'b1);
        end
      end
    end
  endfunction

  // Acknowledgments older than the look-back of an early close are folded into ack_floor.
  function automatic void record_ack(int seq);
    host_event_t entry;
    while (ack_transfers.size() > 0 && ack_transfers[0].due < cycle - 4 * CLOSE_LOOKBACK) begin
      if (sent_packets.exists(ack_transfers[0].seq) && ack_transfers[0].seq > ack_floor)
        ack_floor = ack_transfers[0].seq;
      void'(ack_transfers.pop_front());
    end
    entry.due = cycle;
    entry.seq = seq;
    ack_transfers.push_back(entry);
  endfunction

  function automatic void host_transferred(host_entry_t entry);
    int seq;
    host_accept_cycle = cycle;
    if (in_flush_window()) begin
      stale_expected++;
      return;
    end
    if (near_flush_end())
      fail("host message transferred at the uncertain end of the flush window");
    seq = int'(entry.message[15:0]);
    if (entry.message[31:30] == 2'd0 && seq <= next_live_seq)
      record_ack(seq);
    if (entry.message[31:30] == 2'd1)
      host_resend_cycle = cycle;
    if (entry.message[31:30] == 2'd0) begin
      foreach (expected_replays[index])
        if (!expected_replays[index].strict && expected_replays[index].seq <= seq)
          expected_replays[index].optional = 1'b1;
    end else if (entry.message[31:30] == 2'd1 && entry.automatic_request) begin
      expect_replay(seq, 1'b0);
    end
  endfunction

  // LANE DOMAIN SAMPLING
  always @(negedge lane_clk) begin
    bit down_now;
    message_t message;

    // Reset state
    down_now = !lane_rst_n || mbist_mode;
    if (down_now && !lane_down) begin
      lane_down_since = cycle;
      on_lane_down();
    end
    if (down_now && mbist_mode)
      down_by_mbist = 1'b1;
    if (!down_now && lane_down) begin
      lane_up_since = cycle;
      mbist_exit = down_by_mbist;
      down_by_mbist = 1'b0;
      on_lane_up();
    end
    lane_down = down_now;

    // Handshakes at the coming edge
    video_fire = vid_tvalid && vid_tready;
    message_fire = io_msg_valid && io_msg_ready;
    host_fire = host_msg_valid && host_msg_ready;
    if (vid_tvalid && !vid_tready && !lane_down) begin
      if (video_held_since < 0)
        video_held_since = cycle;
    end else begin
      video_held_since = -1;
    end

    if (!lane_rst_n && cycle > 2 && (vid_tready || io_msg_ready || host_msg_ready))
      fail($sformatf("ready high in lane reset (video %b, message %b, host %b)", vid_tready, io_msg_ready,
                     host_msg_ready));
    if (mbist_mode && cycle - lane_down_since > RESET_GRACE && (vid_tready || io_msg_ready || host_msg_ready))
      fail("ready high in MBIST mode");

    if (ready_rise_pending && !lane_down) begin
      video_ready_seen |= vid_tready;
      message_ready_seen |= io_msg_ready;
      host_ready_seen |= host_msg_ready;
      if (video_ready_seen && message_ready_seen && host_ready_seen && io_msg_ready) begin
        ready_rise_pending = 1'b0;
      end else if (cycle - lane_up_since > (mbist_exit ? 16 : 4)) begin
        fail($sformatf("readies still low %0d cycles after the lane reset ended (video %b, message %b, host %b)",
                       cycle - lane_up_since, video_ready_seen, message_ready_seen, host_ready_seen));
      end
    end
    if (flush_start_pending && !lane_down && (io_msg_ready || !mbist_exit)) begin
      flush_start = mbist_exit ? cycle : lane_up_since;
      flush_start_pending = 1'b0;
    end
    if (!lane_down && !ready_rise_pending && !io_msg_ready)
      fail("io_msg_ready low while the lane domain runs");

    // Lanes
    expire_messages();
    monitor_lanes();

    // Transfers
    if (video_fire) begin
      video_transfers++;
      video_last_transfer = cycle;
      if (!lane_down)
        expected_beats.push_back(source_beats[0]);
    end
    if (vid_tvalid && video_measure && video_first_offer < 0)
      video_first_offer = cycle;
    if (message_fire) begin
      message.cycle = cycle;
      message.data = io_msg_data;
      message.optional = lane_down;
      expected_messages.push_back(message);
    end
    if (host_fire)
      host_transferred(host_queue[0]);
    host_tick();

    if (cycle > watchdog_cycles)
      fail("watchdog: the test did not finish");
  end

  // VIDEO SOURCE
  always @(posedge lane_clk) begin
    beat_t beat;
    bit fired;
    #(DRIVE_DELAY);
    fired = video_fire;
    video_fire = 1'b0;
    if (fired)
      void'(source_beats.pop_front());
    if (fired || !vid_tvalid || source_beats.size() == 0) begin
      if (source_beats.size() > 0 && !random_percent(video_gap_percent)) begin
        beat = source_beats[0];
        vid_tdata = beat.data;
        vid_tkeep = beat.keep;
        vid_tlast = beat.last;
        vid_tuser = beat.user;
        vid_tvalid = 1'b1;
      end else begin
        vid_tvalid = 1'b0;
        if (video_random_fields) begin
          vid_tdata = random_wide();
          vid_tlast = random32() % 2 == 0;
        end
      end
    end
  end

  // PULSE SOURCE
  always @(posedge lane_clk) begin
    bit fired;
    #(DRIVE_DELAY);
    fired = message_fire;
    message_fire = 1'b0;
    if (fired)
      void'(message_source.pop_front());
    if (fired || !io_msg_valid || message_source.size() == 0) begin
      if (message_source.size() > 0 && !random_percent(message_gap_percent)) begin
        io_msg_data = message_source[0];
        io_msg_valid = 1'b1;
      end else begin
        io_msg_valid = 1'b0;
      end
    end
  end

  function automatic void send_message();
    message_source.push_back(16'(random32()));
  endfunction

  // HOST PORT
  always @(posedge lane_clk) begin
    bit fired;
    #(DRIVE_DELAY);
    fired = host_fire;
    host_fire = 1'b0;
    if (fired)
      void'(host_queue.pop_front());
    if (fired || !host_msg_valid || host_queue.size() == 0) begin
      if (host_queue.size() > 0 && !random_percent(host_gap_percent)) begin
        host_msg_data = host_queue[0].message;
        host_msg_valid = 1'b1;
      end else begin
        host_msg_valid = 1'b0;
      end
    end
  end

  // PASS-THROUGH
  always @(posedge fb_clk) begin
    logic [255:0] value;
    #(DRIVE_DELAY);
    value = random_wide();
    if (fb_toggle)
      fb_in = ~fb_in;
    else
      fb_in = value[143:0];
    fb_history.push_back(fb_in);
    if (fb_history.size() > 4)
      void'(fb_history.pop_front());
    if (fb_rst_n)
      fb_since_release++;
    else
      fb_since_release = 0;
  end

  always @(negedge fb_clk) begin
    logic [143:0] expected;
    if (fb_checking) begin
      if (!fb_rst_n) begin
        if (fb_out != '0)
          fail("fb_out is not 0 while fb_rst_n is low");
      end else if (fb_history.size() >= 3) begin
        expected = fb_history[fb_history.size() - 3];
        if (fb_since_release >= 4 && fb_out != expected)
          fail($sformatf("fb_out %h, expected %h", fb_out, expected));
        if (fb_since_release < 4 && fb_out != expected && fb_out != '0)
          fail("fb_out is neither 0 nor the delayed fb_in after fb_rst_n");
      end
    end
  end

  // RESET PULSE
  // Low between two rising edges of lane_clk
  event scan_pulse;

  always @(scan_pulse) begin
    drive.lane_rst_n = 1'b0;
    -> drive_changed;
    #(lane_period - 2.0 * DRIVE_DELAY);
    drive.lane_rst_n = 1'b1;
    -> drive_changed;
  end

  // AXI4-LITE CLOCK
  function automatic void set_por(logic value);
    drive.por_rst_n = value;
    -> drive_changed;
    por_change_time = $realtime;
  endfunction

  always @(posedge s_axil_aclk) begin
    realtime interval;
    axil_cycle <= axil_cycle + 1;
    if (clock_checking) begin
      if (!por_rst_n && $realtime - por_change_time > 3.0 * lane_period)
        fail("s_axil_aclk rises while por_rst_n is low");
      interval = $realtime - aclk_last_rise;
      if (por_rst_n && aclk_last_rise >= 0.0 && aclk_last_rise > por_change_time + 3.0 * lane_period &&
          (interval < 1.99 * lane_period || interval > 2.01 * lane_period))
        fail($sformatf("s_axil_aclk period %0.3f ns, expected twice the lane period", interval));
    end
    aclk_last_rise = $realtime;
  end

  always @(negedge s_axil_aclk) begin
    realtime high_time;
    high_time = $realtime - aclk_last_rise;
    if (clock_checking && por_rst_n && $realtime - por_change_time > 3.0 * lane_period &&
        (high_time < 0.49 * lane_period || high_time > 0.51 * lane_period))
      fail($sformatf("s_axil_aclk high for %0.3f ns", high_time));
  end

  always @(negedge lane_clk) begin
    if (clock_checking) begin
      if (!por_rst_n && $realtime - por_change_time > 2.0 * lane_period && s_axil_aclk)
        fail("s_axil_aclk high while por_rst_n is low");
      if (por_rst_n && $realtime - por_change_time > 4.0 * lane_period &&
          $realtime - aclk_last_rise > 2.0 * lane_period + 0.1)
        fail($sformatf("s_axil_aclk stopped while por_rst_n is high (last rise at %0.3f ns)", aclk_last_rise));
    end
  end

  // AXI4-LITE CHECKS
  always @(negedge s_axil_aclk) begin
    if (axil_checking) begin
      if (s_axil_awready != s_axil_wready)
        fail("s_axil_awready and s_axil_wready differ");
      if (!s_axil_aresetn && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail("AXI4-Lite ready high while s_axil_aresetn is low");
      if (s_axil_aresetn && axil_bvalid_last && !axil_bready_last && (!s_axil_bvalid || s_axil_bresp != axil_bresp_last))
        fail("s_axil_bvalid or s_axil_bresp changed before s_axil_bready");
      if (s_axil_aresetn && axil_rvalid_last && !axil_rready_last &&
          (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != axil_read_last))
        fail("s_axil_rvalid or read data changed before s_axil_rready");
    end
    axil_bvalid_last = s_axil_bvalid && s_axil_aresetn;
    axil_bready_last = s_axil_bready;
    axil_bresp_last = s_axil_bresp;
    axil_rvalid_last = s_axil_rvalid && s_axil_aresetn;
    axil_rready_last = s_axil_rready;
    axil_read_last = {s_axil_rresp, s_axil_rdata};
  end

  // CASE FILES AND BACKGROUND TRAFFIC
  bit axil_background = 1'b0;

  localparam int CASE_ROWS = 4096;
  localparam int TAG_BEAT = 1;
  localparam int TAG_MESSAGE = 2;
  localparam int TAG_HOST = 3;
  localparam int TAG_LANE_ROW = 4;
  localparam int TAG_MESSAGE_WORD = 5;
  localparam int TAG_REGISTER = 6;

  logic [299:0] case_rows [CASE_ROWS];

  // STEPS
  // Timing tasks live in a class, which keeps the simulator from copying them into every caller.
  class steps;

    // VIDEO LINES
    static function automatic void queue_line(int beats, int last_bytes, bit start_of_frame);
      beat_t beat;
      for (int index = 0; index < beats; index++) begin
        beat.data = random_wide();
        beat.keep = video_random_fields ? random32() : 32'hFFFFFFFF;
        beat.last = index == beats - 1;
        beat.user = index == 0 ? start_of_frame : (video_random_fields && random32() % 4 == 0);
        if (beat.last)
          beat.keep = keep_mask(last_bytes);
        source_beats.push_back(beat);
      end
    endfunction

    // AXI4-LITE MASTER
    static task automatic axil_acquire();
      while (axil_lock)
        @(posedge s_axil_aclk);
      axil_lock = 1'b1;
    endtask

    static task automatic axil_ready_gap();
      while (random_percent(axil_ready_gap_percent)) begin
        @(posedge s_axil_aclk);
        #(DRIVE_DELAY);
      end
    endtask

    static task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response);
      int waited;
      axil_acquire();
      @(posedge s_axil_aclk);
      #(DRIVE_DELAY);
      drive.s_axil_awaddr = address;
      drive.s_axil_wdata = data;
      drive.s_axil_wstrb = strobe;
      drive.s_axil_awvalid = 1'b1;
      drive.s_axil_wvalid = 1'b1;
      -> drive_changed;
      waited = 0;
      forever begin
        @(negedge s_axil_aclk);
        if (s_axil_awready && s_axil_wready)
          break;
        if (++waited > 64)
          fail($sformatf("write to %h not accepted", address));
      end

      @(posedge s_axil_aclk);
      #(DRIVE_DELAY);
      axil_write_cycle = cycle;
      drive.s_axil_awvalid = 1'b0;
      drive.s_axil_wvalid = 1'b0;
      -> drive_changed;
      axil_ready_gap();
      drive.s_axil_bready = 1'b1;
      -> drive_changed;
      waited = 0;
      forever begin
        @(negedge s_axil_aclk);
        waited++;
        if (s_axil_bvalid && s_axil_bready)
          break;
        if (waited > 64)
          fail($sformatf("no write response for %h", address));
      end
      if (waited > axil_write_latency_worst && axil_ready_gap_percent == 0)
        axil_write_latency_worst = waited;
      response = s_axil_bresp;

      @(posedge s_axil_aclk);
      #(DRIVE_DELAY);
      drive.s_axil_bready = 1'b0;
      -> drive_changed;
      axil_lock = 1'b0;
    endtask

    static task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      int waited;
      axil_acquire();
      @(posedge s_axil_aclk);
      #(DRIVE_DELAY);
      drive.s_axil_araddr = address;
      drive.s_axil_arvalid = 1'b1;
      -> drive_changed;
      waited = 0;
      forever begin
        @(negedge s_axil_aclk);
        if (s_axil_arready)
          break;
        if (++waited > 64)
          fail($sformatf("read of %h not accepted", address));
      end

      @(posedge s_axil_aclk);
      #(DRIVE_DELAY);
      drive.s_axil_arvalid = 1'b0;
      -> drive_changed;
      axil_ready_gap();
      drive.s_axil_rready = 1'b1;
      -> drive_changed;
      waited = 0;
      forever begin
        @(negedge s_axil_aclk);
        waited++;
        if (s_axil_rvalid && s_axil_rready)
          break;
        if (waited > 64)
          fail($sformatf("no read data for %h", address));
      end
      if (waited > axil_read_latency_worst && axil_ready_gap_percent == 0)
        axil_read_latency_worst = waited;
      data = s_axil_rdata;
      response = s_axil_rresp;

      @(posedge s_axil_aclk);
      #(DRIVE_DELAY);
      drive.s_axil_rready = 1'b0;
      -> drive_changed;
      axil_lock = 1'b0;
    endtask

    static task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      logic [1:0] response;
      axil_write(address, data, strobe, response);
      if (response != RESP_OKAY)
        fail($sformatf("write to %h answered %0d", address, response));
    endtask

    static task automatic read_register(input logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      axil_read(address, data, response);
      if (response != RESP_OKAY)
        fail($sformatf("read of %h answered %0d", address, response));
    endtask

    static task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name,
                                   logic [31:0] mask = 32'hFFFFFFFF);
      logic [31:0] data;
      read_register(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
    endtask

    // Write and read in the same cycle; the earlier channel is held back until both land together.
    static task automatic axil_write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
      longint write_cycle;
      longint read_cycle;
      int write_delay;
      int read_delay;
      int step;
      bit write_done;
      bit read_done;
      axil_acquire();
      write_delay = 0;
      read_delay = 0;
      write_cycle = 0;
      read_cycle = 1;
      for (int attempt = 0; attempt < 4 && write_cycle != read_cycle; attempt++) begin
        @(posedge s_axil_aclk);
        #(DRIVE_DELAY);
        drive.s_axil_awaddr = address;
        drive.s_axil_wdata = data;
        drive.s_axil_wstrb = 4'hF;
        drive.s_axil_araddr = address;
        drive.s_axil_bready = 1'b1;
        drive.s_axil_rready = 1'b1;
        -> drive_changed;
        write_cycle = -1;
        read_cycle = -1;
        step = 0;
        while (write_cycle < 0 || read_cycle < 0) begin
          drive.s_axil_awvalid = write_cycle < 0 && step >= write_delay;
          drive.s_axil_wvalid = drive.s_axil_awvalid;
          drive.s_axil_arvalid = read_cycle < 0 && step >= read_delay;
          -> drive_changed;
          @(negedge s_axil_aclk);
          if (s_axil_awvalid && s_axil_awready)
            write_cycle = axil_cycle;
          if (s_axil_arvalid && s_axil_arready)
            read_cycle = axil_cycle;
          @(posedge s_axil_aclk);
          #(DRIVE_DELAY);
          if (++step > 64)
            fail("same-cycle write and read not accepted");
        end
        drive.s_axil_awvalid = 1'b0;
        drive.s_axil_wvalid = 1'b0;
        drive.s_axil_arvalid = 1'b0;
        -> drive_changed;

        write_done = 1'b0;
        read_done = 1'b0;
        step = 0;
        while (!(write_done && read_done)) begin
          @(negedge s_axil_aclk);
          if (s_axil_bvalid)
            write_done = 1'b1;
          if (s_axil_rvalid && !read_done) begin
            read_done = 1'b1;
            read_data = s_axil_rdata;
          end
          @(posedge s_axil_aclk);
          #(DRIVE_DELAY);
          if (write_done)
            drive.s_axil_bready = 1'b0;
          if (read_done)
            drive.s_axil_rready = 1'b0;
          -> drive_changed;
          if (++step > 64)
            fail("no responses to the same-cycle write and read");
        end
        if (write_cycle < read_cycle)
          write_delay += int'(read_cycle - write_cycle);
        else if (read_cycle < write_cycle)
          read_delay += int'(write_cycle - read_cycle);
      end
      axil_lock = 1'b0;
      if (write_cycle != read_cycle)
        fail("no delay brings a write and a read into the same cycle");
    endtask

    // COMMON STEPS
    static task automatic wait_cycles(int count);
      repeat (count) @(posedge lane_clk);
    endtask

    static task automatic drive_edge();
      @(posedge lane_clk);
      #(DRIVE_DELAY);
    endtask

    static task automatic power_up();
      wait_cycles(4);
      #(DRIVE_DELAY);
      set_por(1'b1);
      wait_cycles(6);

      // The AXI4-Lite reset acts only once s_axil_aclk runs
      axil_checking = 1'b1;
      fb_checking = 1'b1;
      #(DRIVE_DELAY);
      drive.s_axil_aresetn = 1'b1;
      drive.lane_rst_n = 1'b1;
      drive.fb_rst_n = 1'b1;
      -> drive_changed;
      clock_checking = 1'b1;
    endtask

    static task automatic wait_flush();
      while (lane_down || flush_start_pending || cycle < flush_start + FLUSH_CYCLES + 16)
        @(posedge lane_clk);
    endtask

    static task automatic wait_video_done(int limit);
      longint start;
      start = cycle;
      while (source_beats.size() > 0 || expected_beats.size() > 0 || packet_open) begin
        @(posedge lane_clk);
        if (cycle - start > limit)
          fail($sformatf("video not sent: %0d beats waiting, %0d beats not yet in packets", source_beats.size(),
                         expected_beats.size()));
      end
    endtask

    static task automatic wait_host_idle(int limit);
      longint start;
      start = cycle;
      while (host_queue.size() > 0 || host_msg_valid) begin
        @(posedge lane_clk);
        if (cycle - start > limit)
          fail("host messages not accepted");
      end
    endtask

    static task automatic send_host(logic [31:0] message);
      host_push(message, 1'b0);
      wait_host_idle(2000);
    endtask

    static task automatic wait_packets(int count, int limit);
      longint start;
      start = cycle;
      while (packets_seen < count) begin
        @(posedge lane_clk);
        if (cycle - start > limit)
          fail($sformatf("only %0d of %0d packets seen", packets_seen, count));
      end
    endtask

    static task automatic wait_live(int count, int limit);
      longint start;
      start = cycle;
      while (live_seen < count) begin
        @(posedge lane_clk);
        if (cycle - start > limit)
          fail($sformatf("only %0d of %0d live packets seen", live_seen, count));
      end
    endtask

    static task automatic wait_replays(int count, int limit);
      longint start;
      start = cycle;
      while (replays_seen < count) begin
        @(posedge lane_clk);
        if (cycle - start > limit)
          fail($sformatf("only %0d of %0d replays seen", replays_seen, count));
      end
    endtask

    static task automatic wait_header(int limit);
      longint start;
      start = cycle;
      while (!packet_open) begin
        @(posedge lane_clk);
        if (cycle - start > limit)
          fail("no packet started");
      end
    endtask

    static task automatic lane_reset(int length);
      drive_edge();
      drive.lane_rst_n = 1'b0;
      -> drive_changed;
      wait_cycles(length);
      #(DRIVE_DELAY);
      drive.lane_rst_n = 1'b1;
      -> drive_changed;
    endtask

    // Every packet acknowledged, every replay seen, and the counters agree.
    static task automatic drain_and_check(int limit);
      longint start;
      logic [31:0] value;
      wait_video_done(limit);
      start = cycle;
      while (host_auto && (host_acked != next_live_seq - 1 || host_queue.size() > 0 || host_msg_valid ||
                           host_missing.size() > 0)) begin
        @(posedge lane_clk);
        if (cycle - start > limit)
          fail($sformatf("host acknowledged up to %0d of %0d packets", host_acked, next_live_seq));
      end
      while (pending_replays() > 0 || message_source.size() > 0 || expected_messages.size() > 0) begin
        @(posedge lane_clk);
        if (cycle - start > limit)
          fail($sformatf("%0d requested replays never came", pending_replays()));
      end
      wait_cycles(60);
      if (close_pending_seq >= 0)
        fail($sformatf("packet %0d closed early and no replay followed", close_pending_seq));
      expect_register(REG_SEQ, {16'(next_live_seq), 16'(next_live_seq)}, "SEQ after the last acknowledgment");
      expect_register(REG_STATUS, 32'h00000001, "STATUS at rest");
      expect_register(REG_PACKETS, 32'(bench_packets), "PACKETS");
      expect_register(REG_REPLAYS, 32'(bench_replays), "REPLAYS", 32'h0000FFFF);
    endtask

    static task automatic finish_pass();
      if (worst_message_latency >= 0)
        figure("pulse_latency_cycles", worst_message_latency);
      note($sformatf("%0d live packets, %0d replays, %0d messages, %0d beats", live_seen, replays_seen,
                     messages_checked, video_transfers));
      if (close_pending_seq >= 0)
        fail($sformatf("packet %0d closed early and no replay followed", close_pending_seq));
      if (early_closes > 0)
        note($sformatf("%0d packets closed early for a waiting replay", early_closes));
      if (!bench_finished) begin
        bench_finished = 1'b1;
        $display("BENCH PASS");
        $finish;
      end
    endtask
    `include "hstx_tb_tests.svh"

  endclass

  // MAIN
  initial begin
    int seed;
    build_decoder();
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E3779B1 + 32'h2545F491;
    if (random_state == 0)
      random_state = 32'h1;
    note($sformatf("test %s, lane period %0.3f ns", test_name, lane_period));
    steps::power_up();
    case (test_name)
      "workload": steps::test_workload();
      "replay": steps::test_replay();
      "pulse": steps::test_pulse();
      "resets": steps::test_resets();
      "window": steps::test_window();
      "mbist": steps::test_mbist();
      "mbist_fault": steps::test_mbist_fault();
      "axil": steps::test_axil();
      "backpressure": steps::test_backpressure();
      "timeout": steps::test_timeout();
      "padding": steps::test_padding();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    steps::finish_pass();
  end

endmodule
