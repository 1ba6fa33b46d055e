// MBIST test pins driven from free requests in every order the interface description allows.
module proof_mbist_pins (
  input  logic clk,
  input  logic mode_request,
  input  logic start_request,
  output logic mbist_mode,
  output logic mbist_start
);

  logic       start_prev;
  logic       start_rose;   // mbist_start rose in the cycle before
  logic [3:0] mode_cycles;  // cycles of mbist_mode high before this one, at most 8

  // A start edge in the last cycle of mbist_mode launches a run at the edge at which the
  // BIST enables fall, so the mode is held for one more cycle after every start edge.
  assign mbist_mode = mode_request || start_rose;
  assign mbist_start = start_request && mbist_mode && (start_prev || mode_cycles == 4'd8);

  always_ff @(posedge clk) begin
    start_prev <= mbist_start;
    start_rose <= mbist_start && !start_prev;
    if (!mbist_mode)
      mode_cycles <= '0;
    else if (mode_cycles != 4'd8)
      mode_cycles <= mode_cycles + 1'b1;
  end

endmodule
