# Layout up to global placement

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

PNR ?= $(or $(PLACE_AND_ROUTE),openroad)
PNR_THREADS ?= $(or $(TOOL_THREADS),4)
PNR_FLAGS ?= -exit -no_init -threads $(PNR_THREADS)
PNR_CPUS ?= 0-3
PNR_PIN = $(if $(PNR_CPUS),taskset -c $(PNR_CPUS))
PICTURE_TOOL ?= openroad
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

LANE_NETLIST ?= $(PNR_ROOT)/build/cdd_lane/synth/cdd_lane.v
LANE_SDC ?= $(PNR_ROOT)/constraints/cdd_lane.func.sdc
TOP_NETLIST ?= $(PNR_ROOT)/build/cdd_top/synth/cdd_top.v
TOP_SDC ?= $(PNR_ROOT)/constraints/cdd_top.func.sdc

PNR_FLOW := $(PNR_ROOT)/flow
PNR_COMMON := $(PNR_FLOW)/common.tcl $(PNR_FLOW)/asap7.tcl
PNR_STAMP = $(PYTHON) $(PNR_FLOW)/stamp.py
PNR_CORNERS := slow fast typical
LANE_VIEWS := $(PNR_ROOT)/build/cdd_lane/views

# per level: name, folder, settings, netlist, constraints, block views
PNR_NAME_lane := cdd_lane
PNR_NAME_top := cdd_top
PNR_OUT_lane := $(PNR_ROOT)/build/cdd_lane
PNR_OUT_top := $(PNR_ROOT)/build/cdd_top
PNR_NETLIST_lane = $(LANE_NETLIST)
PNR_NETLIST_top = $(TOP_NETLIST)
PNR_SDC_lane = $(LANE_SDC)
PNR_SDC_top = $(TOP_SDC)
PNR_VIEWS_lane :=
PNR_VIEWS_top := $(LANE_VIEWS)
PNR_VIEW_FILES_lane :=
PNR_VIEW_FILES_top := $(LANE_VIEWS)/cdd_lane.lef $(foreach corner,$(PNR_CORNERS),$(LANE_VIEWS)/cdd_lane_$(corner).lib)

PNR_ENV = FLOW_HOME=$(FLOW_HOME) DESIGN=$(PNR_NAME_$1) SETTINGS=$(PNR_FLOW)/$1/settings.tcl \
  NETLIST=$(PNR_NETLIST_$1) SDC=$(PNR_SDC_$1) BLOCK_VIEWS=$(PNR_VIEWS_$1) \
  REPORTS=$(PNR_OUT_$1)/pnr/reports

# Runs one stage script of a level: $1 level, $2 stage, $3 log, then variables
PNR_RUN = cd $(PNR_ROOT) && env $(call PNR_ENV,$1) $4 $(PNR_PIN) $(PNR) $(PNR_FLAGS) $2 > $3 2>&1 \
  || { tail -20 $3; echo "pnr: $2 failed, log in $3"; exit 1; }

# A stage: $1 level, $2 name, $3 script, $4 database before it, $5 settings
# sections, $6 further inputs. It reruns when the content of an input changes.
define PNR_STAGE
$(PNR_OUT_$1)/pnr/$2.sum: $4 $6 FORCE
	@$$(PNR_STAMP) $$@ $3 $(PNR_COMMON) $(PNR_FLOW)/$1/settings.tcl:design,$5 $4 $6 '=$$(PNR) $$(PNR_FLAGS)'

$(PNR_OUT_$1)/pnr/$2.odb: $(PNR_OUT_$1)/pnr/$2.sum
	@echo "pnr: $(PNR_NAME_$1) $2"
	@$$(call PNR_RUN,$1,$3,$(PNR_OUT_$1)/pnr/$2.log,DB_IN=$4 DB_OUT=$$@ DEF_OUT=$(PNR_OUT_$1)/placed.def)
endef

# Stages of a level: $1 level
define PNR_LEVEL
$(call PNR_STAGE,$1,1_floorplan,$(PNR_FLOW)/floorplan.tcl,,floorplan,$(PNR_NETLIST_$1) $(PNR_VIEW_FILES_$1))
$(call PNR_STAGE,$1,2_scan,$(PNR_FLOW)/scan.tcl,$(PNR_OUT_$1)/pnr/1_floorplan.odb,scan)
$(call PNR_STAGE,$1,3_macros,$(PNR_FLOW)/$1/macros.tcl,$(PNR_OUT_$1)/pnr/2_scan.odb,macros)
$(call PNR_STAGE,$1,4_taps,$(PNR_FLOW)/taps.tcl,$(PNR_OUT_$1)/pnr/3_macros.odb,taps)
$(call PNR_STAGE,$1,5_pdn,$(PNR_FLOW)/$1/pdn.tcl,$(PNR_OUT_$1)/pnr/4_taps.odb,pdn)
$(call PNR_STAGE,$1,6_pins,$(PNR_FLOW)/$1/pins.tcl,$(PNR_OUT_$1)/pnr/5_pdn.odb,pins)
$(call PNR_STAGE,$1,7_place,$(PNR_FLOW)/place.tcl,$(PNR_OUT_$1)/pnr/6_pins.odb,place,$(PNR_SDC_$1))

