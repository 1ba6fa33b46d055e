FLOW_HOME ?= /opt/orfs/flow
HANDOFF = build/handoff
HANDOFF_CORES ?= 4
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift mbist

# INPUTS
PAIR_HANDOFF_ODB ?= build/hstx_lane_pair/results/ihp-sg13g2/hstx_lane_pair/eco/6_final.odb
PAIR_HANDOFF_GDS ?= $(dir $(PAIR_HANDOFF_ODB))6_final_filled.gds
PAIR_HANDOFF_SPEF ?= build/signoff/hstx_lane_pair/parasitics
TOP_HANDOFF_ODB ?= build/hstx_top/results/ihp-sg13g2/hstx_top/eco/6_final.odb
TOP_HANDOFF_GDS ?= $(dir $(TOP_HANDOFF_ODB))6_final_filled.gds
TOP_HANDOFF_SPEF ?= build/signoff/hstx_top/parasitics

PAIR_HANDOFF = $(HANDOFF)/hstx_lane_pair
TOP_HANDOFF = $(HANDOFF)/hstx_top

# Neither the databases nor the sign-off parasitics are built from here.
$(PAIR_HANDOFF_ODB) $(PAIR_HANDOFF_GDS) $(TOP_HANDOFF_ODB) $(TOP_HANDOFF_GDS):
	@echo "handoff: $@ is missing, the flow's eco and fill targets write it"; exit 1

$(PAIR_HANDOFF_SPEF)/%.spef $(TOP_HANDOFF_SPEF)/%.spef:
	@echo "handoff: $@ is missing, the sign-off command writes it (signoff run signoff/<level>.toml)"; exit 1

# FLOW CALLS
# The flow's configurations give the Liberty and LEF lists of each corner. The work
# folders only take the run logs, and the database is named by HANDOFF_ODB.
PAIR_HANDOFF_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/hstx_lane_pair/config.mk \
  WORK_HOME=$(HANDOFF)/work/hstx_lane_pair FLOW_VARIANT=eco NUM_CORES=$(HANDOFF_CORES) \
  HANDOFF_ODB=$(PAIR_HANDOFF_ODB) HANDOFF_DIR=$(PAIR_HANDOFF)
TOP_HANDOFF_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/hstx_top/config.mk \
  WORK_HOME=$(HANDOFF)/work/hstx_top FLOW_VARIANT=eco NUM_CORES=$(HANDOFF_CORES) \
  HANDOFF_ODB=$(TOP_HANDOFF_ODB) HANDOFF_DIR=$(TOP_HANDOFF)

# The top's views are written on the partition views that its sign-off reads, and read
# back on the partition's handoff views, as an integrator reads them.
TOP_HANDOFF_READ = $(TOP_HANDOFF_FLOW) PAIR_ABSTRACT=$(PAIR_HANDOFF)

# LAYOUT READ-BACK
PAIR_GDS_BLOCKS = RM_IHPSG13_2P_256x32_c2_bm_bist=4
TOP_GDS_BLOCKS = hstx_lane_pair=4 RM_IHPSG13_1P_256x48_c2_bm_bist=2

# NETLIST READ-BACK
# The kit's Liberty views carry no supply pins, so every cell without them gets the LEF's
# supply pin names as extra ports before the netlist with supply pins is linked. The
# partition's timing view already has VDD and VSS as inputs.
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
PAIR_YOSYS_LIBS = $(KIT_LIB) $(SRAM_LIB)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
TOP_YOSYS_LIBS = $(KIT_LIB) $(SRAM_LIB)/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
  $(PAIR_HANDOFF)/hstx_lane_pair_typ.lib
SUPPLY_PORTS = VDD VSS VDD! VSS! VDDARRAY!

yosys_readback = yosys -q -l $(HANDOFF)/work/$(1)/yosys_$(notdir $(2)).log -p '\
  $(foreach lib,$(3),read_liberty -lib $(lib);) \
  select -set cells =A:blackbox; \
  setattr -mod -unset blackbox @cells; \
  $(foreach port,$(SUPPLY_PORTS),add -inout $(port) 1 @cells =w:$(port) %m %d;) \
  setattr -mod -set blackbox 1 @cells; \
  read_verilog $(2); \
  hierarchy -check -top $(1); \
  select -assert-mod-count 1 $(1); \
  tee -o $(HANDOFF)/work/$(1)/stat_$(notdir $(2)).txt stat -top $(1)' && \
  echo "handoff_readback: $(notdir $(2)) read by Yosys, top module $(1) linked with $$(grep -m1 -o '[0-9]* cells' \
    $(HANDOFF)/work/$(1)/stat_$(notdir $(2)).txt)"

