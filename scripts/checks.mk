# NETLIST SIMULATION CHECKS
NETSIM = build/netsim
LANE_PAIR_REPORTS = $(LANE_PAIR_WORK)/reports/ihp-sg13g2/hstx_lane_pair/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/hstx_top/base
LANE_PAIR_NETLIST = $(NETSIM)/hstx_lane_pair_place.v
TOP_NETLIST = $(NETSIM)/hstx_top_place.v

.PHONY: xcheck scan-shift

$(LANE_PAIR_RESULTS)/3_place.odb:
	$(MAKE) lane_pair-place

$(TOP_RESULTS)/3_place.odb:
	$(MAKE) top-place

$(LANE_PAIR_NETLIST): $(LANE_PAIR_RESULTS)/3_place.odb
	mkdir -p $(NETSIM)
	NETLIST_ODB=$< NETLIST_FILE=$@ openroad -no_init -no_splash -exit scripts/write_netlist.tcl

$(TOP_NETLIST): $(TOP_RESULTS)/3_place.odb
	mkdir -p $(NETSIM)
	NETLIST_ODB=$< NETLIST_FILE=$@ openroad -no_init -no_splash -exit scripts/write_netlist.tcl

xcheck: $(LANE_PAIR_NETLIST) $(TOP_NETLIST)
	bash scripts/xcheck.sh $(LANE_PAIR_NETLIST) $(TOP_NETLIST) $(NETSIM)

# Both levels run even when the first one fails.
scan-shift: $(LANE_PAIR_NETLIST) $(TOP_NETLIST)
	status=0; \
	$(PYTHON) scripts/scan_shift.py --level pair --netlist $(LANE_PAIR_NETLIST) \
	  --report $(LANE_PAIR_REPORTS)/2_scan_chains.txt --work $(NETSIM) || status=1; \
	$(PYTHON) scripts/scan_shift.py --level top --netlist $(TOP_NETLIST) --pair-netlist $(LANE_PAIR_NETLIST) \
	  --report $(TOP_REPORTS)/2_scan_chains.txt --work $(NETSIM) || status=1; \
	exit $$status

# PHYSICAL TARGETS
# The final databases are not built from here, so a missing one fails the check.
.PHONY: lane_pair-physical top-physical physical-cases

lane_pair-physical:
	openroad -python -no_splash -exit scripts/check_physical.py --level pair --stage final \
	  --odb $(LANE_PAIR_ECO_RESULTS)/6_final.odb

top-physical:
	openroad -python -no_splash -exit scripts/check_physical.py --level top --stage final \
	  --odb $(TOP_ECO_RESULTS)/6_final.odb

physical-cases:
	bash scripts/check_physical_cases.sh

# FINAL NETLISTS
# The finish stage writes these netlists, so neither target starts a flow run, and a
# missing netlist fails the check.
LANE_PAIR_FINAL = $(LANE_PAIR_ECO_RESULTS)/6_final.v
TOP_FINAL = $(TOP_ECO_RESULTS)/6_final.v
NETSIM_FINAL = $(NETSIM)/final

.PHONY: xcheck-final scan-shift-final scan-shift-cases

xcheck-final:
	bash scripts/xcheck.sh $(LANE_PAIR_FINAL) $(TOP_FINAL) $(NETSIM_FINAL)

scan-shift-final:
	status=0; \
	$(PYTHON) scripts/scan_shift.py --level pair --netlist $(LANE_PAIR_FINAL) \
	  --report $(LANE_PAIR_REPORTS)/2_scan_chains.txt --work $(NETSIM_FINAL) || status=1; \
	$(PYTHON) scripts/scan_shift.py --level top --netlist $(TOP_FINAL) --pair-netlist $(LANE_PAIR_FINAL) \
	  --report $(TOP_REPORTS)/2_scan_chains.txt --pair-report $(LANE_PAIR_REPORTS)/2_scan_chains.txt \
	  --work $(NETSIM_FINAL) || status=1; \
	exit $$status

# BAD INPUTS
# Both stand-ins of the partition must fail: the one with an unshifted flop on its own,
# and the one with chain 1 fed from chain 0 inside the top's placed netlist, where it
# breaks partition chains 1, 5, 9 and 13. The stand-ins share one chain report.
NETSIM_CASES = $(NETSIM)/cases

scan-shift-cases: $(TOP_NETLIST)
	mkdir -p $(NETSIM_CASES)
	! $(PYTHON) scripts/scan_shift.py --level pair --netlist tests/cases/scan_pair_unshifted.v \
	  --report tests/cases/scan_pair_unshifted_chains.txt --work $(NETSIM_CASES) > $(NETSIM_CASES)/pair.log
	grep -qx "scan_shift: pair chain 2 length 3 compared 72 mismatches 36 FAIL" $(NETSIM_CASES)/pair.log
	! $(PYTHON) scripts/scan_shift.py --level top --netlist $(TOP_NETLIST) --report $(TOP_REPORTS)/2_scan_chains.txt \
	  --pair-netlist tests/cases/scan_pair_crossed.v --pair-report tests/cases/scan_pair_unshifted_chains.txt \
	  --work $(NETSIM_CASES) > $(NETSIM_CASES)/top.log
	test $$(grep -c "in u_pair[0-3] stops at net scan_in_0 of hstx_lane_pair" $(NETSIM_CASES)/top.log) -eq 4
	test $$(grep -c "^scan_shift: top pair chain [0-9]* length 3 .* FAIL$$" $(NETSIM_CASES)/top.log) -eq 4
	@echo "scan-shift-cases: both stand-ins fail as expected"

# MBIST SIMULATION
# March C- over all 18 macros of the final netlists at speed, once with good macros and
# once for each stuck read data bit in tests/cases/mbist_*.txt. The target does not build
# the netlists: a missing one fails the check.
LANE_PAIR_FINAL_NETLIST = $(LANE_PAIR_ECO_RESULTS)/6_final.v
TOP_FINAL_NETLIST = $(TOP_ECO_RESULTS)/6_final.v
MBIST_SIM = build/mbist_sim

.PHONY: mbist-netlist

mbist-netlist:
	bash scripts/mbist_sim.sh $(LANE_PAIR_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(MBIST_SIM)

# FLAT TIMING
# The top with its four partition copies, timed as one netlist on the sign-off outputs of
# both levels. Nothing is built from here, so a missing output fails the check.
FLAT_TOP_OUT = build/signoff/hstx_top
FLAT_PAIR_OUT = build/signoff/hstx_lane_pair
FLAT_WORK = build/flat_timing

.PHONY: flat-timing flat-timing-cases

flat-timing:
	bash scripts/flat_timing.sh --top-out $(FLAT_TOP_OUT) --pair-out $(FLAT_PAIR_OUT) --work $(FLAT_WORK)

flat-timing-cases:
	bash tests/cases/flat_timing_cases.sh --top-out $(FLAT_TOP_OUT) --pair-out $(FLAT_PAIR_OUT) \
	  --work $(FLAT_WORK)/cases

# GDS FILL
# Fills a small synthetic top and checks the result, then checks that tampered copies
# (Activ fill in a cell, fill inside a block, fill too close or too wide, a changed
# original) are caught. KLayout's Python is needed, so a missing one fails the check.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
FILL_WORK = build/fill

.PHONY: fill-gds-check

fill-gds-check:
	@test -n "$(KLAYOUT_PYTHON)" || { echo "fill-gds-check: no KLayout Python, set PYTHON_EXE"; exit 1; }
	$(KLAYOUT_PYTHON) tests/cases/fill_gds_cases.py --work $(FILL_WORK)/cases
