// Two-port 256x32 macro reduced to its read register, which loads the word of its array.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] word;
  logic        read;

  // ARRAY
  // The array is left out of the miter, so its word is an input that both copies share and
  // its write and read-address pins are outputs that must agree. Port A only writes and port B
  // only reads in the RTL.
  proof_sram_array u_array (
    .write_enable  (A_BIST_EN ? A_BIST_MEN && A_BIST_WEN : A_MEN && A_WEN),
    .write_address (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .write_data    (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .write_mask    (A_BIST_EN ? A_BIST_BM : A_BM),
    .read_address  (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
    .read_word     (word)
  );

  // READ REGISTER
  assign read = B_BIST_EN ? B_BIST_MEN && B_BIST_REN : B_MEN && B_REN;

  always_ff @(posedge B_CLK)
    if (read)
      B_DOUT <= word;

  assign A_DOUT = '0;

endmodule
