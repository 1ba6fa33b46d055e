export DESIGN_NAME = hstx_top
export DESIGN_NICKNAME = hstx_top
export PLATFORM = ihp-sg13g2

FLOW_DIR = flow/hstx_top
COMMON_DIR = flow/common
PAIR_ABSTRACT ?= build/hstx_lane_pair/abstract
SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# SOURCES
# The partition enters synthesis as a black box with the ports of its Liberty view,
# so its RTL is left out.
export VERILOG_FILES = $(addprefix rtl/, \
  hstx_pkg.sv \
  hstx_sync.sv \
  hstx_reset_sync.sv \
  hstx_clock_gate.sv \
  hstx_sram_1p_256x48.sv \
  hstx_clkgen.sv \
  hstx_passthru.sv \
  hstx_video_in.sv \
  hstx_framer.sv \
  hstx_msg_in.sv \
  hstx_host_in.sv \
  hstx_seq_tracker.sv \
  hstx_link_sched.sv \
  hstx_axil_regs.sv \
  hstx_mbist_ctrl.sv \
  hstx_top.sv)
export FUNC_SDC = constraints/hstx_top_flow.sdc
export SDC_FILE = $(FUNC_SDC)

# MACROS AND CORNERS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef \
                         $(PAIR_ABSTRACT)/hstx_lane_pair.lef
# The partition's routed and filled layout is merged into the top's GDS at the end of
# the flow.
PAIR_GDS ?= build/hstx_lane_pair/results/ihp-sg13g2/hstx_lane_pair/eco/6_final_filled.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(PAIR_GDS)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                         $(PAIR_ABSTRACT)/hstx_lane_pair_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib \
                        $(PAIR_ABSTRACT)/hstx_lane_pair_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib \
                        $(PAIR_ABSTRACT)/hstx_lane_pair_fast.lib
# The typical view serves the ECO, which holds the clock pin slew at that corner.
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib \
                       $(PAIR_ABSTRACT)/hstx_lane_pair_typ.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = hstx_lane_pair
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 7272

# FLOORPLAN
# The strip holds the planned 14,000 cells at the 20 um2 mean of the trial synthesis
# (283,000 um2) at 60% utilisation, and the two descriptor macros with their halos, over
# the whole die width: (283,000 / 0.6 + 2 x 606.5 x 128.8) / 3,580 = 175 um, so 190 um.
# outline.py widens the die to a 2:1 rectangle around the partition row, so the strip
# grows to fill it. The 871.68 x 1,538.46 um partition gives 3,674.16 x 1,837.08 um.
export TOP_CHANNEL = 40
export TOP_SOUTH_MARGIN = 60
export TOP_STRIP = 190
PAIR_LEF = $(PAIR_ABSTRACT)/hstx_lane_pair.lef
OUTLINE = python3 $(FLOW_DIR)/outline.py
export DIE_AREA := $(shell $(OUTLINE) die $(PAIR_LEF) $(TOP_CHANNEL) $(TOP_SOUTH_MARGIN) $(TOP_STRIP))
export CORE_AREA := $(shell $(OUTLINE) core $(PAIR_LEF) $(TOP_CHANNEL) $(TOP_SOUTH_MARGIN) $(TOP_STRIP))
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan.tcl
# One chain on fb_clk, one on axil_clk and three on lane_clk. The partitions' sixteen
# chains pass through the top on ports of their own.
export SCAN_CHAINS = 5
# The top's chains span the strip, and linked by name they pulled registers across the
# die in run top-r6 (the pass-through's second stage and the slice registers of all four
# partitions, with nets up to 7.3 mm). They are linked again by placement.
export SCAN_ORDER_BY_PLACEMENT = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_order.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 5 5
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/keepouts.tcl
# Four rows along each descriptor macro's pin edge stay free of rows and cells, so the
# 266 pins and the strip's nets that leave Metal5 over the macro have room to turn.
export DESCRIPTOR_PIN_CHANNEL = 15
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export TOP_RAIL_WIDTH = 20
export POST_PDN_TCL = $(FLOW_DIR)/rails.tcl

# SCAN
# The first stage of every synchroniser and reset synchroniser stays a plain flop off the
# chains, so that shifting never clears a domain. The pass-through's first_q registers
# are data registers and are scanned.
export SCAN_EXCLUDE = u_clkgen.u_lane_reset.first_q* \
                      u_clkgen.u_lane_edge_reset.first_q* \
                      u_clkgen.u_por_reset.first_q* \
                      u_clkgen.u_axil_reset.first_q* \
                      u_clkgen.u_axil_edge_reset.first_q* \
                      u_clkgen.u_fb_reset.first_q* \
                      u_mbist.u_start_sync.first_q*

# SUPPLY TAPS
# Each rail is fed at the middle of each third of its TopMetal2 rail, three taps on the
# north edge and three on the south. grid_drop.tcl places them by query and lists them
# in its report for every run, and signoff/hstx_top.toml takes them as power sources.

# POWER ESTIMATE
# Estimated power of one partition at the slow corner, from its placed netlist at 25%
# input activity, until its own sign-off run gives the figure.
export TOP_PAIR_POWER_MW = 55

