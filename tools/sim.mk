# Simulator command and bench recipes

SIM = poppy
SIM_SEED ?= 1
SIM_THREADS ?= 2
SIM_PERIOD_NS ?= 0.88889
BENCH_LIST ?= tb/cdd_tb.f
LANE_BENCH_LIST ?= tb/lane_tb.f
SIM_RUN = $(SIM) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -f $(BENCH_LIST) --top cdd_tb --seed $(SIM_SEED)
SIM_OUT = build/bench/sim
BENCH_TESTS = workload core_reset fabric_reset stalls saturate fft_overflow fold apply seeds span_align format

.PHONY: bench lane-bench

# Run one bench test, for example make bench-stalls
bench-%:
	@mkdir -p $(SIM_OUT)
	@echo "bench: $*"
	@$(SIM_RUN) +test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_OUT)/$*.log 2>&1; status=$$?; \
	  tail -n 2 $(SIM_OUT)/$*.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_OUT)/$*.log)" = "BENCH PASS" ]

# Run every bench test
bench: $(addprefix bench-,$(BENCH_TESTS))

# Run the lane's own bench
lane-bench:
	@mkdir -p $(SIM_OUT)
	@echo "bench: lane"
	@$(SIM) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -f $(LANE_BENCH_LIST) --top lane_tb --seed $(SIM_SEED) \
	  +test=lane > $(SIM_OUT)/lane.log 2>&1; status=$$?; \
	  tail -n 2 $(SIM_OUT)/lane.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_OUT)/lane.log)" = "BENCH PASS" ]

# Unit benches: file list tests/*/<name>.f, bench <name>_tb
UNIT_BENCHES = fft_engine fft_rotator_w16 fft_rotator_w16_rounding output_buffer cdd_lane fold_engine config xcheck
UNIT_OUT = build/unit

