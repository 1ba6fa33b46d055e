// Video stream input with a registered ready and a two-entry skid buffer.
module hstx_video_in
  import hstx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,   // lane reset as it leaves its synchroniser
  input  logic [255:0] vid_tdata,
  input  logic [31:0]  vid_tkeep,
  input  logic         vid_tuser,
  input  logic         vid_tlast,
  input  logic         vid_tvalid,
  output logic         vid_tready,
  output logic         head_valid,
  output logic         head_last,
  output logic         head_user,
  output logic [5:0]   head_bytes,
  input  logic         take,        // framer takes the head beat
  input  logic [PAIRS-1:0] slice_take,  // the same take, one cycle later in each slice
  output logic [255:0] slice_data
);

  localparam int ENTRIES = 2;

  logic         accept;
  logic [32:0]  keep_edge;
  logic [5:0]   keep_count;
  logic [31:0]  byte_valid;
  logic [255:0] beat_mask;

  logic             write_ptr;
  logic             read_ptr;
  logic [PAIRS-1:0] slice_ptr;
  logic [1:0]       count;
  logic [1:0] count_next;
  logic       ready_rst_n;

  logic [ENTRIES-1:0] entry_last;
  logic [ENTRIES-1:0] entry_user;
  logic [5:0]         entry_bytes [ENTRIES];
  logic [255:0]       entry_data [ENTRIES];

  assign accept = vid_tvalid & vid_tready;

  // BYTE COUNT AND PADDING
  // The keep mask of a last beat is contiguous from byte 0, so the count is
  // read from the position of its last set bit.
  assign keep_edge = {1'b0, vid_tkeep};

  always_comb begin
    keep_count = '0;
    for (int i = 0; i < 32; i++)
      if (keep_edge[i] & !keep_edge[i+1])
        keep_count = keep_count | 6'(i + 1);
  end

  assign byte_valid = vid_tkeep | {32{!vid_tlast}};

  always_comb
    for (int i = 0; i < 32; i++)
      beat_mask[8*i +: 8] = {8{byte_valid[i]}};

  // SKID BUFFER
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr ^ accept;
      read_ptr <= read_ptr ^ take;
      count <= count_next;
    end

  // Each slice keeps its own copy of the read pointer, so that the entry
  // select is driven from beside the slice rather than across the strip.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      slice_ptr <= '0;
    else
      slice_ptr <= slice_ptr ^ slice_take;

  assign count_next = count + 2'(accept) - 2'(take);

  always_ff @(posedge clk)
    for (int e = 0; e < ENTRIES; e++)
      if (accept && write_ptr == 1'(e)) begin
        entry_last[e] <= vid_tlast;
        entry_user[e] <= vid_tuser;
        entry_bytes[e] <= vid_tlast ? keep_count : 6'd32;
        entry_data[e] <= vid_tdata & beat_mask;
      end

  assign head_valid = count != '0;
  assign head_last = entry_last[read_ptr];
  assign head_user = entry_user[read_ptr];
  assign head_bytes = entry_bytes[read_ptr];

  // The slices read an entry a cycle after the framer has freed it, from the
  // registered slot. A new beat may be written into that entry at the same
  // edge, which is safe because the slice register still takes the old value.
  always_comb
    for (int k = 0; k < PAIRS; k++)
      slice_data[64*k +: 64] = entry_data[slice_ptr[k]][64*k +: 64];

  // READY
  // Ready falls as soon as the lane reset leaves its synchroniser, ahead of the
  // edge that clears the unit.
  assign ready_rst_n = rst_n & port_rst_n;

  always_ff @(posedge clk or negedge ready_rst_n)
    if (!ready_rst_n)
      vid_tready <= 1'b0;
    else
      vid_tready <= count_next < 2'(ENTRIES);

  // CHECKS
  // The checks start once a reset has been seen, so that the state left by
  // power-up before any reset is not judged.
  logic checks_on = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_on <= 1'b1;

  always @(posedge clk)
    if (rst_n && checks_on) begin
      assert (!(accept && !take && count == 2'(ENTRIES)));
      assert (!(take && !head_valid));
    end

endmodule
