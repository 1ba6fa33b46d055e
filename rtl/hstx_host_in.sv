// Host message input registers and queue.
module hstx_host_in
  import hstx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,   // lane reset as it leaves its synchroniser
  input  logic [31:0]         host_msg_data,
  input  logic                host_msg_valid,
  output logic                host_msg_ready,
  input  logic                flush_active,
  output logic                stale_drop,
  output logic                head_valid,
  output logic [1:0]          head_type,
  output logic [SEQ_BITS-1:0] head_seq,
  input  logic                pop
);

  localparam int PTR_BITS = $clog2(HOST_QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(HOST_QUEUE_DEPTH + 1);

  logic                  pin_valid;
  logic [1:0]            pin_type;
  logic [SEQ_BITS-1:0]   pin_seq;
  logic                  ready_q;      // ready in the cycle that the pin registers took
  logic                  in_valid;
  logic                  in_ready;
  logic [1:0]            in_type;
  logic [SEQ_BITS-1:0]   in_seq;
  logic                  flush_q;
  logic                  ready_rst_n;
  logic                  taken;
  logic                  push;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS:0]   claimed;
  logic [1:0]            entry_type [HOST_QUEUE_DEPTH];
  logic [SEQ_BITS-1:0]   entry_seq [HOST_QUEUE_DEPTH];

  // PIN REGISTERS
  // These stand at the host pins, about 1.6 mm from the rest of the unit, so
  // they take the pins with no gate and no reset. The strip registers below
  // decide from their own copy of ready whether the word was a transfer.
  always_ff @(posedge clk) begin
    pin_valid <= host_msg_valid;
    pin_type <= host_msg_data[31:30];
    pin_seq <= host_msg_data[SEQ_BITS-1:0];
  end

  // STRIP REGISTERS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ready_q <= 1'b0;
      in_valid <= 1'b0;
      in_ready <= 1'b0;
      flush_q <= 1'b1;
    end else begin
      ready_q <= host_msg_ready;
      in_valid <= pin_valid;
      in_ready <= ready_q;
      flush_q <= flush_active;
    end

  always_ff @(posedge clk) begin
    in_type <= pin_type;
    in_seq <= pin_seq;
  end

  assign taken = in_valid & in_ready;

  // The window is taken a cycle late, as the message is, so a message is
  // judged by the window of the cycle after its transfer.
  assign push = taken & !flush_q;
  assign stale_drop = taken & flush_q;

  // QUEUE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(push);
      read_ptr <= read_ptr + PTR_BITS'(pop);
      count <= count_next;
    end

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk)
    if (push) begin
      entry_type[write_ptr] <= in_type;
      entry_seq[write_ptr] <= in_seq;
    end

  assign head_valid = count != '0;
  assign head_type = entry_type[read_ptr];
  assign head_seq = entry_seq[read_ptr];

  // READY
  // Ready never depends on the valid pin, so every cycle with ready high
  // counts as a transfer. Two of them are on their way and not yet in count,
  // the one in the pin registers and the one of the current cycle. Ready falls
  // as soon as the lane reset leaves its synchroniser, ahead of the edge that
  // clears the unit.
  assign ready_rst_n = rst_n & port_rst_n;

  assign claimed = (COUNT_BITS + 1)'(count_next)
                 + (COUNT_BITS + 1)'(ready_q)
                 + (COUNT_BITS + 1)'(host_msg_ready);

  always_ff @(posedge clk or negedge ready_rst_n)
    if (!ready_rst_n)
      host_msg_ready <= 1'b0;
    else
      host_msg_ready <= claimed < (COUNT_BITS + 1)'(HOST_QUEUE_DEPTH);

  // CHECKS
  // The checks start once a reset has been seen, so that the state left by
  // power-up before any reset is not judged.
  logic checks_on = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_on <= 1'b1;

  always @(posedge clk)
    if (rst_n && checks_on) begin
      assert (!(push && !pop && count == COUNT_BITS'(HOST_QUEUE_DEPTH)));
      assert (!(pop && !head_valid));
    end

endmodule
