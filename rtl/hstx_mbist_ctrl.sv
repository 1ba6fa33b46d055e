// March C- controller for every buffer and descriptor macro.
module hstx_mbist_ctrl
  import hstx_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mbist_mode,
  input  logic               mbist_start,
  input  logic [4*PAIRS-1:0] pair_fail,
  input  logic [95:0]        table_data,
  output logic               func_stop,
  output logic               bist_en,
  output logic               op_valid,
  output logic               op_write,
  output logic [7:0]         op_addr,
  output logic               op_data,
  output logic               op_clear,
  output logic               mbist_done,
  output logic               mbist_fail
);

  // Two idle cycles on each side of a BIST_EN change, as the macros allow no
  // access in the cycle before or after it.
  localparam logic [1:0] SETTLE_CYCLES = 2'd2;

  // Longer than the partitions' compare pipeline, whose flags reach
  // mbist_fail seven cycles after the operation register.
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       mode_q;
  logic       func_hold;
  logic       start_q;
  logic       start_prev;
  logic [1:0] settle;
  logic       launch;
  logic       issuing;
  logic       draining;
  logic [4:0] drain;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic       two_op;
  logic       step_write;
  logic       step_data;
  logic       step_down;
  logic       last_step;
  logic       read_q1;
  logic       expect_q1;
  logic [1:0] read_q2;
  logic [1:0] expect_q2;
  logic [1:0] table_miss;
  logic [1:0] table_fail;

  // MODE SEQUENCING
  // mode_q is left out of the lane reset, so it holds the pin when a lane
  // reset ends and func_stop keeps the lane logic held from the first edge.
  always_ff @(posedge clk)
    mode_q <= mbist_mode;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      func_hold <= 1'b0;
      bist_en <= 1'b0;
      settle <= '0;
    end else begin
      if (!func_hold) begin
        if (mode_q) begin
          func_hold <= 1'b1;
          settle <= SETTLE_CYCLES;
        end
      end else if (!bist_en) begin
        if (settle != '0)
          settle <= settle - 1'b1;
        else if (mode_q)
          bist_en <= 1'b1;
        else
          func_hold <= 1'b0;
      end else if (!mode_q && !issuing && !draining) begin
        bist_en <= 1'b0;
        settle <= SETTLE_CYCLES;
      end
    end

  assign func_stop = func_hold | mode_q;

  // START
  hstx_sync u_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (mbist_start),
    .data_out (start_q)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      start_prev <= 1'b0;
    else
      start_prev <= start_q;

  assign launch = start_q && !start_prev && bist_en && !issuing && !draining;

  // MARCH ELEMENTS
  // up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_op = element != 3'd0 && element != LAST_ELEMENT;

  always_comb begin
    step_write = second_op;
    step_data = 1'b0;
    step_down = 1'b0;
    case (element)
      3'd0: step_write = 1'b1;
      3'd1: step_data = second_op;
      3'd2: step_data = !second_op;
      3'd3: begin
        step_data = second_op;
        step_down = 1'b1;
      end
      3'd4: begin
        step_data = !second_op;
        step_down = 1'b1;
      end
      default: step_write = 1'b0;
    endcase
  end

  assign last_step = element == LAST_ELEMENT && address == 8'hFF;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issuing <= 1'b0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (launch) begin
      issuing <= 1'b1;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
    end else if (issuing) begin
      if (two_op && !second_op)
        second_op <= 1'b1;
      else begin
        second_op <= 1'b0;
        address <= address + 1'b1;
        if (address == 8'hFF)
          element <= element + 1'b1;
        if (last_step)
          issuing <= 1'b0;
      end
    end

  // OPERATION REGISTER
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_addr <= '0;
      op_data <= 1'b0;
      op_clear <= 1'b0;
    end else begin
      op_valid <= issuing;
      op_write <= step_write;
      op_addr <= address ^ {8{step_down}};
      op_data <= step_data;
      op_clear <= launch;
    end

  // DESCRIPTOR TABLE COMPARE
  // The two tables stand about 1 mm either side of the controller, and one
  // compare from a shared expect register missed setup by 1.06 ns. Each table
  // has its own read and expect registers and a registered mismatch ahead of
  // its sticky flag. The drain covers the extra cycle.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_q1 <= 1'b0;
      expect_q1 <= 1'b0;
    end else begin
      read_q1 <= op_valid & !op_write;
      expect_q1 <= op_data;
    end

  for (genvar t = 0; t < 2; t++) begin : g_table
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        read_q2[t] <= 1'b0;
        expect_q2[t] <= 1'b0;
        table_miss[t] <= 1'b0;
        table_fail[t] <= 1'b0;
      end else begin
        read_q2[t] <= read_q1;
        expect_q2[t] <= expect_q1;
        table_miss[t] <= read_q2[t] && table_data[48*t +: 48] != {48{expect_q2[t]}};
        if (launch)
          table_fail[t] <= 1'b0;
        else if (table_miss[t])
          table_fail[t] <= 1'b1;
      end
  end

  // DRAIN AND RESULT
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      draining <= 1'b0;
      drain <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      if (issuing && last_step) begin
        draining <= 1'b1;
        drain <= DRAIN_CYCLES;
      end else if (draining) begin
        drain <= drain - 1'b1;
        if (drain == 5'd1) begin
          draining <= 1'b0;
          mbist_done <= 1'b1;
        end
      end else if (!start_q || !mode_q)
        mbist_done <= 1'b0;
      mbist_fail <= |{pair_fail, table_fail};
    end

endmodule