unit-%:
	@mkdir -p $(UNIT_OUT)
	@echo "unit: $*"
	@list=$$(ls tests/*/$*.f) && $(SIM) sim --threads $(SIM_THREADS) -f $$list --top $*_tb --seed $(SIM_SEED) \
	  > $(UNIT_OUT)/$*.log 2>&1; status=$$?; \
	  tail -n 1 $(UNIT_OUT)/$*.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(UNIT_OUT)/$*.log | grep -q "PASS$$"

unit: $(addprefix unit-,$(UNIT_BENCHES))

# Unit benches against the top's surviving mutants: each must fail on its mutant and pass on the RTL
.PHONY: mutant-tests
mutant-tests:
	@SIM=$(SIM) SIM_THREADS=$(SIM_THREADS) SIM_SEED=$(SIM_SEED) bash tools/sim/mutant_tests.sh

# Scan shift test of a routed netlist at 100 MHz: every chain of the level,
# the top's through its lanes:
# $(call SCAN_SHIFT,TARGET,DESIGN,NETLISTS,CHAINS,OUT), the level's own netlist first
SCAN_OUT = build/scan

define SCAN_SHIFT
$1: $3 $4
	@echo "scan shift: $2 from $3"
	@mkdir -p $5
	@python3 tests/scan/make_filelist.py --top $2 --netlist $3 --chains $4 --out $5 > $5/filelist.log 2>&1 \
	  || { cat $5/filelist.log; exit 1; }
	@$(SIM) sim --threads $(SIM_THREADS) -f $5/scan.f --top scan_shift_tb --seed $(SIM_SEED) \
	  > $5/scan.log 2>&1; status=$$$$?; \
	  grep -E "^scan:" $5/scan.log | tail -n 24; tail -n 1 $5/scan.log; \
	  [ $$$$status -eq 0 ] && [ "$$$$(tail -n 1 $5/scan.log)" = "SCAN PASS" ]

.PHONY: $1
endef

$(eval $(call SCAN_SHIFT,scan-shift-lane,cdd_lane,$(PNR_OUT_lane)/final/cdd_lane.v,$(PNR_OUT_lane)/scan/chains.txt,$(SCAN_OUT)/lane))
$(eval $(call SCAN_SHIFT,scan-shift-top,cdd_top,$(PNR_OUT_top)/final/cdd_top.v $(PNR_OUT_lane)/final/cdd_lane.v,$(PNR_OUT_top)/scan/chains.txt,$(SCAN_OUT)/top))

scan-shift: scan-shift-lane scan-shift-top

# The ECO'd netlists on the base's chains, which the spare flops stay off
$(eval $(call SCAN_SHIFT,eco-scan-shift-lane,cdd_lane,$(ECO_NETLISTS_lane),$(ECO_BASE_DIR)/cdd_lane/scan/chains.txt,$(ECO_CHECKS_OUT)/scan/lane))
$(eval $(call SCAN_SHIFT,eco-scan-shift-top,cdd_top,$(ECO_NETLISTS_top),$(ECO_BASE_DIR)/cdd_top/scan/chains.txt,$(ECO_CHECKS_OUT)/scan/top))

eco-scan-shift: eco-scan-shift-lane eco-scan-shift-top

.PHONY: scan-shift eco-scan-shift

# Four-state reset check of a top netlist with four copies of a lane netlist
XCHECK_TOP_NETLIST ?= build/cdd_top/final/cdd_top.v
XCHECK_LANE_NETLIST ?= build/cdd_lane/final/cdd_lane.v
XCHECK_OUT ?= build/xcheck/netlist

xcheck-netlist:
	@echo "xcheck: $(XCHECK_TOP_NETLIST) with $(XCHECK_LANE_NETLIST)"
	@mkdir -p $(XCHECK_OUT)
	@python3 tests/xcheck/make_filelist.py --top-netlist $(XCHECK_TOP_NETLIST) \
	  --lane-netlist $(XCHECK_LANE_NETLIST) --out $(XCHECK_OUT) > $(XCHECK_OUT)/filelist.log 2>&1 \
	  || { cat $(XCHECK_OUT)/filelist.log; echo "XCHECK FAIL"; exit 1; }
	@start=$$(date +%s); \
	  $(SIM) sim --threads $(SIM_THREADS) -f $(XCHECK_OUT)/xcheck.f --top xcheck_tb --seed $(SIM_SEED) \
	  +scan_stitched > $(XCHECK_OUT)/xcheck.log 2>&1; status=$$?; \
	  grep -E "^xcheck:" $(XCHECK_OUT)/xcheck.log | tail -n 24; \
	  echo "xcheck: compiled and simulated in $$(( $$(date +%s) - start )) s"; \
	  grep -xE "XCHECK (PASS|FAIL)" $(XCHECK_OUT)/xcheck.log || tail -n 5 $(XCHECK_OUT)/xcheck.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(XCHECK_OUT)/xcheck.log)" = "XCHECK PASS" ]

.PHONY: xcheck-netlist

# The four-state reset check of the ECO'd top with its ECO'd lane
eco-xcheck: $(ECO_NETLISTS_top)
	@$(MAKE) --no-print-directory xcheck-netlist XCHECK_TOP_NETLIST=$(word 1,$(ECO_NETLISTS_top)) \
	  XCHECK_LANE_NETLIST=$(word 2,$(ECO_NETLISTS_top)) XCHECK_OUT=$(ECO_CHECKS_OUT)/xcheck

ECO_NETLIST_CHECKS += eco-xcheck

.PHONY: eco-xcheck

# CLEAR benches on a copy of the RTL laid out as rtl/ (CLEAR_RTL), for example
# make clear-bench CLEAR_RTL=build/eco/top-clear/rtl. CLEAR_RELEASE=1.2 checks
# the commands by release 1.2's rule.
CLEAR_RTL ?= rtl
CLEAR_RELEASE ?= 1.3
CLEAR_OUT = build/clear/$(subst /,_,$(patsubst %/,%,$(CLEAR_RTL)))
CLEAR_TESTS = running edge core_reset commands
CLEAR_LANE_TESTS = edge commands

.PHONY: clear-bench clear-lane-bench FORCE_CLEAR_LIST

# File lists with rtl/ taken from CLEAR_RTL
$(CLEAR_OUT)/clear_tb.f $(CLEAR_OUT)/clear_lane_tb.f: $(CLEAR_OUT)/%.f: tests/clear/%.f FORCE_CLEAR_LIST
	@mkdir -p $(@D)
	@test -f $(CLEAR_RTL)/files_top.f || { echo "clear bench: no $(CLEAR_RTL)/files_top.f"; exit 1; }
	@sed 's,^\(-f \)\?rtl/,\1$(patsubst %/,%,$(CLEAR_RTL))/,' $< > $@.new && \
	  { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# Run one test of either bench: $1 bench, $2 test, $3 log name
define CLEAR_SIM
	@echo "clear bench: $1 $2 on $(CLEAR_RTL), release $(CLEAR_RELEASE) rules"
	@start=$$(date +%s); \
	  $(SIM) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -f $(CLEAR_OUT)/$1.f --top $1 --seed $(SIM_SEED) \
	  +test=$2 +release=$(CLEAR_RELEASE) +period_ns=$(SIM_PERIOD_NS) > $(CLEAR_OUT)/$3.log 2>&1; status=$$?; \
	  grep -E "^\[[0-9]+\] (PASS|FAIL) " $(CLEAR_OUT)/$3.log | sed 's/^\[[0-9]*\] /  /'; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)$$" $(CLEAR_OUT)/$3.log | tail -n 1); \
	  echo "  $${verdict:-no verdict} in $$(( $$(date +%s) - start )) s, log $(CLEAR_OUT)/$3.log"; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(CLEAR_OUT)/$3.log)" = "BENCH PASS" ]
endef

clear-bench-%: $(CLEAR_OUT)/clear_tb.f
	$(call CLEAR_SIM,clear_tb,$*,$*)

clear-lane-bench-%: $(CLEAR_OUT)/clear_lane_tb.f
	$(call CLEAR_SIM,clear_lane_tb,$*,lane_$*)

# Run every test, each to its end, and fail if any failed
clear-bench:
	@failed=0; for test in $(CLEAR_TESTS); do $(MAKE) --no-print-directory clear-bench-$$test || failed=1; done; \
	  exit $$failed

clear-lane-bench:
	@failed=0; for test in $(CLEAR_LANE_TESTS); do $(MAKE) --no-print-directory clear-lane-bench-$$test || failed=1; done; \
	  exit $$failed

# CLEAR benches of netlists: the top's with its lane's, and the lane's alone
CLEAR_TOP_NETLIST ?= build/cdd_top/final/cdd_top.v
CLEAR_LANE_NETLIST ?= build/cdd_lane/final/cdd_lane.v
CLEAR_NETLIST_OUT ?= build/clear/netlist

define CLEAR_NETLIST_SIM
	@failed=0; for test in $3; do \
	  echo "clear bench: $1 $$test on netlists"; \
	  start=$$(date +%s); \
	  $(SIM) sim --threads $(SIM_THREADS) -f $(CLEAR_NETLIST_OUT)/$1.f --top $1 --seed $(SIM_SEED) \
	    +test=$$test +release=$(CLEAR_RELEASE) +period_ns=$(SIM_PERIOD_NS) > $(CLEAR_NETLIST_OUT)/$2$$test.log 2>&1; \
	  status=$$?; verdict=$$(grep -E "^BENCH (PASS|FAIL)$$" $(CLEAR_NETLIST_OUT)/$2$$test.log | tail -n 1); \
	  echo "  $${verdict:-no verdict} in $$(( $$(date +%s) - start )) s, log $(CLEAR_NETLIST_OUT)/$2$$test.log"; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(CLEAR_NETLIST_OUT)/$2$$test.log)" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
endef

clear-bench-netlist:
	@mkdir -p $(CLEAR_NETLIST_OUT)
	@python3 tests/xcheck/make_filelist.py --top-netlist $(CLEAR_TOP_NETLIST) --lane-netlist $(CLEAR_LANE_NETLIST) \
	  --bench tests/clear/clear_tb.sv --name clear_tb.f --out $(CLEAR_NETLIST_OUT) > $(CLEAR_NETLIST_OUT)/filelist.log 2>&1 \
	  || { cat $(CLEAR_NETLIST_OUT)/filelist.log; echo "BENCH FAIL"; exit 1; }
	$(call CLEAR_NETLIST_SIM,clear_tb,,$(CLEAR_TESTS))

clear-lane-bench-netlist:
	@mkdir -p $(CLEAR_NETLIST_OUT)
	@python3 tests/xcheck/make_filelist.py --lane-netlist $(CLEAR_LANE_NETLIST) \
	  --bench tests/clear/clear_lane_tb.sv --name clear_lane_tb.f --out $(CLEAR_NETLIST_OUT) > $(CLEAR_NETLIST_OUT)/filelist_lane.log 2>&1 \
	  || { cat $(CLEAR_NETLIST_OUT)/filelist_lane.log; echo "BENCH FAIL"; exit 1; }
	$(call CLEAR_NETLIST_SIM,clear_lane_tb,lane_,$(CLEAR_LANE_TESTS))

.PHONY: clear-bench-netlist clear-lane-bench-netlist

# The CLEAR benches of the release change, on its patched RTL and on the ECO'd netlists
eco-clear-bench: $(ECO_DIR_top)/rtl/files_top.f
	@$(MAKE) --no-print-directory clear-bench clear-lane-bench CLEAR_RTL=$(ECO_DIR_top)/rtl

eco-clear-netlist: $(ECO_NETLISTS_top)
	@$(MAKE) --no-print-directory clear-bench-netlist clear-lane-bench-netlist \
	  CLEAR_TOP_NETLIST=$(word 1,$(ECO_NETLISTS_top)) CLEAR_LANE_NETLIST=$(word 2,$(ECO_NETLISTS_top)) \
	  CLEAR_NETLIST_OUT=$(ECO_CHECKS_OUT)/clear

ECO_BENCHES += eco-clear-bench
ECO_NETLIST_CHECKS += eco-clear-netlist

.PHONY: eco-clear-bench eco-clear-netlist

# Reset benches on a copy of the RTL laid out as rtl/ (RESETS_RTL), for example
# make reset-bench RESETS_RTL=build/resets/rtl-before
RESETS_RTL ?= rtl
RESETS_DIR = $(patsubst %/,%,$(RESETS_RTL))
RESETS_OUT = build/resets/$(subst /,_,$(RESETS_DIR))
RESETS_TESTS = power_up core_edge fabric_edge core_short

.PHONY: reset-bench FORCE_RESETS_LIST

# File list with rtl/ taken from RESETS_RTL. The copy's files_top.f is
# inlined, because a copy made from git still names its sources under rtl/.
$(RESETS_OUT)/resets_tb.f: tests/resets/resets_tb.f FORCE_RESETS_LIST
	@mkdir -p $(@D)
	@test -f $(RESETS_DIR)/files_top.f || { echo "reset bench: no $(RESETS_DIR)/files_top.f"; exit 1; }
	@sed -e '\,^-f rtl/files_top\.f$$,{r $(RESETS_DIR)/files_top.f' -e 'd}' $< | sed 's,^rtl/,$(RESETS_DIR)/,' > $@.new && \
	  { cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

reset-bench-%: $(RESETS_OUT)/resets_tb.f
	@echo "reset bench: $* on $(RESETS_RTL)"
	@start=$$(date +%s); \
	  $(SIM) sim --threads $(SIM_THREADS) --timescale 1ns/1ps -f $(RESETS_OUT)/resets_tb.f --top resets_tb --seed $(SIM_SEED) \
	  +test=$* +period_ns=$(SIM_PERIOD_NS) > $(RESETS_OUT)/$*.log 2>&1; status=$$?; \
	  grep -E "^\[[0-9]+\] (PASS|FAIL) " $(RESETS_OUT)/$*.log | sed 's/^\[[0-9]*\] /  /'; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)$$" $(RESETS_OUT)/$*.log | tail -n 1); \
	  echo "  $${verdict:-no verdict} in $$(( $$(date +%s) - start )) s, log $(RESETS_OUT)/$*.log"; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(RESETS_OUT)/$*.log)" = "BENCH PASS" ]

# Run every test, each to its end, and fail if any failed
reset-bench:
	@failed=0; for test in $(RESETS_TESTS); do $(MAKE) --no-print-directory reset-bench-$$test || failed=1; done; \
	  exit $$failed

# Reset benches on the routed netlists, the top's with its lane's
RESETS_TOP_NETLIST ?= $(PNR_OUT_top)/final/cdd_top.v
RESETS_LANE_NETLIST ?= $(PNR_OUT_lane)/final/cdd_lane.v
RESETS_NETLIST_OUT ?= build/resets/netlist

reset-bench-netlist: $(RESETS_TOP_NETLIST) $(RESETS_LANE_NETLIST)
	@mkdir -p $(RESETS_NETLIST_OUT)
	@python3 tests/xcheck/make_filelist.py --top-netlist $(RESETS_TOP_NETLIST) --lane-netlist $(RESETS_LANE_NETLIST) \
	  --bench tests/resets/resets_tb.sv --name resets_tb.f --out $(RESETS_NETLIST_OUT) > $(RESETS_NETLIST_OUT)/filelist.log 2>&1 \
	  || { cat $(RESETS_NETLIST_OUT)/filelist.log; echo "BENCH FAIL"; exit 1; }
	@failed=0; for test in $(RESETS_TESTS); do \
	  echo "reset bench: $$test on netlists"; \
	  start=$$(date +%s); \
	  $(SIM) sim --threads $(SIM_THREADS) -f $(RESETS_NETLIST_OUT)/resets_tb.f --top resets_tb --seed $(SIM_SEED) \
	    +test=$$test +period_ns=$(SIM_PERIOD_NS) > $(RESETS_NETLIST_OUT)/$$test.log 2>&1; \
	  status=$$?; grep -E "^\[[0-9]+\] (PASS|FAIL) " $(RESETS_NETLIST_OUT)/$$test.log | sed 's/^\[[0-9]*\] /  /'; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)$$" $(RESETS_NETLIST_OUT)/$$test.log | tail -n 1); \
	  echo "  $${verdict:-no verdict} in $$(( $$(date +%s) - start )) s, log $(RESETS_NETLIST_OUT)/$$test.log"; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(RESETS_NETLIST_OUT)/$$test.log)" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

.PHONY: reset-bench-netlist
