SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF_CORES ?= 8

.PHONY: ci bench bench-mutants model lock function early lane_pair-gate signoff release manifest gatesim-seeds layout-image mutant-proofs clean

# FLOW FRAGMENTS
-include flow/hstx_lane_pair/flow.mk
-include flow/hstx_top/flow.mk
-include scripts/checks.mk
-include scripts/handoff.mk

# FUNCTION
lock:
	signoff lock

function: lock
	signoff run signoff/hstx_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_top_function
	signoff run signoff/hstx_lane_pair.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_pair_function

bench:
	bash tb/run_bench.sh

model:
	bash protocol/run_models.sh

# BENCH ON MUTANTS
# Each patch in tests/cases is a mutant that the named run must fail with BENCH FAIL.
BENCH_MUTANTS = replay_seen_held:axil timer_seen_held:timeout

bench-mutants:
	status=0; \
	for case in $(BENCH_MUTANTS); do \
	  patch=tests/cases/mutant_$${case%%:*}.patch; \
	  result=$$(bash tb/run_bench.sh --rtl-patch $$patch +test=$${case##*:} 2>&1); \
	  echo "$$result" | tail -n 2; \
	  if ! echo "$$result" | grep -q 'BENCH FAIL'; then \
	    echo "bench-mutants: $$patch not caught by +test=$${case##*:}"; status=1; \
	  fi; \
	done; \
	exit $$status

# PLACED DESIGN GATE
LANE_PAIR_LOGS = build/hstx_lane_pair/logs/ihp-sg13g2/hstx_lane_pair/base

lane_pair-gate: lane_pair-place
	$(LANE_PAIR_FLOW) run RUN_SCRIPT=scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  CHECK_ODB=$(LANE_PAIR_RESULTS)/3_place.odb CHECK_SDC=constraints/hstx_lane_pair_func.sdc CHECK_MACROS=4
	bash scripts/check_placed_log.sh $(LANE_PAIR_LOGS)/check_placed.log

# EARLY SIGN-OFF
early: lane_pair-place top-synth
	signoff run signoff/hstx_lane_pair.toml --early $(LANE_PAIR_RESULTS)/3_place.odb -j $(SIGNOFF_CORES)
	signoff run signoff/hstx_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(SIGNOFF_CORES)

# CONTINUOUS INTEGRATION
ci: function bench-mutants antenna-strict-cases fill-gds-check reset-reach lane_pair-gate lane_pair-check lane_pair-abstract early top-check xcheck scan-shift release-manifest-cases

# FULL SIGN-OFF
# Both levels from a clean checkout to GDS, the top on the routed partition's views, then
# the sign-off command on each level in full and the project's own checks. The
# partition's sign-off runs on fewer cores beside the top's flow. Every step runs, and the
# target fails at the end if any step failed. The partition's strict antenna reading runs
# beside the top's flow, and the top's strict reading and the decks on its block edges
# after its sign-off. SIGNOFF_FLAGS passes --record to both sign-off runs. The command
# takes --release only in a run without --record, so the release bars are applied by
# `make release` on the same build.
SIGNOFF_OUT = build/signoff
SIGNOFF_PAIR_CORES ?= 6
SIGNOFF_FLAGS ?=

signoff: lock
	$(MAKE) lane_pair-final-views
	$(MAKE) lane_pair-fill
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run signoff/hstx_lane_pair.toml -j $(SIGNOFF_PAIR_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/hstx_lane_pair \
	  > $(SIGNOFF_OUT)/hstx_lane_pair.log 2>&1 & pair=$$!; \
	$(MAKE) lane_pair-antenna-strict SIGNOFF_CORES=2 > $(SIGNOFF_OUT)/lane_pair_antenna_strict.log 2>&1 & antenna=$$!; \
	{ $(MAKE) top-eco && $(MAKE) top-fill; } || status=1; \
	wait $$pair || status=1; \
	tail -n 3 $(SIGNOFF_OUT)/hstx_lane_pair.log; \
	wait $$antenna || { echo "signoff: lane_pair-antenna-strict FAIL"; status=1; }; \
	tail -n 1 $(SIGNOFF_OUT)/lane_pair_antenna_strict.log; \
	signoff run signoff/hstx_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/hstx_top || status=1; \
	for check in reset-reach xcheck-final scan-shift-final mbist-netlist flat-timing lane_pair-physical top-physical \
	  top-antenna-strict top-edge-drc; do \
	  $(MAKE) $$check || { echo "signoff: $$check FAIL"; status=1; }; \
	done; \
	exit $$status

# MUTANT PROOFS
# Sequential equivalence of the mutants that no port can show, and the bad inputs that must
# come out different.
mutant-proofs:
	bash scripts/mutant_proofs.sh build/mutant_proofs

# MORE RANDOM STARTS
# The final netlists' gate simulation, as the sign-off command built it in make signoff,
# from seeds SEED_FIRST to SEED_LAST beyond the three that the command draws.
SEED_FIRST ?= 4
SEED_LAST ?= 23

gatesim-seeds:
	status=0; \
	for level in hstx_lane_pair hstx_top; do \
	  SEEDS_OUT=build/gatesim_seeds/$$level bash scripts/gatesim_seeds.sh $(SIGNOFF_OUT)/$$level/gatesim/final \
	    $(SEED_FIRST) $(SEED_LAST) $(SIGNOFF_CORES) || status=1; \
	done; \
	exit $$status

# RELEASE
# The release bars on both levels, after make signoff on the same build.
release:
	status=0; \
	signoff run signoff/hstx_lane_pair.toml -j $(SIGNOFF_PAIR_CORES) --release --out $(SIGNOFF_OUT)/release_hstx_lane_pair \
	  > $(SIGNOFF_OUT)/release_hstx_lane_pair.log 2>&1 & pair=$$!; \
	signoff run signoff/hstx_top.toml -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/release_hstx_top || status=1; \
	wait $$pair || status=1; \
	tail -n 3 $(SIGNOFF_OUT)/release_hstx_lane_pair.log; \
	exit $$status

# RELEASE MANIFEST
# Digests of each level's final netlists, DEF, filled GDS, base layers and hand-off views,
# after make signoff and make handoff. Two builds of one commit must give the same file.
MANIFEST ?= build/release_manifest.txt

manifest:
	$(PYTHON) scripts/release_manifest.py write build $(MANIFEST)

# LAYOUT PICTURE
# The README's picture of the merged, filled top GDS.
layout-image:
	$(PYTHON_EXE) scripts/gds_image.py build/hstx_top/results/ihp-sg13g2/hstx_top/eco/6_final_filled.gds \
	  runs/hstx_top_merged.png --width 800

clean:
	rm -rf build/*
