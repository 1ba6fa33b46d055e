// Array of a two-port macro, left out of the miter.
module proof_sram_array (
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  input  logic [7:0]  read_address,
  output logic [31:0] read_word
);
endmodule
