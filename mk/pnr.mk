# Layout from the floorplan to the routed GDS and the block views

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
LANE_SHIFT_SDC ?= $(PNR_ROOT)/constraints/cdd_lane.shift.sdc
TOP_SHIFT_SDC ?= $(PNR_ROOT)/constraints/cdd_top.shift.sdc

PNR_FLOW := $(PNR_ROOT)/flow
PNR_COMMON := $(PNR_FLOW)/common.tcl $(PNR_FLOW)/asap7.tcl
PNR_STAMP = $(PYTHON) $(PNR_FLOW)/stamp.py
PNR_CORNERS := slow fast typical
LANE_VIEWS := $(PNR_ROOT)/build/cdd_lane/views
PNR_KIT = $(FLOW_HOME)/platforms/asap7
PNR_KIT_LEFS = $(PNR_KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PNR_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
PNR_KIT_GDS = $(foreach flavor,R L SL,$(PNR_KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
PNR_TIMING = $(PNR_FLOW)/timing.tcl
comma := ,

# per level: name, folder, settings, netlist, constraints, block views
PNR_NAME_lane := cdd_lane
PNR_NAME_top := cdd_top
PNR_OUT_lane := $(PNR_ROOT)/build/cdd_lane
PNR_OUT_top := $(PNR_ROOT)/build/cdd_top
PNR_NETLIST_lane = $(LANE_NETLIST)
PNR_NETLIST_top = $(TOP_NETLIST)
PNR_SDC_lane = $(LANE_SDC)
PNR_SDC_top = $(TOP_SDC)
PNR_SHIFT_SDC_lane = $(LANE_SHIFT_SDC)
PNR_SHIFT_SDC_top = $(TOP_SHIFT_SDC)
PNR_VIEWS_lane :=
PNR_VIEWS_top := $(LANE_VIEWS)
PNR_VIEW_FILES_lane :=
PNR_VIEW_FILES_top := $(LANE_VIEWS)/cdd_lane.lef $(foreach corner,$(PNR_CORNERS),$(LANE_VIEWS)/cdd_lane_$(corner).lib)
PNR_MACRO_LEFS_lane := $(foreach master,fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,$(PNR_KIT)/lef/$(master).lef)
PNR_MACRO_LEFS_top := $(PNR_KIT)/lef/fakeram_256x128.lef $(LANE_VIEWS)/cdd_lane.lef
PNR_BLOCK_GDS_lane :=
PNR_BLOCK_GDS_top := $(PNR_ROOT)/build/cdd_lane/final/cdd_lane.gds

# Scan stitching, or a plain copy of the database where the script is
# absent. The top's chains pass through the lane's.
PNR_SCAN_STITCH := $(or $(wildcard $(PNR_FLOW)/scan_stitch.tcl),$(PNR_FLOW)/pass.tcl)
PNR_SCAN_INPUTS_lane :=
PNR_SCAN_INPUTS_top := $(if $(wildcard $(PNR_FLOW)/scan_stitch.tcl),$(PNR_ROOT)/build/cdd_lane/scan/chains.txt)
PNR_SCAN_ENV = LEVEL=$1 CHAIN_REPORT=$(PNR_OUT_$1)/scan/chains.txt LANE_CHAINS=$(PNR_OUT_lane)/scan/chains.txt

PNR_ENV = FLOW_HOME=$(FLOW_HOME) DESIGN=$(PNR_NAME_$1) SETTINGS=$(PNR_FLOW)/$1/settings.tcl \
  NETLIST=$(PNR_NETLIST_$1) SDC=$(PNR_SDC_$1) SHIFT_SDC=$(PNR_SHIFT_SDC_$1) BLOCK_VIEWS=$(PNR_VIEWS_$1) \
  REPORTS=$(PNR_OUT_$1)/pnr/reports

# Runs one stage script of a level: $1 level, $2 stage, $3 log, then variables
PNR_RUN = cd $(PNR_ROOT) && env $(call PNR_ENV,$1) $4 $(PNR_PIN) $(PNR) $(PNR_FLAGS) $2 > $3 2>&1 \
  || { tail -20 $3; echo "pnr: $2 failed, log in $3"; exit 1; }

# A stage: $1 level, $2 name, $3 script, $4 database before it, $5 settings
# sections, $6 further inputs, $7 further variables. It reruns when the
# content of an input changes.
define PNR_STAGE
$(PNR_OUT_$1)/pnr/$2.sum: $4 $6 FORCE
	@$$(PNR_STAMP) $$@ $3 $(PNR_COMMON) $(PNR_FLOW)/$1/settings.tcl:design,$5 $4 $6 '=$$(PNR) $$(PNR_FLAGS)'

$(PNR_OUT_$1)/pnr/$2.odb: $(PNR_OUT_$1)/pnr/$2.sum
	@echo "pnr: $(PNR_NAME_$1) $2"
	@$$(call PNR_RUN,$1,$3,$(PNR_OUT_$1)/pnr/$2.log,DB_IN=$4 DB_OUT=$$@ DEF_OUT=$(PNR_OUT_$1)/placed.def $7)
endef

# Stages of a level: $1 level
define PNR_LEVEL
$(call PNR_STAGE,$1,1_floorplan,$(PNR_FLOW)/floorplan.tcl,,floorplan,$(PNR_NETLIST_$1) $(PNR_VIEW_FILES_$1))
$(call PNR_STAGE,$1,2_scan,$(PNR_FLOW)/scan.tcl,$(PNR_OUT_$1)/pnr/1_floorplan.odb,scan)
$(call PNR_STAGE,$1,3_macros,$(PNR_FLOW)/$1/macros.tcl,$(PNR_OUT_$1)/pnr/2_scan.odb,macros)
$(call PNR_STAGE,$1,4_taps,$(PNR_FLOW)/taps.tcl,$(PNR_OUT_$1)/pnr/3_macros.odb,taps)
$(call PNR_STAGE,$1,5_pdn,$(PNR_FLOW)/$1/pdn.tcl,$(PNR_OUT_$1)/pnr/4_taps.odb,pdn)
$(call PNR_STAGE,$1,6_pins,$(PNR_FLOW)/$1/pins.tcl,$(PNR_OUT_$1)/pnr/5_pdn.odb,pins,$(wildcard $(PNR_FLOW)/$1/pin_places.tcl))
$(call PNR_STAGE,$1,7_place,$(PNR_FLOW)/place.tcl,$(PNR_OUT_$1)/pnr/6_pins.odb,place$(comma)spares,$(PNR_SDC_$1) $(PNR_FLOW)/spares.tcl $(PNR_VIEW_FILES_$1))

$(call PNR_STAGE,$1,8_scan,$(PNR_SCAN_STITCH),$(PNR_OUT_$1)/pnr/7_place.odb,scan$(comma)spares,$(PNR_SCAN_INPUTS_$1),$(PNR_SCAN_ENV))
$(call PNR_STAGE,$1,9_cts,$(PNR_FLOW)/cts.tcl,$(PNR_OUT_$1)/pnr/8_scan.odb,cts,$(PNR_SDC_$1) $(PNR_SHIFT_SDC_$1) $(PNR_TIMING) $(PNR_VIEW_FILES_$1))
$(call PNR_STAGE,$1,10_route,$(PNR_FLOW)/route.tcl,$(PNR_OUT_$1)/pnr/9_cts.odb,cts$(comma)route,$(PNR_SDC_$1) $(PNR_SHIFT_SDC_$1) $(PNR_TIMING) $(PNR_VIEW_FILES_$1))
$(call PNR_STAGE,$1,11_hold,$(PNR_FLOW)/hold.tcl,$(PNR_OUT_$1)/pnr/10_route.odb,cts$(comma)route$(comma)hold,$(PNR_SDC_$1) $(PNR_SHIFT_SDC_$1) $(PNR_TIMING) $(PNR_FLOW)/held_route.tcl $(PNR_VIEW_FILES_$1))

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

# the final layout, netlist and parasitics
$(PNR_OUT_$1)/pnr/final.sum: $(PNR_OUT_$1)/pnr/11_hold.odb $(PNR_SDC_$1) $(PNR_SHIFT_SDC_$1) $(PNR_VIEW_FILES_$1) FORCE
	@$$(PNR_STAMP) $$@ $(PNR_FLOW)/finish.tcl $(PNR_COMMON) $(PNR_TIMING) \
	  $(PNR_FLOW)/$1/settings.tcl:design,cts,finish $(PNR_OUT_$1)/pnr/11_hold.odb $(PNR_SDC_$1) \
	  $(PNR_SHIFT_SDC_$1) $(PNR_VIEW_FILES_$1) '=$$(PNR) $$(PNR_FLAGS)'

$(PNR_OUT_$1)/final/$(PNR_NAME_$1).def: $(PNR_OUT_$1)/pnr/final.sum
	@echo "pnr: $(PNR_NAME_$1) final"
	@$$(call PNR_RUN,$1,$(PNR_FLOW)/finish.tcl,$(PNR_OUT_$1)/pnr/final.log,DB_IN=$(PNR_OUT_$1)/pnr/11_hold.odb \
	  FINAL_DIR=$(PNR_OUT_$1)/final)

$(PNR_OUT_$1)/final/$(PNR_NAME_$1).odb $(PNR_OUT_$1)/final/$(PNR_NAME_$1).v \
$(PNR_OUT_$1)/final/$(PNR_NAME_$1).spef: $(PNR_OUT_$1)/final/$(PNR_NAME_$1).def
	@test -f $$@ && touch $$@

# the GDS, with the platform's layer map, the kit's cells and the blocks' own
# streams, in which the memories stay black boxes
$(PNR_OUT_$1)/final/$(PNR_NAME_$1).gds: $(PNR_OUT_$1)/final/$(PNR_NAME_$1).def $(PNR_FLOW)/gds.py \
  $(PNR_BLOCK_GDS_$1)
	@echo "pnr: $(PNR_NAME_$1) gds"
	@$(PNR_PIN) $(PYTHON) $(PNR_FLOW)/gds.py --def $$< --design $(PNR_NAME_$1) \
	  --tech $(PNR_KIT)/KLayout/asap7.lyt --lef $(PNR_KIT_LEFS) $(PNR_MACRO_LEFS_$1) \
	  --gds $(PNR_KIT_GDS) $(PNR_BLOCK_GDS_$1) --allow-empty 'fake.*' --out $$@ \
	  > $(PNR_OUT_$1)/pnr/gds.log 2>&1 || { tail -20 $(PNR_OUT_$1)/pnr/gds.log; rm -f $$@; exit 1; }

$(PNR_OUT_$1)/final/$(PNR_NAME_$1).png: $(PNR_OUT_$1)/final/$(PNR_NAME_$1).def $(PNR_FLOW)/route_image.tcl
	@echo "pnr: $(PNR_NAME_$1) routed picture"
	@cd $(PNR_ROOT) && env $(call PNR_ENV,$1) DEF_IN=$$< IMAGE_OUT=$$@ \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(PNR_OUT_$1)/pnr/runtime $(PNR_PIN) $(PICTURE_TOOL) \
	  -exit -no_init $(PNR_FLOW)/route_image.tcl > $(PNR_OUT_$1)/pnr/route_image.log 2>&1 && test -s $$@ \
	  || { tail -20 $(PNR_OUT_$1)/pnr/route_image.log; exit 1; }

# the free cells of each spare group, checked against the groups that
# placement made
$(PNR_OUT_$1)/final/$(PNR_NAME_$1).spares.txt: $(PNR_OUT_$1)/final/$(PNR_NAME_$1).odb \
  $(PNR_ROOT)/scripts/spare_list.tcl $(PNR_FLOW)/$1/settings.tcl
	@echo "pnr: $(PNR_NAME_$1) spare list"
	@$$(call PNR_RUN,$1,$(PNR_ROOT)/scripts/spare_list.tcl,$(PNR_OUT_$1)/pnr/spare_list.log,\
	  DB_IN=$(PNR_OUT_$1)/final/$(PNR_NAME_$1).odb SPARE_PLAN=$(PNR_OUT_$1)/pnr/reports/spare_groups.txt SPARES_OUT=$$@)
	@grep "^spares:" $(PNR_OUT_$1)/pnr/spare_list.log

# views of the routed level for the level above, one session a corner, from
# constraints without driving cells
$(PNR_OUT_$1)/views/$(PNR_NAME_$1).sdc: $(PNR_SDC_$1) $(PNR_FLOW)/strip_driving_cell.py
	@mkdir -p $$(@D)
	@$(PYTHON) $(PNR_FLOW)/strip_driving_cell.py $$< $$@

$(PNR_OUT_$1)/views/$(PNR_NAME_$1)_%.sum: $(PNR_OUT_$1)/final/$(PNR_NAME_$1).odb \
  $(PNR_OUT_$1)/final/$(PNR_NAME_$1).spef $(PNR_OUT_$1)/views/$(PNR_NAME_$1).sdc FORCE
	@$$(PNR_STAMP) $$@ $(PNR_FLOW)/abstract.tcl $(PNR_COMMON) $(PNR_TIMING) \
	  $(PNR_FLOW)/$1/settings.tcl:design,cts $(PNR_OUT_$1)/final/$(PNR_NAME_$1).odb \
	  $(PNR_OUT_$1)/final/$(PNR_NAME_$1).spef $(PNR_OUT_$1)/views/$(PNR_NAME_$1).sdc '=$$(PNR) $$(PNR_FLAGS)'

$(PNR_OUT_$1)/views/$(PNR_NAME_$1)_%.lib: $(PNR_OUT_$1)/views/$(PNR_NAME_$1)_%.sum
	@echo "pnr: $(PNR_NAME_$1) view $$*"
	@$$(call PNR_RUN,$1,$(PNR_FLOW)/abstract.tcl,$(PNR_OUT_$1)/views/$$*.log,DB_IN=$(PNR_OUT_$1)/final/$(PNR_NAME_$1).odb \
	  SPEF_IN=$(PNR_OUT_$1)/final/$(PNR_NAME_$1).spef CORNER=$$* VIEW_SDC=$(PNR_OUT_$1)/views/$(PNR_NAME_$1).sdc \
	  VIEW_OUT=$(PNR_OUT_$1)/views)

$(PNR_OUT_$1)/views/$(PNR_NAME_$1).lef: $(PNR_OUT_$1)/views/$(PNR_NAME_$1)_slow.lib
	@test -f $$@ && touch $$@

.PRECIOUS: $(PNR_OUT_$1)/views/$(PNR_NAME_$1)_%.sum
endef

$(eval $(call PNR_LEVEL,lane))
$(eval $(call PNR_LEVEL,top))

$(PNR_OUT_lane)/scan/chains.txt: $(PNR_OUT_lane)/pnr/8_scan.odb
	@test -f $@ && touch $@

$(PNR_OUT_top)/scan/chains.txt: $(PNR_OUT_top)/pnr/8_scan.odb
	@test -f $@ && touch $@

PNR_PLACED = $(PNR_OUT_$1)/placed.def $(PNR_OUT_$1)/pnr/reports/placed_timing.txt $(PNR_OUT_$1)/placed.png
PNR_GDS = $(PNR_OUT_$1)/final/$(PNR_NAME_$1).gds
PNR_VIEWS = $(PNR_OUT_$1)/views/$(PNR_NAME_$1).lef $(foreach corner,$(PNR_CORNERS),$(PNR_OUT_$1)/views/$(PNR_NAME_$1)_$(corner).lib)
PNR_SPARES = $(PNR_OUT_$1)/final/$(PNR_NAME_$1).spares.txt
PNR_FINAL = $(call PNR_GDS,$1) $(PNR_OUT_$1)/final/$(PNR_NAME_$1).png $(call PNR_VIEWS,$1) $(call PNR_SPARES,$1)

floorplan-lane: $(PNR_OUT_lane)/pnr/6_pins.odb
place-lane: $(call PNR_PLACED,lane)
cts-lane: $(PNR_OUT_lane)/pnr/9_cts.odb
route-lane: $(PNR_OUT_lane)/pnr/11_hold.odb
gds-lane: $(call PNR_GDS,lane)
views-lane: $(call PNR_VIEWS,lane)
abstract-lane: views-lane
final-lane: $(call PNR_FINAL,lane)
floorplan-top: $(PNR_OUT_top)/pnr/6_pins.odb
place-top: $(call PNR_PLACED,top)
cts-top: $(PNR_OUT_top)/pnr/9_cts.odb
route-top: $(PNR_OUT_top)/pnr/11_hold.odb
gds-top: $(call PNR_GDS,top)
views-top: $(call PNR_VIEWS,top)
final-top: $(call PNR_FINAL,top)

# hold the placed design to the floorplan and scan targets
check-floorplan-lane: $(PNR_OUT_lane)/placed.def
	$(PYTHON) $(PNR_ROOT)/scripts/check_floorplan.py lane $<
check-floorplan-top: $(PNR_OUT_top)/placed.def
	$(PYTHON) $(PNR_ROOT)/scripts/check_floorplan.py top $<

.PHONY: floorplan-lane place-lane cts-lane route-lane gds-lane views-lane abstract-lane final-lane \
  floorplan-top place-top cts-top route-top gds-top views-top final-top \
  check-floorplan-lane check-floorplan-top FORCE
FORCE:

# Hand-off views of a level: layout, abstract, timing views by corner, the
# spare list, netlist, parasitics and constraints by mode and corner, with a
# list of checksums
HANDOFF_OUT := $(PNR_ROOT)/build/handoff
HANDOFF_MODES := func shift
HANDOFF_SDC_func = $(PNR_SDC_$1)
HANDOFF_SDC_shift = $(PNR_SHIFT_SDC_$1)
HANDOFF_PLAIN = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(PNR_CORNERS),\
  $(PNR_OUT_$1)/handoff/$(PNR_NAME_$1).$(mode).$(corner).sdc))
HANDOFF_FILES = $(call PNR_FINAL,$1) $(PNR_OUT_$1)/final/$(PNR_NAME_$1).v $(PNR_OUT_$1)/final/$(PNR_NAME_$1).spef \
  $(PNR_OUT_$1)/final/$(PNR_NAME_$1).def $(call HANDOFF_PLAIN,$1)

# Constraints of a mode at a corner in plain SDC, written from the final
# layout with its parasitics and tree, so that the port budgets and reference
# pins are resolved: $1 level, $2 mode, $3 corner
define HANDOFF_SDC_RULE
$(PNR_OUT_$1)/handoff/$(PNR_NAME_$1).$2.$3.sdc: $(call HANDOFF_SDC_$2,$1) $(PNR_OUT_$1)/final/$(PNR_NAME_$1).odb \
  $(PNR_OUT_$1)/final/$(PNR_NAME_$1).spef $(PNR_VIEW_FILES_$1) $(PNR_FLOW)/write_handoff_sdc.tcl $(PNR_COMMON)
	@echo "handoff: $(PNR_NAME_$1) $2 constraints at $3"
	@mkdir -p $$(@D)
	@$$(call PNR_RUN,$1,$(PNR_FLOW)/write_handoff_sdc.tcl,$(PNR_OUT_$1)/handoff/$2_$3_sdc.log,DB_IN=$(PNR_OUT_$1)/final/$(PNR_NAME_$1).odb \
	  SPEF_IN=$(PNR_OUT_$1)/final/$(PNR_NAME_$1).spef MODE_SDC=$(call HANDOFF_SDC_$2,$1) CORNER=$3 SDC_OUT=$$@)
endef

# Both forms of the constraints timed at each mode and corner: $1 level
define HANDOFF_LEVEL
$(PNR_OUT_$1)/handoff/sdc_check.txt: $(call HANDOFF_PLAIN,$1) $(PNR_ROOT)/scripts/check_handoff_sdc.py $(PNR_FLOW)/sdc_slack.tcl
	@echo "handoff: $(PNR_NAME_$1) constraints against the originals"
	@cd $(PNR_ROOT) && env $(call PNR_ENV,$1) $(PYTHON) scripts/check_handoff_sdc.py --tool "$(PNR_PIN) $(PNR) $(PNR_FLAGS)" \
	  --db $(PNR_OUT_$1)/final/$(PNR_NAME_$1).odb --spef $(PNR_OUT_$1)/final/$(PNR_NAME_$1).spef \
	  $(foreach mode,$(HANDOFF_MODES),--mode $(mode) $(call HANDOFF_SDC_$(mode),$1) $(PNR_OUT_$1)/handoff/$(PNR_NAME_$1).$(mode).{corner}.sdc) \
	  --corners $(PNR_CORNERS) --out $(PNR_OUT_$1)/handoff || { rm -f $$@; exit 1; }

handoff-$1: $(PNR_OUT_$1)/handoff/sdc_check.txt
endef

$(foreach level,lane top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(PNR_CORNERS),\
  $(eval $(call HANDOFF_SDC_RULE,$(level),$(mode),$(corner))))))
$(eval $(call HANDOFF_LEVEL,lane))
$(eval $(call HANDOFF_LEVEL,top))

handoff-%: final-%
	@rm -rf $(HANDOFF_OUT)/$(PNR_NAME_$*)
	@mkdir -p $(HANDOFF_OUT)/$(PNR_NAME_$*)
	@for file in $(filter-out %.png,$(call HANDOFF_FILES,$*)); do \
	  test -s $$file || { echo "handoff: missing $$file"; exit 1; }; \
	  cp $$file $(HANDOFF_OUT)/$(PNR_NAME_$*)/; \
	done
	@cd $(HANDOFF_OUT)/$(PNR_NAME_$*) && sha256sum * > SHA256SUMS
	@echo "handoff: $(PNR_NAME_$*) views in $(HANDOFF_OUT)/$(PNR_NAME_$*)"; cat $(HANDOFF_OUT)/$(PNR_NAME_$*)/SHA256SUMS

handoff: handoff-lane handoff-top

# Feed points of the top's bumps for the sign-off's IR analysis
bump-sources: $(PNR_OUT_top)/pnr/5_pdn.odb
	$(PYTHON) $(PNR_ROOT)/scripts/bump_sources.py $(PNR_OUT_top)/pnr/reports/bumps.txt \
	  --out $(PNR_ROOT)/signoff/cdd_top.bumps.toml

