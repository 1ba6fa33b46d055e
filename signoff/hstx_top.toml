include = "signoff/hstx_top.limits.toml"
design = "designs/hstx_top.json"
patience = 4
related_clocks = [["lane_clk", "axil_clk", "s_axil_aclk"]]

# The flow variant judged: eco after the ECO stage, base when the ECO has not run.
[vars]
variant = "eco"

[files]
synth = "build/hstx_top/results/ihp-sg13g2/hstx_top/base/1_2_yosys.v"
odb = "build/hstx_top/results/ihp-sg13g2/hstx_top/$variant/6_final.odb"
gds = "build/hstx_top/results/ihp-sg13g2/hstx_top/$variant/6_final_filled.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hstx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hstx_top_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hstx_top_mbist.sdc"]

# DECKS
# Above 10,000 cells the release run leaves out the kit's extra rules, and so does this
# configuration: on a die of 6.7 mm2 they take over an hour.
[decks]
extra_rules = false

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "hstx_lane_pair"
lef = "build/hstx_lane_pair/abstract/hstx_lane_pair.lef"
gds = "build/hstx_lane_pair/results/ihp-sg13g2/hstx_lane_pair/eco/6_final_filled.gds"
lib = { slow = "build/hstx_lane_pair/abstract/hstx_lane_pair_slow.lib", fast = "build/hstx_lane_pair/abstract/hstx_lane_pair_fast.lib", typical = "build/hstx_lane_pair/abstract/hstx_lane_pair_typ.lib" }

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# Three taps a rail on each long edge, on the TopMetal2 rings (flow/hstx_top/pdn.tcl).
sources.VDD = [["TopMetal2", 615.69, 1822.08], ["TopMetal2", 1837.08, 1822.08], ["TopMetal2", 3058.47, 1822.08],
               ["TopMetal2", 615.69, 40.0], ["TopMetal2", 1837.08, 40.0], ["TopMetal2", 3058.47, 40.0]]
sources.VSS = [["TopMetal2", 615.69, 1797.08], ["TopMetal2", 1837.08, 1797.08], ["TopMetal2", 3058.47, 1797.08],
               ["TopMetal2", 615.69, 15.0], ["TopMetal2", 1837.08, 15.0], ["TopMetal2", 3058.47, 15.0]]

# MACRO FAULT BENCH
# The design's bench with tb/hstx_faults.sv, which binds a stuck bit into one of the kit's SRAM
# models during MBIST. Binding reaches inside the design, so these runs stand apart from the
# design's bench and from gate simulation. The first three are the MBIST netlist cases. The
# fourth holds a bit of one word in the array, which a BIST write-through would hide.
[[extra_bench]]
top = "hstx_tb"
files = ["tb/hstx_tb.sv", "tb/hstx_faults.sv"]
inc = ["tb"]

[extra_bench.plusargs]
table_low_read = "+test=mbist_fault +fault_macro=0 +fault_bit=7 +fault_value=0"
table_high_read = "+test=mbist_fault +fault_macro=1 +fault_bit=40 +fault_value=1"
pair_read = "+test=mbist_fault +fault_macro=13 +fault_bit=17 +fault_value=0"
table_low_word = "+test=mbist_fault +fault_macro=0 +fault_bit=30 +fault_value=1 +fault_word=200"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "AXI4-Lite has no exclusive access, so every response is OKAY or SLVERR and bit 0 stays low"

[[allow]]
what = "unread_input"
names = ["host_msg_data[16]", "host_msg_data[17]", "host_msg_data[18]", "host_msg_data[19]",
         "host_msg_data[20]", "host_msg_data[21]", "host_msg_data[22]", "host_msg_data[23]",
         "host_msg_data[24]", "host_msg_data[25]", "host_msg_data[26]", "host_msg_data[27]",
         "host_msg_data[28]", "host_msg_data[29]"]
reason = "bits 29:16 of a host message are ignored by the interface's message format"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
         "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axil_wstrb[3]"]
reason = "no writable register has a bit above 19, so the top write data bits and the top byte's strobe have nothing to write"

# RESET SYNCHRONISERS
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_clkgen.u_lane_reset.first_q", "u_clkgen.u_lane_reset.second_q",
      "u_clkgen.u_lane_edge_reset.first_q"]
modes = ["func", "mbist"]
reason = "asynchronous assert, release through the two-stage reset synchroniser on lane_clk; the centre's copy asserts at the next edge"

[[crossing]]
scheme = "reset"
from = ["por_rst_n"]
to = ["u_clkgen.u_por_reset.first_q", "u_clkgen.u_por_reset.second_q"]
modes = ["func", "mbist"]
reason = "power-on reset of the divider, released through its own synchroniser on lane_clk"

[[crossing]]
scheme = "reset"
from = ["s_axil_aresetn"]
to = ["u_clkgen.u_axil_reset.first_q", "u_clkgen.u_axil_reset.second_q",
      "u_clkgen.u_axil_edge_reset.first_q"]
modes = ["func", "mbist"]
reason = "AXI reset, released through its synchroniser; the copy for registers that the lane side reads asserts at the next edge"

[[crossing]]
scheme = "reset"
from = ["fb_rst_n"]
to = ["u_clkgen.u_fb_reset.first_q", "u_clkgen.u_fb_reset.second_q"]
modes = ["func", "mbist"]
reason = "pass-through reset, released through its synchroniser on fb_clk"
