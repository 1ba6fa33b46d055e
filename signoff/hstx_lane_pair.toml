include = "signoff/hstx_lane_pair.limits.toml"
design = "designs/hstx_lane_pair.json"

# The flow's work folder, so that a trial run in another folder can be judged too.
[vars]
work = "build/hstx_lane_pair"

[files]
synth = "$work/results/ihp-sg13g2/hstx_lane_pair/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/hstx_lane_pair/eco/6_final.odb"
gds = "$work/results/ihp-sg13g2/hstx_lane_pair/eco/6_final_filled.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hstx_lane_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hstx_lane_pair_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hstx_lane_pair_mbist.sdc"]

# PORT BUDGETS
# Every partition input comes from a top register and every output goes to one, so each
# side keeps about a third of the cycle. lane_tx_* leave the die through top wiring only.
[[timing.port]]
name = "*"
input_ns = [0.1, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = ["lane_tx_*"]
output_ns = [0.0, 4.0]
load_ff = 25

[[timing.port]]
name = ["scan_en", "scan_in_*", "scan_out_*"]
modes = ["func", "mbist"]
input_ns = [0.1, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in_*", "scan_out_*"]
modes = ["shift"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The bench builds the whole top around the partition, descriptor macros included.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# POWER
[power]
mode = "func"
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# MACRO FAULT BENCH
# The design's bench with tb/hstx_faults.sv, which binds a stuck bit into one of the kit's SRAM
# models during MBIST. Binding reaches inside the design, so these runs stand apart from the
# design's bench and from gate simulation. Each of u_pair0's four macros has its own fail flag,
# so each gets a run, and the last holds a bit of one word in the array.
[[extra_bench]]
top = "hstx_tb"
files = ["rtl/hstx_sync.sv", "rtl/hstx_reset_sync.sv", "rtl/hstx_clock_gate.sv",
         "rtl/hstx_sram_1p_256x48.sv", "rtl/hstx_clkgen.sv", "rtl/hstx_passthru.sv",
         "rtl/hstx_video_in.sv", "rtl/hstx_framer.sv", "rtl/hstx_msg_in.sv",
         "rtl/hstx_host_in.sv", "rtl/hstx_seq_tracker.sv", "rtl/hstx_link_sched.sv",
         "rtl/hstx_axil_regs.sv", "rtl/hstx_mbist_ctrl.sv", "rtl/hstx_top.sv",
         "tb/hstx_tb.sv", "tb/hstx_faults.sv"]
inc = ["tb"]

[extra_bench.plusargs]
lane_a_bank_0_read = "+test=mbist_fault +fault_macro=2 +fault_bit=5 +fault_value=1"
lane_a_bank_1_read = "+test=mbist_fault +fault_macro=3 +fault_bit=9 +fault_value=0"
lane_b_bank_0_read = "+test=mbist_fault +fault_macro=4 +fault_bit=20 +fault_value=1"
lane_b_bank_1_read = "+test=mbist_fault +fault_macro=5 +fault_bit=31 +fault_value=0"
lane_a_bank_0_word = "+test=mbist_fault +fault_macro=2 +fault_bit=12 +fault_value=0 +fault_word=77"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