# PLACEMENT
export IO_PLACER_V = Metal4
export IO_PLACER_H = Metal3 Metal5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
# The strip holds about 210,000 um2 of cells on 666,000 um2 beside the macros, 31%. At a
# density of 0.60 the placer packed the middle of the strip and the band above the west
# descriptor macro, where the pass-through bus and the west partitions' nets pass, and
# global routing overflowed there. The density is set nearer the strip's mean.
export PLACE_DENSITY = 0.42
# Timing-driven global placement stays off with scan flops in the netlist on this kit.
# Setup is repaired once the nets are buffered instead.
export GPL_TIMING_DRIVEN = 0
export POST_RESIZE_TCL = $(COMMON_DIR)/place_repair.tcl
# Spare groups at a pitch of 180 um. Points on a partition move into the nearest channel
# or strip, and each partition holds its own groups.
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/spares.tcl
export SPARE_PITCH = 180
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/port_buffer.tcl
# The channels under the descriptor macros are blocked over their whole 1,540 um, and the
# repair can put a buffer midway along a net that crosses one, about 770 um from the
# nearest free row. The stock limit of 100 rows (378 um) stopped detailed placement on
# such a buffer. The limits are in microns, the horizontal one the stock 500 sites.
export DETAIL_PLACEMENT_ARGS = -max_displacement {240 800}
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/grid_drop.tcl

# CLOCK TREE
# The cells' fanout limit of 8 binds the clock tree too, leaves and root alike. The tree
# builder takes each partition's clock pin latency from its timing view, so the pins are
# clocked early by the partition's own insertion delay.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The partition's sign-off read hold 0.13 ns worse at the fast corner than its flow did,
# so the top's repair keeps the same margin.
export HOLD_SLACK_MARGIN = 0.15
export CAP_MARGIN = 30
# Slew and setup keep a margin at global route, since detailed routing lengthened the
# strip's long nets past their estimates in run top-r7 (41 pins over the slew limit and
# -1.76 ns after routing against -0.18 ns at global route).
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# ROUTING
# With the chains linked by name, global routing of run top-r6 took 31 rounds to end
# without overflow. Linked by placement it took 16 (run top-e4) on the platform's layer
# adjustments, while 0.3 on Metal2 and Metal3 (top-e3) and the 0.65 and 0.5 that serve
# flat blocks (top-e2) still overflowed after 50 rounds. An overflow now stops the flow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(COMMON_DIR)/decap.tcl
export DECAP_SHARE = 0.06

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 1
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/fill_keepout.tcl

# ECO
# The ECO repairs on parasitics extracted as sign-off extracts them. Rerouting the
# touched nets moved the FIFO head paths of run lane_pair-r12 by up to 0.9 ns, so setup
# keeps 0.15 ns and a second round follows. Clock pins are held 10 ps inside sign-off's
# 150 ps at the typical corner.
export ECO_SETUP_MARGIN = 0.15
export ECO_CLOCK_SLEW_PS = 140
# Two clean builds of the same sources read the worst slow-corner hold 0.073 ns apart at
# sign-off (+0.049 and -0.024 ns, the second at a descriptor macro's address pin), so
# hold is repaired to 0.08 ns at every corner.
export ECO_HOLD_MARGIN = 0.08
# Hold towards the divided AXI clock is left to sign-off in the ECO (see eco.tcl).
export ECO_HOLD_UNREAD_CLOCKS = axil_clk s_axil_aclk
# repair_design's new buffers were routed far from their loads in the first round of
# run top-r13 (setup from -1.06 to -3.62 ns), so the top's ECO sizes cells instead and
# runs in two rounds (TOP_ECO_ROUNDS in flow.mk), the second taking out rebuffer chains.
export ECO_SIZING_ONLY = 1
# A pin within 10% of its slew or capacitance limit is sized too, since the rerouting of
# the last round can move a net past its limit unseen.
export ECO_ELECTRICAL_MARGIN = 10
# A driver slower than 0.6 ns on a path inside the setup margin gets a buffer (see
# eco.tcl). The one found, an xor2_1 on 110 fF, took 1.15 ns; the next slowest on
# those paths took 0.46 ns, and an sg13g2_buf_8 drives 110 fF in about 0.15 ns. The ECO
# session judges the paths within lane_clk, and a session with the slow corner alone
# judges the rest (eco_slow_drivers.tcl).
export ECO_SLOW_DRIVER_NS = 0.6
export ECO_SLOW_DRIVER_CLOCKS = lane_clk
# Port registers more than 0.4 ns ahead of their clock's mean arrival get a clock buffer
# stage (see eco.tcl). The session's slow-corner arrivals read about 5% above sign-off's
# (2.412 against 2.297 ns at u_framer.state[1], run top-r26), so 0.4 ns here is about
# 0.38 ns there, against the limit of 0.5 ns. The ports named below reach no port
# register in sign-off's count.
export ECO_PORT_EARLY_NS = 0.4
export ECO_PORT_UNCOUNTED = scan_in* scan_en scan_mode *rst_n s_axil_aresetn
