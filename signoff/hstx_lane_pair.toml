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

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