# LEVEL VIEWS
# $(1) level, $(2) output folder, $(3) flow call, $(4) read-back flow call, $(5) database,
# $(6) filled GDS, $(7) sign-off parasitics, $(8) Yosys Liberty list, $(9) extra read-back
# inputs, $(10) blocks placed in the layout's top cell
define handoff_level
$(2)/$(1).gds: $(6)
	mkdir -p $$(@D)
	cp $$< $$@

$(2)/$(1).lef $(2)/$(1).v $(2)/$(1).pg.v &: $(5) scripts/handoff_physical.tcl
	mkdir -p $(2)
	$(3) CORNERS=typ run RUN_SCRIPT=scripts/handoff_physical.tcl RUN_LOG_NAME_STEM=physical

# The sign-off command writes the maximum RC at the slow corner and the minimum at the fast.
$(2)/$(1)_slow.spef: $(7)/slow_1p08V_125C.spef
$(2)/$(1)_typ.spef: $(7)/typ_1p20V_25C.spef
$(2)/$(1)_fast.spef: $(7)/fast_1p32V_m40C.spef
$(2)/$(1)_%.spef:
	mkdir -p $$(@D)
	cp $$^ $$@

# One corner a session, so that the fast view keeps the fast clock to output.
$(2)/$(1)_%.lib: $(2)/$(1)_%.spef $(5) scripts/handoff.tcl
	$(3) CORNERS=$$* run RUN_SCRIPT=scripts/handoff.tcl RUN_LOG_NAME_STEM=liberty_$$* \
	  HANDOFF_SPEF=$$< HANDOFF_SDC=constraints/$(1)_func.sdc

$(2)/$(1)_%.sdc: constraints/$(1)_%.sdc $(wildcard constraints/$(1)_*.sdc) scripts/handoff_sdc.tcl
	mkdir -p $$(@D)
	tclsh scripts/handoff_sdc.tcl $$< $$@

$(1)_VIEWS = $(2)/$(1).gds $(2)/$(1).lef $(2)/$(1).v $(2)/$(1).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib $(2)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(2)/$(1)_$(mode).sdc)

.PHONY: $(1)-readback
$(1)-readback: $$($(1)_VIEWS) $(9)
	klayout -b -rd gds=$(2)/$(1).gds -rd top=$(1) -rd "blocks=$(10)" -r scripts/handoff_gds.py
	$(4) run RUN_SCRIPT=scripts/handoff_readback.tcl RUN_LOG_NAME_STEM=readback
	$(4) CORNERS="$(HANDOFF_CORNERS)" run RUN_SCRIPT=scripts/handoff_readback_spef.tcl RUN_LOG_NAME_STEM=readback_spef
	$$(call yosys_readback,$(1),$(2)/$(1).v,$(8))
	$$(call yosys_readback,$(1),$(2)/$(1).pg.v,$(8))
endef

$(eval $(call handoff_level,hstx_lane_pair,$(PAIR_HANDOFF),$(PAIR_HANDOFF_FLOW),$(PAIR_HANDOFF_FLOW),\
  $(PAIR_HANDOFF_ODB),$(PAIR_HANDOFF_GDS),$(PAIR_HANDOFF_SPEF),$(PAIR_YOSYS_LIBS),,$(PAIR_GDS_BLOCKS)))

$(eval $(call handoff_level,hstx_top,$(TOP_HANDOFF),$(TOP_HANDOFF_FLOW),$(TOP_HANDOFF_READ),\
  $(TOP_HANDOFF_ODB),$(TOP_HANDOFF_GDS),$(TOP_HANDOFF_SPEF),$(TOP_YOSYS_LIBS),\
  $(PAIR_HANDOFF)/hstx_lane_pair.lef $(foreach corner,$(HANDOFF_CORNERS),$(PAIR_HANDOFF)/hstx_lane_pair_$(corner).lib),\
  $(TOP_GDS_BLOCKS)))

# TARGETS
.PHONY: handoff handoff-pair handoff-top

handoff-pair: hstx_lane_pair-readback

handoff-top: hstx_top-readback

handoff: handoff-pair handoff-top