# the placed design as DEF, its timing and its picture
$(PNR_OUT_$1)/placed.def: $(PNR_OUT_$1)/pnr/7_place.odb
	@test -f $$@ && touch $$@

$(PNR_OUT_$1)/pnr/reports/placed_timing.sum: $(PNR_OUT_$1)/pnr/7_place.odb $(PNR_SDC_$1) FORCE
	@$$(PNR_STAMP) $$@ $(PNR_FLOW)/report_place.tcl $(PNR_COMMON) \
	  $(PNR_FLOW)/$1/settings.tcl:design,macros,place $(PNR_OUT_$1)/pnr/7_place.odb $(PNR_SDC_$1) \
	  '=$$(PNR) $$(PNR_FLAGS)'

$(PNR_OUT_$1)/pnr/reports/placed_timing.txt: $(PNR_OUT_$1)/pnr/reports/placed_timing.sum
	@echo "pnr: $(PNR_NAME_$1) placed timing"
	@$$(call PNR_RUN,$1,$(PNR_FLOW)/report_place.tcl,$(PNR_OUT_$1)/pnr/report_place.log,DB_IN=$(PNR_OUT_$1)/pnr/7_place.odb)

$(PNR_OUT_$1)/pnr/placed_png.sum: $(PNR_OUT_$1)/placed.def FORCE
	@$$(PNR_STAMP) $$@ $(PNR_FLOW)/image.tcl $(PNR_COMMON) $(PNR_FLOW)/$1/settings.tcl:design $$< \
	  '=$$(PICTURE_TOOL)'

$(PNR_OUT_$1)/placed.png: $(PNR_OUT_$1)/pnr/placed_png.sum
	@echo "pnr: $(PNR_NAME_$1) picture"
	@cd $(PNR_ROOT) && env $(call PNR_ENV,$1) DEF_IN=$(PNR_OUT_$1)/placed.def IMAGE_OUT=$$@ \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(PNR_OUT_$1)/pnr/runtime $(PNR_PIN) $(PICTURE_TOOL) \
	  -exit -no_init $(PNR_FLOW)/image.tcl > $(PNR_OUT_$1)/pnr/image.log 2>&1 && test -s $$@ \
	  || { tail -20 $(PNR_OUT_$1)/pnr/image.log; exit 1; }
endef

$(eval $(call PNR_LEVEL,lane))
$(eval $(call PNR_LEVEL,top))

# lane views for the top, one session a corner, from constraints without
# driving cells
$(LANE_VIEWS)/cdd_lane.sdc: $(LANE_SDC) $(PNR_FLOW)/strip_driving_cell.py
	@mkdir -p $(@D)
	@$(PYTHON) $(PNR_FLOW)/strip_driving_cell.py $< $@

$(LANE_VIEWS)/cdd_lane_%.sum: $(PNR_OUT_lane)/pnr/7_place.odb $(LANE_VIEWS)/cdd_lane.sdc FORCE
	@$(PNR_STAMP) $@ $(PNR_FLOW)/abstract.tcl $(PNR_COMMON) $(PNR_FLOW)/lane/settings.tcl:design,place \
	  $(PNR_OUT_lane)/pnr/7_place.odb $(LANE_VIEWS)/cdd_lane.sdc '=$(PNR) $(PNR_FLAGS)'

$(LANE_VIEWS)/cdd_lane_%.lib: $(LANE_VIEWS)/cdd_lane_%.sum
	@echo "pnr: cdd_lane view $*"
	@$(call PNR_RUN,lane,$(PNR_FLOW)/abstract.tcl,$(LANE_VIEWS)/$*.log,DB_IN=$(PNR_OUT_lane)/pnr/7_place.odb \
	  CORNER=$* VIEW_SDC=$(LANE_VIEWS)/cdd_lane.sdc VIEW_OUT=$(LANE_VIEWS))

$(LANE_VIEWS)/cdd_lane.lef: $(LANE_VIEWS)/cdd_lane_slow.lib
	@test -f $@ && touch $@

PNR_PLACED = $(PNR_OUT_$1)/placed.def $(PNR_OUT_$1)/pnr/reports/placed_timing.txt $(PNR_OUT_$1)/placed.png

floorplan-lane: $(PNR_OUT_lane)/pnr/6_pins.odb
place-lane: $(call PNR_PLACED,lane)
abstract-lane: $(PNR_VIEW_FILES_top)
floorplan-top: $(PNR_OUT_top)/pnr/6_pins.odb
place-top: $(call PNR_PLACED,top)

# hold the placed design to the floorplan and scan targets
check-floorplan-lane: $(PNR_OUT_lane)/placed.def
	$(PYTHON) $(PNR_ROOT)/scripts/check_floorplan.py lane $<
check-floorplan-top: $(PNR_OUT_top)/placed.def
	$(PYTHON) $(PNR_ROOT)/scripts/check_floorplan.py top $<

.PRECIOUS: $(LANE_VIEWS)/cdd_lane_%.sum

.PHONY: floorplan-lane place-lane abstract-lane floorplan-top place-top \
  check-floorplan-lane check-floorplan-top FORCE
FORCE:
