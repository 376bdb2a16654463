# Checks beyond the sign-off command

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_OUT := $(CHECKS_ROOT)/build/checks
CHECKS_CPUS ?= 8-11
CHECKS_PIN = $(if $(CHECKS_CPUS),taskset -c $(CHECKS_CPUS))
CHECKS_THREADS ?= $(or $(TOOL_THREADS),4)
CHECKS_PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Timing sessions take OpenROAD's Tcl. sta 3.1.0 leaves the flops behind a
# clock gate whose test enable is held at 1 untimed in shift mode, so it
# cannot stand in for the layout tool's timer here.
TIMING_TOOL ?= $(or $(PLACE_AND_ROUTE),openroad)
TIMING_RUN = $(TIMING_TOOL) -no_init -exit -threads $(CHECKS_THREADS)

# Final files of the levels that the checks read
LANE_FINAL ?= $(CHECKS_ROOT)/build/cdd_lane/final
TOP_FINAL ?= $(CHECKS_ROOT)/build/cdd_top/final

# Flat timing of the top with its lanes, one corner and mode a session:
# $(call flat_timing,OUT,LANE_FINAL,TOP_FINAL)
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_INPUTS = $1/cdd_lane.v $1/cdd_lane.spef $2/cdd_top.v $2/cdd_top.spef

define flat_timing
	@mkdir -p $1/flat_timing
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    part=$1/flat_timing/$${corner}_$$mode; \
	    rm -f $$part.txt; \
	    echo "flat timing: $$corner corner, $$mode mode"; \
	    cd $(CHECKS_ROOT) && env CORNER=$$corner MODE=$$mode REPORT=$$part.txt LANE_FINAL=$2 TOP_FINAL=$3 \
	      $(CHECKS_PIN) $(TIMING_RUN) scripts/flat_timing.tcl > $$part.log 2>&1 || status=1; \
	    test -s $$part.txt || echo "$$corner $$mode: FAIL, the session ended without a result, see $$part.log" > $$part.txt; \
	    tail -1 $$part.txt; \
	  done; \
	done; \
	cat $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$1/flat_timing/$(corner)_$(mode).txt)) \
	  > $1/flat_timing.txt; \
	echo "flat timing: $$([ $$status = 0 ] && echo PASS || echo FAIL), report in $1/flat_timing.txt"; \
	exit $$status
endef

flat-timing: $(call FLAT_INPUTS,$(LANE_FINAL),$(TOP_FINAL))
	$(call flat_timing,$(CHECKS_OUT),$(LANE_FINAL),$(TOP_FINAL))

# The target that writes the whole sign-off runs that some checks read. Set
# it empty to read runs that are already there.
SIGNOFF_RUNS ?= signoff-top

# IR drop maps from a whole sign-off run of the top
IR_RUN ?= $(CHECKS_ROOT)/build/signoff/cdd_top

ir-maps: $(SIGNOFF_RUNS) $(TOP_FINAL)/cdd_top.def $(LANE_VIEWS)/cdd_lane.lef
	cd $(CHECKS_ROOT) && $(CHECKS_PIN) $(CHECKS_PYTHON) scripts/ir_map.py --signoff-out $(IR_RUN) \
	  --def $(TOP_FINAL)/cdd_top.def --lane-lef $(LANE_VIEWS)/cdd_lane.lef --dest $(CHECKS_OUT)/ir

# Threshold mix, utilization, channels and clock of a level. The top's clock
# report also reads the flat timing run:
# $(call design_figures,LEVEL,OUT,LANE_FINAL,TOP_FINAL,LANE_VIEWS)
define design_figures
	cd $(CHECKS_ROOT) && $(CHECKS_PIN) $(CHECKS_PYTHON) scripts/design_figures.py $1 \
	  --final $(if $(filter lane,$1),$3,$4) --lane-final $3 --lane-views $5 --flat-timing $2/flat_timing \
	  --timing-tool "$(TIMING_RUN)" --dest $2/figures
endef

figures-lane: $(LANE_FINAL)/cdd_lane.def $(LANE_FINAL)/cdd_lane.v $(LANE_FINAL)/cdd_lane.spef
	$(call design_figures,lane,$(CHECKS_OUT),$(LANE_FINAL),$(TOP_FINAL),$(LANE_VIEWS))

figures-top: flat-timing $(TOP_FINAL)/cdd_top.def $(call FLAT_INPUTS,$(LANE_FINAL),$(TOP_FINAL)) $(PNR_VIEW_FILES_top)
	$(call design_figures,top,$(CHECKS_OUT),$(LANE_FINAL),$(TOP_FINAL),$(LANE_VIEWS))

.PHONY: flat-timing ir-maps figures-lane figures-top

# Split of the top's IR drop along its path to each lane, from a sign-off run's IR files
IR_PATH_DIR ?= $(IR_RUN)/ir
IR_PATH_ARGS ?=

ir-path: $(SIGNOFF_RUNS)
	cd $(CHECKS_ROOT) && $(CHECKS_PIN) $(CHECKS_PYTHON) scripts/ir_path.py --ir $(IR_PATH_DIR) \
	  --report $(CHECKS_OUT)/ir_path.txt $(IR_PATH_ARGS)

.PHONY: ir-path

# Memory access rates and power at the workload, from the whole sign-off
# runs of both levels, as the table in doc/plan.rst
memory-power: $(SIGNOFF_RUNS)
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/memory_power.py --rst \
	  build/signoff/cdd_lane build/signoff/cdd_top

.PHONY: memory-power

# Cells, layout additions and workload power by unit, from each level's
# netlists and the output of its power check. Run the lane's check with lvs,
# which records its GDS, or the top's check does not find the lane's power:
#   signoff run signoff/cdd_lane.toml --only power,lvs --out build/power-lane
#   signoff run signoff/cdd_top.toml --only power --out build/power-top
UNIT_TABLE_BUILD ?= build
UNIT_TABLE_POWER ?= build/power-{level}
UNIT_TABLE_SOURCE ?= the databases in $(UNIT_TABLE_BUILD)
UNIT_TABLE_RELEASE ?=

unit-table:
	cd $(CHECKS_ROOT) && $(CHECKS_PIN) $(CHECKS_PYTHON) scripts/unit_table.py --build $(UNIT_TABLE_BUILD) \
	  --power '$(UNIT_TABLE_POWER)' --source '$(UNIT_TABLE_SOURCE)' \
	  $(if $(UNIT_TABLE_RELEASE),--release $(UNIT_TABLE_RELEASE)) --output build/unit_table.rst

.PHONY: unit-table
