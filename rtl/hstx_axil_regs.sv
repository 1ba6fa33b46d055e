// AXI4-Lite register file with its command and event crossings to the lane clock.
module hstx_axil_regs
  import hstx_pkg::*;
(
  input  logic axil_clk,
  input  logic axil_rst_n,
  input  logic axil_edge_rst_n,   // clears only at an axil_clk edge
  input  logic lane_clk,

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

  input  logic        lane_running,
  input  logic        replay_active,
  input  logic        packet_active,
  input  logic        flush_active,
  input  logic [15:0] outstanding,
  input  logic [15:0] next_seq,
  input  logic [15:0] oldest_seq,
  input  logic [15:0] ack_drops,
  input  logic [15:0] resend_drops,
  input  logic [15:0] stale_drops,
  input  logic [15:0] replays,
  input  logic [15:0] timeout_replays,
  input  logic [31:0] packets,
  input  logic        drop_event,
  input  logic        timer_event,
  input  logic        replay_event,

  output logic        video_en,
  output logic [19:0] replay_timeout,
  output logic        clear_counts,
  output logic        replay_oldest
);

  localparam int REGISTERS = 14;
  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CONTROL = 4'h1;
  localparam logic [3:0] REG_STATUS = 4'h2;
  localparam logic [3:0] REG_REPLAY_TIMEOUT = 4'h3;
  localparam logic [3:0] REG_SEQ = 4'h4;
  localparam logic [3:0] REG_ACK_DROPS = 4'h5;
  localparam logic [3:0] REG_RESEND_DROPS = 4'h6;
  localparam logic [3:0] REG_STALE_DROPS = 4'h7;
  localparam logic [3:0] REG_REPLAYS = 4'h8;
  localparam logic [3:0] REG_TIMEOUT_REPLAYS = 4'h9;
  localparam logic [3:0] REG_PACKETS = 4'hA;
  localparam logic [3:0] REG_COMMAND = 4'hB;
  localparam logic [3:0] REG_EVENTS = 4'hC;
  localparam logic [3:0] REG_CONFIG = 4'hD;
  localparam logic [31:0] ID_VALUE = 32'h48535458;
  localparam logic [31:0] CONFIG_VALUE = {8'b0, 8'(LANES), 8'(MAX_PKT_WORDS), 8'(LANE_FIFO_DEPTH)};
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        write_ready;
  logic        write_mapped;
  logic [3:0]  write_index;
  logic        read_ready;
  logic        read_pending;
  logic        read_mapped;
  logic [3:0]  read_index;
  logic [31:0] read_value;
  logic [31:0] status;
  logic [2:0]  events;
  logic [2:0]  event_new;
  logic        clear_toggle;
  logic        oldest_toggle;
  logic        clear_seen;
  logic        oldest_seen;
  logic        drop_taken;
  logic        timer_taken;
  logic        replay_taken;
  logic [1:0]  drop_count;
  logic [1:0]  timer_count;
  logic [1:0]  replay_count;
  logic [1:0]  drop_seen;
  logic [1:0]  timer_seen;
  logic [1:0]  replay_seen;

  // WRITE CHANNEL
  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign write_mapped = s_axil_awaddr[11:2] < 10'(REGISTERS);
  assign write_index = s_axil_awaddr[5:2];

  always_ff @(posedge axil_clk or negedge axil_rst_n)
    if (!axil_rst_n) begin
      write_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
    end else begin
      write_ready <= !write_ready && s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid;
      if (write_ready) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axil_bready)
        s_axil_bvalid <= 1'b0;
    end

  // READ CHANNEL
  // The register is read a cycle after the address is taken, so a write
  // accepted in the same cycle has already acted.
  assign s_axil_arready = read_ready;

  always_ff @(posedge axil_clk or negedge axil_rst_n)
    if (!axil_rst_n) begin
      read_ready <= 1'b0;
      read_pending <= 1'b0;
      read_mapped <= 1'b0;
      read_index <= '0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= '0;
    end else begin
      read_ready <= !read_ready && s_axil_arvalid && !read_pending && !s_axil_rvalid;
      read_pending <= read_ready;
      if (read_ready) begin
        read_mapped <= s_axil_araddr[11:2] < 10'(REGISTERS);
        read_index <= s_axil_araddr[5:2];
      end
      if (read_pending) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        s_axil_rdata <= read_mapped ? read_value : '0;
      end else if (s_axil_rready)
        s_axil_rvalid <= 1'b0;
    end

  assign status = {outstanding, 12'b0, flush_active, packet_active, replay_active, lane_running};

  always_comb
    case (read_index)
      REG_ID:              read_value = ID_VALUE;
      REG_CONTROL:         read_value = {31'b0, video_en};
      REG_STATUS:          read_value = status;
      REG_REPLAY_TIMEOUT:  read_value = {12'b0, replay_timeout};
      REG_SEQ:             read_value = {oldest_seq, next_seq};
      REG_ACK_DROPS:       read_value = {16'b0, ack_drops};
      REG_RESEND_DROPS:    read_value = {16'b0, resend_drops};
      REG_STALE_DROPS:     read_value = {16'b0, stale_drops};
      REG_REPLAYS:         read_value = {16'b0, replays};
      REG_TIMEOUT_REPLAYS: read_value = {16'b0, timeout_replays};
      REG_PACKETS:         read_value = packets;
      REG_EVENTS:          read_value = {29'b0, events};
      REG_CONFIG:          read_value = CONFIG_VALUE;
      default:             read_value = '0;
    endcase

  // CONFIGURATION REGISTERS
  // The lane side reads these, so they take the AXI reset only at an edge. A
  // write that the reset cuts short may reach them at that edge, and they are
  // cleared right after it.
  always_ff @(posedge axil_clk or negedge axil_edge_rst_n)
    if (!axil_edge_rst_n) begin
      video_en <= 1'b1;
      replay_timeout <= 20'(TIMEOUT_RESET_VALUE);
      events <= '0;
    end else begin
      if (write_ready && write_index == REG_CONTROL && write_mapped && s_axil_wstrb[0])
        video_en <= s_axil_wdata[0];
      if (write_ready && write_index == REG_REPLAY_TIMEOUT && write_mapped) begin
        if (s_axil_wstrb[0])
          replay_timeout[7:0] <= s_axil_wdata[7:0];
        if (s_axil_wstrb[1])
          replay_timeout[15:8] <= s_axil_wdata[15:8];
        if (s_axil_wstrb[2])
          replay_timeout[19:16] <= s_axil_wdata[19:16];
      end
      if (write_ready && write_index == REG_EVENTS && write_mapped && s_axil_wstrb[0])
        events <= (events & ~s_axil_wdata[2:0]) | event_new;
      else
        events <= events | event_new;
    end

  // COMMAND TOGGLES
  // The toggles and their lane copies are cleared together, right after the
  // same axil_clk edge, so the reset never looks like a command. A lane reset
  // leaves them alone.
  always_ff @(posedge axil_clk or negedge axil_edge_rst_n)
    if (!axil_edge_rst_n) begin
      clear_toggle <= 1'b0;
      oldest_toggle <= 1'b0;
    end else if (write_ready && write_index == REG_COMMAND && write_mapped && s_axil_wstrb[0]) begin
      clear_toggle <= clear_toggle ^ s_axil_wdata[0];
      oldest_toggle <= oldest_toggle ^ s_axil_wdata[1];
    end

  always_ff @(posedge lane_clk or negedge axil_edge_rst_n)
    if (!axil_edge_rst_n) begin
      clear_seen <= 1'b0;
      oldest_seen <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
      oldest_seen <= oldest_toggle;
    end

  assign clear_counts = clear_toggle ^ clear_seen;
  assign replay_oldest = oldest_toggle ^ oldest_seen;

  // EVENT COUNTERS
  // The events come from the centre of the strip and the counters sit at its
  // west end, so each event is registered before its adder.
  always_ff @(posedge lane_clk or negedge axil_edge_rst_n)
    if (!axil_edge_rst_n) begin
      drop_taken <= 1'b0;
      timer_taken <= 1'b0;
      replay_taken <= 1'b0;
    end else begin
      drop_taken <= drop_event;
      timer_taken <= timer_event;
      replay_taken <= replay_event;
    end

  // An AXI cycle spans two lane cycles, so a two-bit counter moves by at most
  // two between samples and never returns to the value last seen.
  always_ff @(posedge lane_clk or negedge axil_edge_rst_n)
    if (!axil_edge_rst_n) begin
      drop_count <= '0;
      timer_count <= '0;
      replay_count <= '0;
    end else begin
      drop_count <= drop_count + 2'(drop_taken);
      timer_count <= timer_count + 2'(timer_taken);
      replay_count <= replay_count + 2'(replay_taken);
    end

  always_ff @(posedge axil_clk or negedge axil_edge_rst_n)
    if (!axil_edge_rst_n) begin
      drop_seen <= '0;
      timer_seen <= '0;
      replay_seen <= '0;
    end else begin
      drop_seen <= drop_count;
      timer_seen <= timer_count;
      replay_seen <= replay_count;
    end

  assign event_new = {replay_count != replay_seen, timer_count != timer_seen, drop_count != drop_seen};

endmodule
