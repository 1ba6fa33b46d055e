export DESIGN_NAME = hstx_lane_pair
export DESIGN_NICKNAME = hstx_lane_pair
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

FLOW_DIR = flow/hstx_lane_pair
COMMON_DIR = flow/common
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# SOURCES
export VERILOG_FILES = $(addprefix rtl/, \
  hstx_pkg.sv \
  hstx_sram_2p_256x32.sv \
  hstx_enc8b10b.sv \
  hstx_lane_crc.sv \
  hstx_lane_merge.sv \
  hstx_lane_fifo.sv \
  hstx_resend_buf.sv \
  hstx_lane.sv \
  hstx_mbist_port.sv \
  hstx_lane_pair.sv)
export FUNC_SDC = constraints/hstx_lane_pair_flow.sdc
export SDC_FILE = $(FUNC_SDC)

# MACROS AND CORNERS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
# The SRAM's fast view is characterised at -55 C, the cells' at -40 C. No other fast view
# of the macro exists in the kit.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
# The typical view serves only the partition's typical timing view for the top.
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
# Synthesis maps against the slow corner, where every target holds. ADDITIONAL_LIBS only
# tells the SystemVerilog reader which modules are macros.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 7272

# FLOORPLAN
# Placed cells took 300,800 um2 (synthesis 212,800 plus ties, scan flops and repair), so
# 52% of the core, macros included, needs (385,070 + 300,800) / 0.52 = 1,319,000 um2.
# The core is 405 rows high (1,530.90 um), which leaves about 50 um above and below the
# two upright macros (702.83 um each) for the input registers and the encoders, and is
# 862.08 um wide. The die adds the 4.80 and 3.78 um margins.
export DIE_AREA = 0 0 871.68 1538.46
export CORE_AREA = 4.80 3.78 866.88 1534.68
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan.tcl
# The RTL declares four chain ends, from 3,088 flops under the 800-flop limit.
export SCAN_CHAINS = 4
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_KEEPOUT = 10
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/blockages.tcl

# PLACEMENT
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/ties.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/place_repair.tcl
# Spare groups at a pitch of 180 um leave no cell more than 127 um from one.
export PRE_DETAIL_PLACE_TCL = $(COMMON_DIR)/spares.tcl
export SPARE_PITCH = 180
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
# Slew is repaired 20% inside the limits, since the macros' 0.6 ns input limit is missed
# by a few per cent once the cells are legalised. Capacitance is repaired 30% inside,
# because sign-off's maximum RC put the macros' DOUT pins at up to 82.8 fF against their
# 64 fF limit in run lane_pair-r9.
export SLEW_MARGIN = 20
export CAP_MARGIN = 30
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 1
# Timing-driven global placement stays off with scan flops in the netlist on this kit.
# Setup is repaired once the nets are buffered instead.
export GPL_TIMING_DRIVEN = 0

# CLOCK TREE
# The cells' fanout limit of 8 binds the clock tree too, leaves and root alike.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Sign-off's minimum RC at the fast corner read hold 0.13 ns worse than the flow on the
# macro address and data inputs (run lane_pair-r9), and its maximum RC read the FIFO head
# path 0.5 ns worse at the slow corner, so repair keeps those margins.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/cts_budgets.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(COMMON_DIR)/decap.tcl
export DECAP_SHARE = 0.06

# FINISHING
# Decap is inserted on its own before detailed routing, so fill takes plain fillers only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1

# ECO
# The ECO repairs on parasitics extracted as sign-off extracts them. Rerouting the
# touched nets moved the FIFO head paths of run lane_pair-r12 by up to 0.9 ns, so setup
# keeps 0.15 ns and a second round follows. Clock pins are held 10 ps inside sign-off's
# 150 ps at the typical corner.
export ECO_SETUP_MARGIN = 0.15
export ECO_HOLD_MARGIN = 0.05
export ECO_CLOCK_SLEW_PS = 140
