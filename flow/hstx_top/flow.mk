TOP_WORK = build/hstx_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/hstx_top/base
TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/hstx_top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=12

.PHONY: top-synth top-floorplan top-place top-check top-cts top-route top-final top-fill

top-synth:
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_FLOW) floorplan

# The placed database is kept under a fixed name for the early sign-off run.
top-place:
	$(TOP_FLOW) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/placed.odb
	PLACED_ODB=$(TOP_WORK)/placed.odb PLACE_IMAGE=$(TOP_WORK)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit scripts/place_image.tcl

top-check: top-place
	openroad -python -no_splash -exit scripts/check_floorplan.py --level top \
	  --odb $(TOP_RESULTS)/3_place.odb --config flow/hstx_top/config.mk

# Hold towards the divided AXI clock is repaired in a session of its own with the fast
# corner alone (hold_fast.tcl), whose database then stands in for the tree's.
top-cts:
	$(TOP_FLOW) cts
	if [ ! -f $(TOP_RESULTS)/4_2_hold.odb ] || [ $(TOP_RESULTS)/4_1_cts.odb -nt $(TOP_RESULTS)/4_2_hold.odb ]; then \
	  $(TOP_FLOW) run RUN_SCRIPT=flow/hstx_top/hold_fast.tcl RUN_LOG_NAME_STEM=4_2_hold CORNERS=fast && \
	  cp $(TOP_RESULTS)/4_2_hold.odb $(TOP_RESULTS)/4_cts.odb; \
	fi

top-route: top-cts
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish

# ECO
# As for the partition: repair on the routed database with the kit's extraction, the
# touched nets routed again, antennas repaired, rows filled, then the flow's final steps.
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/hstx_top/eco
TOP_ECO = $(TOP_FLOW) FLOW_VARIANT=eco CORNERS="slow fast typ"
TOP_ECO_ROUNDS = 2

# JUDGED ROUNDS
# Two rounds always run, and up to two more while hold after a round's rerouting lies
# under the floor at any corner. The ECO read +0.06 ns where sign-off read +0.019 ns in
# run top-r21, so the floor is 0.05 ns.
TOP_ECO_MAX_ROUNDS = 4
TOP_ECO_HOLD_FLOOR = 0.05

# FLAT HOLD
# Each round also repairs hold as the top with its partition copies reads flat (see
# eco.tcl and eco_flat_hold.sh): the flat reading of the round's start lists the
# endpoints under the margin, and the reading after the round joins the judged figures.
# The partition's last ECO round gives its netlist and parasitics. The margin is the
# ECO's own, from the top's configuration.
TOP_ECO_HOLD_MARGIN := $(shell sed -n 's/^export ECO_HOLD_MARGIN = //p' flow/hstx_top/config.mk)
TOP_ECO_FLAT = bash flow/common/eco_flat_hold.sh --margin $(TOP_ECO_HOLD_MARGIN) \
  --pair-netlist $(LANE_PAIR_ECO_RESULTS)/eco_after.v --pair-spef $(LANE_PAIR_ECO_RESULTS)/eco_after

.PHONY: top-eco
top-eco: top-final
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/eco_start.sdc
	rm -f $(TOP_ECO_RESULTS)/eco_hold_*.txt $(TOP_ECO_RESULTS)/eco_flat_*.txt $(TOP_ECO_RESULTS)/eco_slow_*.txt
	for round in $$(seq $(TOP_ECO_MAX_ROUNDS)); do \
	  if [ $$round -gt $(TOP_ECO_ROUNDS) ]; then \
	    judged=$(TOP_ECO_RESULTS)/eco_hold_$$((round - 1)).txt; \
	    test -s $$judged || { echo "top-eco: $$judged is missing"; exit 1; }; \
	    awk -v floor=$(TOP_ECO_HOLD_FLOOR) '$$2 < floor { low = 1 } END { exit low }' $$judged && break; \
	    echo "top-eco: hold under $(TOP_ECO_HOLD_FLOOR) ns after round $$((round - 1)): $$(tr '\n' ' ' < $$judged)"; \
	  fi; \
	  rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb; \
	  $(TOP_ECO) run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_extract_$$round ECO_ROUND=$$round || exit 1; \
	  $(TOP_ECO) run RUN_SCRIPT=flow/common/eco_slow_drivers.tcl RUN_LOG_NAME_STEM=6_0_slow_$$round ECO_ROUND=$$round \
	    CORNERS=slow ECO_SLOW_DRIVER_LIST=$(CURDIR)/$(TOP_ECO_RESULTS)/eco_slow_$$round.txt || exit 1; \
	  test -f $(TOP_ECO_RESULTS)/eco_slow_$$round.txt || exit 1; \
	  if [ $$round -eq 1 ]; then \
	    $(TOP_ECO_FLAT) --top-netlist $(TOP_ECO_RESULTS)/eco_before.v --top-spef $(TOP_ECO_RESULTS)/eco_before \
	      --work $(TOP_WORK)/eco_flat/0 --list $(TOP_ECO_RESULTS)/eco_flat_0.txt --judged /dev/null || exit 1; \
	  fi; \
	  $(TOP_ECO) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$$round ECO_ROUND=$$round \
	    ECO_FLAT_HOLD_LIST=$(CURDIR)/$(TOP_ECO_RESULTS)/eco_flat_$$((round - 1)).txt \
	    ECO_SLOW_DRIVER_LIST=$(CURDIR)/$(TOP_ECO_RESULTS)/eco_slow_$$round.txt || exit 1; \
	  test -f $(TOP_ECO_RESULTS)/6_1_fill.odb || exit 1; \
	  $(TOP_ECO_FLAT) --top-netlist $(TOP_ECO_RESULTS)/eco_after.v --top-spef $(TOP_ECO_RESULTS)/eco_after \
	    --work $(TOP_WORK)/eco_flat/$$round --list $(TOP_ECO_RESULTS)/eco_flat_$$round.txt \
	    --judged $(TOP_ECO_RESULTS)/eco_hold_$$round.txt || exit 1; \
	  cp $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/eco_start.odb; \
	  cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/eco_start.sdc; \
	done
	$(TOP_ECO) do-6_report do-gds

top-fill:
	$(PYTHON_EXE) scripts/fill_gds.py $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_final_filled.gds \
	  hstx_top --report $(TOP_WORK)/reports/ihp-sg13g2/hstx_top/eco/6_fill_density.txt
