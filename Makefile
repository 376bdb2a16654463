# Vegreville-CDD build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include mk/synth.mk
include mk/pnr.mk
include mk/checks.mk
include mk/eco.mk
-include tools/sim.mk

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT = build/signoff-runs
# --record renews runs/signoff.csv from a whole run
SIGNOFF_FLAGS ?=

.PHONY: help test model-check cases unit signoff-function-lane signoff-function-top \
        signoff-early-lane signoff-early-top signoff signoff-lane signoff-top project-checks \
        eco-signoff eco-signoff-lane eco-signoff-top eco-checks

help:
	@echo "make test                  continuous integration steps (scripts/ci.py)"
	@echo "make model-check           reference model self-check"
	@echo "make cases                 regenerate the testbench cases from the model"
	@echo "make unit                  unit benches"
	@echo "make clear-bench CLEAR_RTL=DIR  CLEAR benches of release 1.3 on a copy of rtl/ (also clear-lane-bench)"
	@echo "make synth-lane place-lane synthesis and placement of the lane"
	@echo "make signoff-function-lane sign-off of lock, design, bench, coverage and mutants (also -top)"
	@echo "make signoff-early-lane    early sign-off of constraints and taps (also -top)"
	@echo "make signoff               both levels to GDS, the whole sign-off and the project's checks"
	@echo "make reset-bench           reset benches of the ports and the crossing"
	@echo "make handoff               GDS, LEF, Liberty, netlist, SPEF and SDC of both levels"
	@echo "make scan-shift            scan shift test of the routed netlists"
	@echo "make xcheck-netlist        four-state reset check of the routed netlists"
	@echo "make eco-lane ECO=eco/N.patch  metal-only ECO of the routed lane on its spares (also -top)"
	@echo "make eco-checks            the project's checks of the ECO'd layouts"

# Continuous integration
test:
	python3 scripts/ci.py

# Reference model and testbench cases
model-check:
	python3 model/check_model.py

cases:
	python3 model/make_cases.py
	python3 tests/unit/gen_fft_vectors.py
	python3 tests/clear/make_cases.py

# Sign-off of the sources
signoff-function-lane:
	$(SIGNOFF) run signoff/cdd_lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/cdd_lane.function

signoff-function-top:
	$(SIGNOFF) run signoff/cdd_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/cdd_top.function

# Early sign-off of constraints and taps
signoff-early-lane: place-lane
	$(SIGNOFF) run signoff/cdd_lane.toml -j $(SIGNOFF_JOBS) --early build/cdd_lane/placed.def --out $(SIGNOFF_OUT)/cdd_lane.early

signoff-early-top: synth-top
	$(SIGNOFF) run signoff/cdd_top.toml -j $(SIGNOFF_JOBS) --early build/cdd_top/synth/cdd_top.v --out $(SIGNOFF_OUT)/cdd_top.early

# Placed design checks: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies
check-place-%: place-%
	@$(call PNR_RUN,$*,$(PNR_FLOW)/check_place.tcl,$(PNR_OUT_$*)/pnr/check_place.log,DB_IN=$(PNR_OUT_$*)/pnr/7_place.odb); \
	  status=$$?; grep -E "^(PASS|FAIL)|^check_place" $(PNR_OUT_$*)/pnr/check_place.log; exit $$status

# Each level to GDS, the sign-off command one level at a time, then the
# checks that the command does not make
signoff: signoff-lane signoff-top project-checks

signoff-lane: final-lane
	$(SIGNOFF) run signoff/cdd_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cdd_lane

signoff-top: signoff-lane final-top
	$(SIGNOFF) run signoff/cdd_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/cdd_top

project-checks: unit reset-bench reset-bench-netlist scan-shift xcheck-netlist flat-timing ir-maps figures-lane \
  figures-top check-bump-sources

xcheck-netlist: $(PNR_OUT_lane)/final/cdd_lane.v $(PNR_OUT_top)/final/cdd_top.v

# A metal-only ECO of RELEASE_ECO on both levels of release 1.2, its sign-off
# and the checks of the ECO'd layouts. Each ECO checks its base against
# eco/release.sha256, so this runs only where the layout is release 1.2's.
eco-signoff: eco-signoff-lane eco-signoff-top eco-checks

# The top's levels check reads the lane's run, so the lane signs off first.
eco-signoff-lane: $(ECO_DIR_lane)/summary.txt
	$(SIGNOFF) run signoff/cdd_lane.eco.toml -D eco=$(ECO_NAME) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  --out $(ECO_SIGNOFF_lane)

eco-signoff-top: eco-signoff-lane $(ECO_DIR_top)/summary.txt
	$(SIGNOFF) run signoff/cdd_top.eco.toml -D eco=$(ECO_NAME) -D base=$(ECO_BASE) -D lane_run=$(ECO_SIGNOFF_lane) \
	  -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_top)

eco-checks: eco-scan-shift eco-flat-timing eco-ir-maps eco-figures-lane eco-figures-top eco-check-bump-sources \
  $(ECO_NETLIST_CHECKS) $(ECO_BENCHES)

# Prove the placed lane, with its chains stitched, equal to its RTL
LANE_PLACED = build/cdd_lane/placed

$(LANE_PLACED)/cdd_lane.v: $(PNR_OUT_lane)/pnr/8_scan.odb
	@mkdir -p $(@D)
	@$(call PNR_RUN,lane,$(PNR_FLOW)/write_netlist.tcl,$(@D)/write_netlist.log,DB_IN=$< NETLIST_OUT=$(abspath $@))

$(LANE_PLACED)/equivalent: $(LANE_PLACED)/cdd_lane.v $(LANE_SYNTH)/cdd_lane.v $(EQUIVALENCE_SCRIPTS)
	$(call check_layout_equivalence,cdd_lane,build/cdd_lane,clk,placed,$(LANE_FILES),scan_out)

equiv-placed-lane: $(LANE_PLACED)/equivalent

.PHONY: equiv-placed-lane
