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
# the top's through its lanes
SCAN_OUT = build/scan
SCAN_NETLISTS_lane = build/cdd_lane/final/cdd_lane.v
SCAN_NETLISTS_top = build/cdd_top/final/cdd_top.v build/cdd_lane/final/cdd_lane.v

scan-shift-%: final-%
	@echo "scan shift: cdd_$* routed netlist"
	@python3 tests/scan/make_filelist.py --top cdd_$* --netlist $(SCAN_NETLISTS_$*) \
	  --chains build/cdd_$*/scan/chains.txt --out $(SCAN_OUT)/$* > $(SCAN_OUT)-$*.log 2>&1 \
	  || { cat $(SCAN_OUT)-$*.log; exit 1; }
	@$(SIM) sim --threads $(SIM_THREADS) -f $(SCAN_OUT)/$*/scan.f --top scan_shift_tb --seed $(SIM_SEED) \
	  > $(SCAN_OUT)/$*/scan.log 2>&1; status=$$?; \
	  grep -E "^scan:" $(SCAN_OUT)/$*/scan.log | tail -n 24; tail -n 1 $(SCAN_OUT)/$*/scan.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SCAN_OUT)/$*/scan.log)" = "SCAN PASS" ]

scan-shift: scan-shift-lane scan-shift-top

.PHONY: scan-shift
