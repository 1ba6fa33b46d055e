// MACRO FAULTS
// Bound into the kit's SRAM models by module name, so that the same file serves the RTL and a
// flattened netlist. A fault instance finds its macro from its own name, which prints the same
// in both.

package hstx_fault_pkg;

  // Macro numbers of the MBIST netlist cases: 0 and 1 the descriptor tables, then bank b of
  // lane l (A 0, B 1) in pair k as 2 + 4k + 2l + b
  function automatic string macro_name(int index);
    if (index == 0)
      return "u_tracker.u_table_low.u_macro";
    if (index == 1)
      return "u_tracker.u_table_high.u_macro";
    return $sformatf("u_pair%0d.u_lane_%s.u_resend_buf.u_sram_%0d.u_macro", (index - 2) / 4,
                     (index - 2) % 4 < 2 ? "a" : "b", (index - 2) % 2);
  endfunction

  function automatic bit is_site(string scope, int index, string core);
    string tail;
    tail = {".dut.", macro_name(index), ".", core, ".u_fault"};
    return scope.len() > tail.len() && scope.substr(scope.len() - tail.len(), scope.len() - 1) == tail;
  endfunction

endpackage

module hstx_fault_1p (
  input logic clk,
  input logic bist_en
);

  int macro = -1;
  int bit_index = -1;
  logic value;
  int word = -1;
  bit site;

  // +fault_macro, +fault_bit and +fault_value hold one bit of the read data at a value while
  // BIST_EN is high. +fault_word holds that bit of one word of the array instead, which a read
  // returns but a write-through does not.
  initial begin
    if ($value$plusargs("fault_macro=%d", macro) && $value$plusargs("fault_bit=%d", bit_index) &&
        $value$plusargs("fault_value=%b", value)) begin
      void'($value$plusargs("fault_word=%d", word));
      site = hstx_fault_pkg::is_site($sformatf("%m"), macro, "i_SRAM_1P_behavioral_bm_bist") &&
             bit_index >= 0 && bit_index < 48 && word < 256;
      if (site) begin
        hstx_tb.fault_sites++;
        $display("[fault] %s %s bit %0d stuck at %b", hstx_fault_pkg::macro_name(macro),
                 word < 0 ? "read data" : $sformatf("word %0d", word), bit_index, value);
      end
    end
  end

  // The read register is loaded at the rising edge, so the fault goes in at the falling one.
  always @(negedge clk)
    if (site && bist_en) begin
      if (word < 0)
        SRAM_1P_behavioral_bm_bist.dr_r[bit_index] = value;
      else
        SRAM_1P_behavioral_bm_bist.memory[word][bit_index] = value;
    end

endmodule

module hstx_fault_2p (
  input logic clk,
  input logic bist_en
);

  int macro = -1;
  int bit_index = -1;
  logic value;
  int word = -1;
  bit site;

  initial begin
    if ($value$plusargs("fault_macro=%d", macro) && $value$plusargs("fault_bit=%d", bit_index) &&
        $value$plusargs("fault_value=%b", value)) begin
      void'($value$plusargs("fault_word=%d", word));
      site = hstx_fault_pkg::is_site($sformatf("%m"), macro, "i_SRAM_2P_behavioral_bm_bist") &&
             bit_index >= 0 && bit_index < 32 && word < 256;
      if (site) begin
        hstx_tb.fault_sites++;
        $display("[fault] %s %s bit %0d stuck at %b", hstx_fault_pkg::macro_name(macro),
                 word < 0 ? "read data" : $sformatf("word %0d", word), bit_index, value);
      end
    end
  end

  always @(negedge clk)
    if (site && bist_en) begin
      if (word < 0)
        SRAM_2P_behavioral_bm_bist.dr_b_r[bit_index] = value;
      else
        SRAM_2P_behavioral_bm_bist.mem_arr[word][bit_index] = value;
    end

endmodule

bind SRAM_1P_behavioral_bm_bist hstx_fault_1p u_fault (.clk(CLK_MUX), .bist_en(A_BIST_EN));
bind SRAM_2P_behavioral_bm_bist hstx_fault_2p u_fault (.clk(B_CLK_MUX), .bist_en(B_BIST_EN));
