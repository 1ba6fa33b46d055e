// Drives one scan chain with a known pattern and compares its output after the chain delay.
`timescale 1ns/1ps

module scan_chain_checker #(
  parameter LABEL = "chain",
  parameter integer INDEX = 0,
  parameter integer LENGTH = 1,
  parameter integer START = 0,  // first shift of the pattern, different for every chain
  parameter INVERT = 1'b0       // odd number of inverters between the last flop and scan_out
) (
  input clk,
  input enable,
  input scan_out,
  output reg scan_in
);

  localparam integer MARKER_BITS = 8;
  localparam integer PATTERN_BITS = 72;
  localparam [MARKER_BITS-1:0] MARKER = 8'b1110_1000;

  integer edges = 0;
  integer compared = 0;
  integer mismatches = 0;
  reg expected;
  realtime edge_time = 0.0;
  realtime output_delay = 0.0;  // longest clock edge to scan_out change
  integer output_changes = 0;

  // 1110_1000 first, then 1100 repeated. The marker has no period of four, so a
  // chain one, two or four flops off from LENGTH mismatches. Each chain starts at its own
  // shift, so a chain wired to another chain's input mismatches as well.
  function pattern(input integer position);
    begin
      if (position < 0 || position >= PATTERN_BITS)
        pattern = 1'b0;
      else if (position < MARKER_BITS)
        pattern = MARKER[MARKER_BITS - 1 - position];
      else
        pattern = ((position - MARKER_BITS) % 4) < 2;
    end
  endfunction

  initial scan_in = 1'b0;

  always @(posedge clk) begin
    if (enable) edges = edges + 1;
    edge_time = $realtime;
  end

  always @(scan_out)
    if (enable) begin
      output_changes = output_changes + 1;
      if ($realtime - edge_time > output_delay)
        output_delay = $realtime - edge_time;
    end

  // COMPARE AND DRIVE
  always @(negedge clk)
    if (enable) begin
      if (edges - START >= LENGTH && edges - START - LENGTH < PATTERN_BITS) begin
        expected = pattern(edges - START - LENGTH) ^ INVERT;
        compared = compared + 1;
        if (scan_out !== expected) begin
          if (mismatches < 4)
          $display("SCAN %0s %0d shift %0d scan_out %b expected %b", LABEL, INDEX, edges, scan_out,
                     expected);
          mismatches = mismatches + 1;
        end
      end
      scan_in = pattern(edges - START);
    end

  // RESULT
  // The bench's first assignment of enable is a falling edge as well, so that one is skipped.
  always @(negedge enable)
    if (edges > 0) begin
      $display("SCAN %0s %0d output delay %0.3f ns over %0d changes", LABEL, INDEX, output_delay, output_changes);
      $display("SCAN %0s %0d length %0d compared %0d mismatches %0d %0s", LABEL, INDEX, LENGTH, compared,
               mismatches, mismatches == 0 && compared == PATTERN_BITS ? "PASS" : "FAIL");
    end

endmodule
