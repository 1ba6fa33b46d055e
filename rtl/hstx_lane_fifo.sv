// Flop FIFO of packet words waiting behind messages and trailers.
module hstx_lane_fifo
  import hstx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic        write_first,
  input  logic        write_last,
  input  logic [31:0] write_data,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_first,
  output logic        head_last,
  output logic [31:0] head_data
);

  localparam int POINTER_BITS = $clog2(LANE_FIFO_DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(LANE_FIFO_DEPTH - 1);

  logic [33:0]             entries [LANE_FIFO_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    write_phase;   // toggles at every wrap
  logic                    read_phase;
  logic                    stored_valid;
  logic                    head_load;
  logic                    bypass;
  logic                    store;
  logic                    unload;

  // HEAD REGISTER CONTROL
  // The head is a register, so the read select of the entries ends at a
  // register and not in the merge. A word written while the entries are
  // empty and the head is free goes straight to the head, so a word is
  // at the head one cycle after its write, as with a plain FIFO.
  assign stored_valid = write_pointer != read_pointer || write_phase != read_phase;
  assign head_load = !head_valid || pop;
  assign unload = head_load && stored_valid;
  assign bypass = head_load && !stored_valid && write;
  assign store = write && !bypass;

  // STORAGE
  // The entry at the write pointer is free even when the word goes to the head
  // instead, so the write enables leave out the bypass and stay off the pop path.
  always_ff @(posedge clk) begin
    if (write) begin
      entries[write_pointer] <= {write_last, write_first, write_data};
    end
  end

  // HEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= stored_valid || write;
    end
  end

  always_ff @(posedge clk) begin
    if (unload) begin
      {head_last, head_first, head_data} <= entries[read_pointer];
    end else if (bypass) begin
      {head_last, head_first, head_data} <= {write_last, write_first, write_data};
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_phase <= 1'b0;
    end else if (store) begin
      if (write_pointer == LAST_ENTRY) begin
        write_pointer <= '0;
        write_phase <= !write_phase;
      end else begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_phase <= 1'b0;
    end else if (unload) begin
      if (read_pointer == LAST_ENTRY) begin
        read_pointer <= '0;
        read_phase <= !read_phase;
      end else begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // CHECKS
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(store && write_pointer == read_pointer && write_phase != read_phase));
  no_underflow : assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid));

endmodule
