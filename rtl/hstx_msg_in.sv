// Pulse and GPIO message input and its broadcast register.
module hstx_msg_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,   // lane reset as it leaves its synchroniser
  input  logic [15:0] io_msg_data,
  input  logic        io_msg_valid,
  output logic        io_msg_ready,
  output logic        running,
  output logic        word_valid,
  output logic [15:0] word_data
);

  logic        accept_valid;
  logic [15:0] accept_data;
  logic        ready_rst_n;

  // INPUT REGISTER
  // Messages bypass every queue in the lanes, so ready only shows that the
  // lane domain runs. Ready falls as soon as the lane reset leaves its
  // synchroniser, ahead of the edge that clears the unit. running is the copy
  // that the AXI4-Lite side reads, which changes only at an edge.
  assign ready_rst_n = rst_n & port_rst_n;

  always_ff @(posedge clk or negedge ready_rst_n)
    if (!ready_rst_n)
      io_msg_ready <= 1'b0;
    else
      io_msg_ready <= 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running <= 1'b0;
      accept_valid <= 1'b0;
    end else begin
      running <= 1'b1;
      accept_valid <= io_msg_valid & io_msg_ready;
    end

  always_ff @(posedge clk)
    accept_data <= io_msg_data;

  // BROADCAST REGISTER
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= accept_valid;

  always_ff @(posedge clk)
    word_data <= accept_data;

endmodule
