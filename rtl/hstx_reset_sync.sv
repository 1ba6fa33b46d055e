// Reset synchroniser with asynchronous or clocked assertion and synchronous release.
module hstx_reset_sync #(
  parameter bit CLOCKED_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic first_q;
  logic second_q;

  // Kept, because the two synchronisers of one pin would otherwise share their
  // equal first stages.
  (* keep *)
  always_ff @(posedge clk or negedge rst_pin_n)
    if (!rst_pin_n)
      first_q <= 1'b0;
    else
      first_q <= 1'b1;

  // With CLOCKED_ASSERT the first stage still takes the pin at once, so a pulse
  // shorter than a cycle is kept, and the output falls at the next edge.
  if (CLOCKED_ASSERT) begin : g_clocked
    always_ff @(posedge clk)
      second_q <= first_q;
  end else begin : g_pin
    always_ff @(posedge clk or negedge rst_pin_n)
      if (!rst_pin_n)
        second_q <= 1'b0;
      else
        second_q <= first_q;
  end

  // The pin drives the domain directly in scan mode, so that shifting these
  // registers never clears it.
  assign rst_n = scan_mode ? rst_pin_n : second_q;

endmodule