# Check that the committed feed points match the bumps of the layout
check-bump-sources: $(PNR_OUT_top)/pnr/5_pdn.odb
	$(PYTHON) $(PNR_ROOT)/scripts/bump_sources.py $(PNR_OUT_top)/pnr/reports/bumps.txt \
	  --out $(PNR_ROOT)/signoff/cdd_top.bumps.toml --check

.PHONY: handoff bump-sources check-bump-sources

# Hold buffers by the endpoint they fix, and clock buffers by what they
# drive, of a routed level on its extracted wires: $1 level
define BUFFER_CAUSES
buffer-causes-$1: final-$1
	@mkdir -p $(PNR_OUT_$1)/analysis
	@$$(call PNR_RUN,$1,$(PNR_ROOT)/scripts/hold_buffer_causes.tcl,$(PNR_OUT_$1)/analysis/hold_causes.log,\
	  DB_IN=$(PNR_OUT_$1)/final/$(PNR_NAME_$1).odb SPEF_IN=$(PNR_OUT_$1)/final/$(PNR_NAME_$1).spef CAUSES_OUT=$(PNR_OUT_$1)/analysis)
	@$$(call PNR_RUN,$1,$(PNR_ROOT)/scripts/clock_buffer_classes.tcl,$(PNR_OUT_$1)/analysis/clock_classes.log,\
	  DB_IN=$(PNR_OUT_$1)/final/$(PNR_NAME_$1).odb SPEF_IN=$(PNR_OUT_$1)/final/$(PNR_NAME_$1).spef CLOCKS_OUT=$(PNR_OUT_$1)/analysis)
	@tail -n 3 $(PNR_OUT_$1)/analysis/hold_causes.log $(PNR_OUT_$1)/analysis/clock_classes.log
