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

# Flat timing of the top with its lanes, one corner and mode a session
FLAT_CORNERS := slow fast
FLAT_MODES := func shift
FLAT_OUT := $(CHECKS_OUT)/flat_timing

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    part=$(FLAT_OUT)/$${corner}_$$mode; \
	    rm -f $$part.txt; \
	    echo "flat timing: $$corner corner, $$mode mode"; \
	    cd $(CHECKS_ROOT) && env CORNER=$$corner MODE=$$mode REPORT=$$part.txt \
	      $(CHECKS_PIN) $(TIMING_RUN) scripts/flat_timing.tcl > $$part.log 2>&1 || status=1; \
	    test -s $$part.txt || echo "$$corner $$mode: FAIL, the session ended without a result, see $$part.log" > $$part.txt; \
	    tail -1 $$part.txt; \
	  done; \
	done; \
	cat $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_OUT)/$(corner)_$(mode).txt)) \
	  > $(CHECKS_OUT)/flat_timing.txt; \
	echo "flat timing: $$([ $$status = 0 ] && echo PASS || echo FAIL), report in $(CHECKS_OUT)/flat_timing.txt"; \
	exit $$status

# IR drop maps from a sign-off run of the top
IR_RUN ?= $(CHECKS_ROOT)/build/signoff/cdd_top

ir-maps:
	cd $(CHECKS_ROOT) && $(CHECKS_PIN) $(CHECKS_PYTHON) scripts/ir_map.py --signoff-out $(IR_RUN) --dest $(CHECKS_OUT)/ir

# Threshold mix, utilization, channels and clock of each level. The top's
# clock report also reads the flat timing run.
figures-lane:
	cd $(CHECKS_ROOT) && $(CHECKS_PIN) $(CHECKS_PYTHON) scripts/design_figures.py lane \
	  --timing-tool "$(TIMING_RUN)" --dest $(CHECKS_OUT)/figures

figures-top:
	cd $(CHECKS_ROOT) && $(CHECKS_PIN) $(CHECKS_PYTHON) scripts/design_figures.py top \
	  --timing-tool "$(TIMING_RUN)" --dest $(CHECKS_OUT)/figures

.PHONY: flat-timing ir-maps figures-lane figures-top

# Split of the top's IR drop along its path to each lane, from a sign-off run's IR files
IR_PATH_DIR ?= $(IR_RUN)/ir
IR_PATH_ARGS ?=

ir-path:
	cd $(CHECKS_ROOT) && $(CHECKS_PIN) $(CHECKS_PYTHON) scripts/ir_path.py --ir $(IR_PATH_DIR) \
	  --report $(CHECKS_OUT)/ir_path.txt $(IR_PATH_ARGS)

.PHONY: ir-path

# Memory access rates and power at the workload, from the whole sign-off
# runs of both levels, as the table in doc/plan.rst
memory-power:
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