endef
$(eval $(call BUFFER_CAUSES,lane))
$(eval $(call BUFFER_CAUSES,top))

.PHONY: buffer-causes-lane buffer-causes-top

# Each memory's clock lead, its clock gate's slew and the slack of its
# paths at every corner, on the extracted wires of a routed level, failing
# where the leads spread too far at SS or a clock slew at TT is over the
# limit: $1 level
define MEMORY_CLOCK
memory-clock-$1: final-$1
	@mkdir -p $(PNR_OUT_$1)/analysis
	@status=0; \
	for corner in slow fast typical; do \
	  log=$(PNR_OUT_$1)/analysis/memory_clock_$$$$corner.log; \
	  (cd $(PNR_ROOT) && env $(call PNR_ENV,$1) DB_IN=$(PNR_OUT_$1)/final/$(PNR_NAME_$1).odb \
	    SPEF_IN=$(PNR_OUT_$1)/final/$(PNR_NAME_$1).spef CORNER=$$$$corner LEAD_OUT=$(PNR_OUT_$1)/analysis \
	    $(PNR_PIN) $(PNR) $(PNR_FLAGS) $(PNR_ROOT)/scripts/memory_clock_lead.tcl > $$$$log 2>&1) || status=1; \
	  grep -h "^memory clock:\|^Error" $$$$log || echo "memory clock: no result at the $$$$corner corner, see $$$$log"; \
	done; \
	if [ $$$$status != 0 ]; then echo "memory clock: $(PNR_NAME_$1) FAIL"; fi; \
	exit $$$$status
endef
$(eval $(call MEMORY_CLOCK,lane))
$(eval $(call MEMORY_CLOCK,top))

.PHONY: memory-clock-lane memory-clock-top

# Power of the spare cells at TT, with their inputs tied and the spare flops
# clocked: $1 level
define SPARE_POWER
spare-power-$1: final-$1
	@mkdir -p $(PNR_OUT_$1)/analysis
	@$$(call PNR_RUN,$1,$(PNR_ROOT)/scripts/spare_power.tcl,$(PNR_OUT_$1)/analysis/spare_power.log,\
	  DB_IN=$(PNR_OUT_$1)/final/$(PNR_NAME_$1).odb SPEF_IN=$(PNR_OUT_$1)/final/$(PNR_NAME_$1).spef \
	  POWER_OUT=$(PNR_OUT_$1)/analysis)
	@grep -h "^spare power:" $(PNR_OUT_$1)/analysis/spare_power.log
endef
$(eval $(call SPARE_POWER,lane))
$(eval $(call SPARE_POWER,top))

.PHONY: spare-power-lane spare-power-top
