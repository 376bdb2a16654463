# Metal-only ECO of a routed level on its spare cells

# The change, as a patch against rtl/, and the base release that it is applied to.
# Without ECO, the stage takes the release's own change.
RELEASE_ECO ?= eco/clear.patch
ECO ?= $(RELEASE_ECO)
ECO_NAME = $(basename $(notdir $(ECO)))
ECO_BASE ?= build
ECO_BASE_DIR = $(abspath $(ECO_BASE))
ECO_ROOT := $(PNR_ROOT)/build/eco
ECO_SCRIPT = $(PYTHON) $(PNR_ROOT)/scripts/eco_patch.py
ECO_SPARES ?= ^(spare_r\d+c\d+)_
ECO_LIBERTY = '$(PNR_KIT)/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*' '$(PNR_KIT)/lib/NLDM/fake*.lib'
ECO_HOLD = --hold scan_en=0 test_mode=0
# The RTL ties the scan outputs low and the layout drives them from its chains.
ECO_VERIFY = $(ECO_HOLD) --ignore 'scan_out*' '*/scan_in*'
ECO_SOLVER_SECONDS ?= 600
# DEF and netlist checksums of the release that ECOs apply to
ECO_RELEASE_SUMS ?= eco/release.sha256

# per level: folder, file list, synthesis settings, design description, views of the blocks
ECO_DIR_lane = $(ECO_ROOT)/lane-$(ECO_NAME)
ECO_DIR_top = $(ECO_ROOT)/top-$(ECO_NAME)
ECO_LIST_lane = rtl/files_lane.f
ECO_LIST_top = rtl/files_top.f
ECO_SETTINGS_lane = $(LANE_SETTINGS)
ECO_SETTINGS_top = $(TOP_SETTINGS)
ECO_DESIGN_lane = designs/cdd_lane.json
ECO_DESIGN_top = design.json
ECO_BLOCKS_lane =
ECO_BLOCK_LIBERTY_lane =
ECO_BLOCK_GDS_lane =
ECO_BLOCK_SUMS_lane =
ECO_MACRO_LEFS_lane = $(PNR_MACRO_LEFS_lane)

# The top places the lane ECO of the same change.
ECO_BLOCKS_top = $(ECO_DIR_lane)/views
ECO_BLOCK_LIBERTY_top = $(ECO_DIR_lane)/views/cdd_lane_slow.lib
ECO_BLOCK_GDS_top = $(ECO_DIR_lane)/final/cdd_lane.gds
ECO_BLOCK_SUMS_top = $(ECO_DIR_top)/base/lane.sha256
ECO_MACRO_LEFS_top = $(PNR_KIT)/lef/fakeram_256x128.lef $(ECO_DIR_lane)/views/cdd_lane.lef

# A base in this tree's build/ is built first, and another base only checked
ECO_BASE_TARGETS = $(if $(filter $(PNR_ROOT)/build,$(ECO_BASE_DIR)),final-$1)

# ECO'd netlists of each level, the top's with its lane
ECO_NETLISTS_lane = $(ECO_DIR_lane)/final/cdd_lane.v
ECO_NETLISTS_top = $(ECO_DIR_top)/final/cdd_top.v $(ECO_DIR_lane)/final/cdd_lane.v

# Runs a layout script for an ECO: $1 level, $2 script, $3 log, then variables
ECO_RUN = $(call PNR_RUN,$1,$2,$3,BLOCK_VIEWS=$(ECO_BLOCKS_$1) REPORTS=$(ECO_DIR_$1)/pnr/reports $4)

# Step times: the first and last line of a step's recipe
eco_start = @mkdir -p $1 && date +%s > $1/.$2.start
eco_stop = @echo "$2 $$(( $$(date +%s) - $$(cat $1/.$2.start) ))" >> $1/steps.txt && rm -f $1/.$2.start

.PHONY: eco-lane eco-top eco-lane-at-top eco-release-sums eco-check-name eco-bench-lane eco-bench-top FORCE

# Checksums of the release's layouts and netlists, which ECOs check their
# base against, written from the release run's build/
eco-release-sums: final-lane final-top
	@( echo "# Written by make eco-release-sums from the release run's build/; ECOs check their base against it"; \
	  cd build && sha256sum $(foreach level,lane top,$(PNR_NAME_$(level))/final/$(PNR_NAME_$(level)).def \
	    $(PNR_NAME_$(level))/final/$(PNR_NAME_$(level)).v $(PNR_NAME_$(level))/synth/$(PNR_NAME_$(level)).v) ) \
	  > $(ECO_RELEASE_SUMS).new && mv $(ECO_RELEASE_SUMS).new $(ECO_RELEASE_SUMS)
	@cat $(ECO_RELEASE_SUMS)

eco-check-name:
	@test -n "$(ECO)" || { echo "eco: give the change as ECO=eco/NAME.patch"; exit 1; }
	@test -f "$(ECO)" || { echo "eco: no patch $(ECO) (ECO, or RELEASE_ECO where ECO is not given)"; exit 1; }

# One level: $1 level
define ECO_LEVEL
ECO_BASE_$1 = $(ECO_BASE_DIR)/$(PNR_NAME_$1)

# patched copy of the RTL, its file lists and its design description
$(ECO_DIR_$1)/rtl/files_$1.f: $(ECO) $(ECO_LIST_$1) $$(call list_sources,$(ECO_LIST_$1)) | eco-check-name
	@rm -rf $(ECO_DIR_$1)/rtl $(ECO_DIR_$1)/steps.txt
	$(call eco_start,$(ECO_DIR_$1),patch)
	@echo "eco: $(PNR_NAME_$1) $(ECO_NAME) from $(ECO) on $$(ECO_BASE_$1)"
	@cp -r rtl $(ECO_DIR_$1)/rtl
	@patch -p1 -s -d $(ECO_DIR_$1) --no-backup-if-mismatch < $(ECO) || { echo "eco: $(ECO) does not apply to rtl/"; exit 1; }
	@for list in rtl/files_lane.f rtl/files_top.f tb/cdd_tb.f tb/lane_tb.f; do \
	  sed 's,\(^\|[ \t]\)rtl/,\1$(ECO_DIR_$1)/rtl/,' $$$$list > $(ECO_DIR_$1)/$$$$(basename $$$$list); \
	done
	@cp $(ECO_DIR_$1)/files_lane.f $(ECO_DIR_$1)/files_top.f $(ECO_DIR_$1)/rtl/
	@$(ECO_SCRIPT) design --json $(ECO_DESIGN_$1) --tree $(ECO_DIR_$1) --out $(ECO_DIR_$1)/design.json
	@$(ECO_SCRIPT) design --json design.json --tree $(ECO_DIR_$1) --out $(ECO_DIR_$1)/design_top.json
	$$(call eco_stop,$(ECO_DIR_$1),patch)

# synthesis of the patched RTL with the level's own script and settings
$(ECO_DIR_$1)/synth/$(PNR_NAME_$1).v: $(ECO_DIR_$1)/rtl/files_$1.f constraints/$(PNR_NAME_$1).func.sdc \
  tools/synth.tcl tools/libraries.tcl
	$(call eco_start,$(ECO_DIR_$1),synthesis)
	$$(call synthesize,$(PNR_NAME_$1),$(ECO_DIR_$1)/rtl/files_$1.f,constraints/$(PNR_NAME_$1).func.sdc,$(ECO_DIR_$1)/synth,$(ECO_SETTINGS_$1))
	$$(call eco_stop,$(ECO_DIR_$1),synthesis)

# The base that the ECO applies to, by content, so that another base plans anew.
# A missing file fails the hash and so the stage, and so does a base whose
# layout or netlist is not the release's.
$(ECO_DIR_$1)/base/inputs.sha256: $(call ECO_BASE_TARGETS,$1) FORCE | eco-check-name
	@mkdir -p $$(@D)
	@test -f $(ECO_RELEASE_SUMS) || { echo "eco: no release checksums $(ECO_RELEASE_SUMS)"; exit 1; }
	@grep " $(PNR_NAME_$1)/" $(ECO_RELEASE_SUMS) > $$(@D)/release.sha256 \
	  || { echo "eco: $(ECO_RELEASE_SUMS) lists no $(PNR_NAME_$1) files"; exit 1; }
	@cd $(ECO_BASE_DIR) && sha256sum --quiet -c $$(@D)/release.sha256 \
	  || { echo "eco: the base in $(ECO_BASE_DIR) is not the release of $(ECO_RELEASE_SUMS)"; exit 1; }
	@cd $$(ECO_BASE_$1) && sha256sum final/$(PNR_NAME_$1).def final/$(PNR_NAME_$1).v synth/$(PNR_NAME_$1).v \
	  pnr/11_hold.odb > $$@.new || { echo "eco: the base in $$(ECO_BASE_$1) is incomplete; run make final-$1 first"; \
	  rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: base $$(ECO_BASE_$1)"; fi

# changed cones onto spares, checked by random simulation against the new netlist
$(ECO_DIR_$1)/plan/edits.tcl: $(ECO_DIR_$1)/synth/$(PNR_NAME_$1).v $(ECO_DIR_$1)/base/inputs.sha256 \
  $(ECO_BLOCK_SUMS_$1) $(PNR_ROOT)/scripts/eco_patch.py $(PNR_ROOT)/scripts/eco_netlist.py
	$(call eco_start,$(ECO_DIR_$1),plan)
	@mkdir -p $(ECO_DIR_$1)/base $(ECO_DIR_$1)/plan
	@cp $$(ECO_BASE_$1)/final/$(PNR_NAME_$1).def $(ECO_DIR_$1)/base/$(PNR_NAME_$1).def
	@$(ECO_SCRIPT) plan --name $(ECO_NAME) --design $(PNR_NAME_$1) \
	  --base-netlist $$(ECO_BASE_$1)/synth/$(PNR_NAME_$1).v --new-netlist $(ECO_DIR_$1)/synth/$(PNR_NAME_$1).v \
	  --layout-netlist $$(ECO_BASE_$1)/final/$(PNR_NAME_$1).v --layout-def $(ECO_DIR_$1)/base/$(PNR_NAME_$1).def \
	  --liberty $(ECO_LIBERTY) $(ECO_BLOCK_LIBERTY_$1) --spare-pattern '$(ECO_SPARES)' $(ECO_HOLD) \
	  --sat '$(ECO_SOLVER)' --sat-seconds $(ECO_SOLVER_SECONDS) --out $(ECO_DIR_$1)/plan \
	  | tee $(ECO_DIR_$1)/plan/plan.log; test $$$${PIPESTATUS[0]} -eq 0
	@$(ECO_SCRIPT) verify --new-netlist $(ECO_DIR_$1)/synth/$(PNR_NAME_$1).v \
	  --layout-netlist $$(ECO_BASE_$1)/final/$(PNR_NAME_$1).v --edits $$@ --flops $(ECO_DIR_$1)/plan/flops.json \
	  --liberty $(ECO_LIBERTY) $(ECO_BLOCK_LIBERTY_$1) $(ECO_VERIFY) | tee $(ECO_DIR_$1)/plan/verify.log; \
	  test $$$${PIPESTATUS[0]} -eq 0 || { rm -f $$@; exit 1; }
	$$(call eco_stop,$(ECO_DIR_$1),plan)

# the edits on the routed base, and the touched nets routed again
$(ECO_DIR_$1)/pnr/eco.odb: $(ECO_DIR_$1)/plan/edits.tcl $(PNR_FLOW)/eco.tcl $(PNR_FLOW)/held_route.tcl
	$(call eco_start,$(ECO_DIR_$1),route)
	@mkdir -p $(ECO_DIR_$1)/pnr/reports
	@$$(call ECO_RUN,$1,$(PNR_FLOW)/eco.tcl,$(ECO_DIR_$1)/pnr/eco.log,DB_IN=$$(ECO_BASE_$1)/pnr/11_hold.odb \
	  DB_OUT=$$@ EDITS=$(ECO_DIR_$1)/plan/edits.tcl PLACEMENT=$(ECO_DIR_$1)/plan/placement.txt \
	  TOUCHED_OUT=$(ECO_DIR_$1)/pnr/touched.txt REPORTS=$(ECO_DIR_$1)/pnr/reports)
	@grep "^eco:" $(ECO_DIR_$1)/pnr/eco.log
	$$(call eco_stop,$(ECO_DIR_$1),route)

# final database, DEF, netlist, parasitics and reports, and the netlist checked again
$(ECO_DIR_$1)/final/$(PNR_NAME_$1).def: $(ECO_DIR_$1)/pnr/eco.odb $(PNR_FLOW)/finish.tcl
	$(call eco_start,$(ECO_DIR_$1),final)
	@$$(call ECO_RUN,$1,$(PNR_FLOW)/finish.tcl,$(ECO_DIR_$1)/pnr/final.log,DB_IN=$$< \
	  FINAL_DIR=$(ECO_DIR_$1)/final REPORTS=$(ECO_DIR_$1)/pnr/reports)
	@$(ECO_SCRIPT) verify --new-netlist $(ECO_DIR_$1)/synth/$(PNR_NAME_$1).v \
	  --layout-netlist $(ECO_DIR_$1)/final/$(PNR_NAME_$1).v --flops $(ECO_DIR_$1)/plan/flops.json \
	  --liberty $(ECO_LIBERTY) $(ECO_BLOCK_LIBERTY_$1) $(ECO_VERIFY) | tee $(ECO_DIR_$1)/final/verify.log; \
	  test $$$${PIPESTATUS[0]} -eq 0 || { rm -f $$@; exit 1; }
	@$(PYTHON) $(PNR_ROOT)/scripts/check_eco_wires.py --base $(ECO_DIR_$1)/base/$(PNR_NAME_$1).def \
	  --eco $$@ --touched $(ECO_DIR_$1)/pnr/touched.txt | tee $(ECO_DIR_$1)/final/wires.log; \
	  test $$$${PIPESTATUS[0]} -eq 0 || { rm -f $$@; exit 1; }
	$$(call eco_stop,$(ECO_DIR_$1),final)

$(ECO_DIR_$1)/final/$(PNR_NAME_$1).odb $(ECO_DIR_$1)/final/$(PNR_NAME_$1).v \
$(ECO_DIR_$1)/final/$(PNR_NAME_$1).spef: $(ECO_DIR_$1)/final/$(PNR_NAME_$1).def
	@test -f $$@ && touch $$@

# layout stream
$(ECO_DIR_$1)/final/$(PNR_NAME_$1).gds: $(ECO_DIR_$1)/final/$(PNR_NAME_$1).def $(PNR_FLOW)/gds.py
	$(call eco_start,$(ECO_DIR_$1),gds)
	@$(PNR_PIN) $(PYTHON) $(PNR_FLOW)/gds.py --def $$< --design $(PNR_NAME_$1) \
	  --tech $(PNR_KIT)/KLayout/asap7.lyt --lef $(PNR_KIT_LEFS) $(ECO_MACRO_LEFS_$1) \
	  --gds $(PNR_KIT_GDS) $(ECO_BLOCK_GDS_$1) --allow-empty 'fake.*' --out $$@ \
	  > $(ECO_DIR_$1)/pnr/gds.log 2>&1 || { tail -20 $(ECO_DIR_$1)/pnr/gds.log; rm -f $$@; exit 1; }
	$$(call eco_stop,$(ECO_DIR_$1),gds)

# timing views, one session a corner, from constraints without driving cells
$(ECO_DIR_$1)/views/$(PNR_NAME_$1)_slow.lib: $(ECO_DIR_$1)/final/$(PNR_NAME_$1).odb \
  $(ECO_DIR_$1)/final/$(PNR_NAME_$1).spef $(PNR_FLOW)/abstract.tcl
	$(call eco_start,$(ECO_DIR_$1),views)
	@mkdir -p $(ECO_DIR_$1)/views
	@$(PYTHON) $(PNR_FLOW)/strip_driving_cell.py $(PNR_SDC_$1) $(ECO_DIR_$1)/views/$(PNR_NAME_$1).sdc
	@for corner in $(PNR_CORNERS); do \
	  $$(call ECO_RUN,$1,$(PNR_FLOW)/abstract.tcl,$(ECO_DIR_$1)/views/$$$$corner.log,\
	    DB_IN=$(ECO_DIR_$1)/final/$(PNR_NAME_$1).odb SPEF_IN=$(ECO_DIR_$1)/final/$(PNR_NAME_$1).spef \
	    CORNER=$$$$corner VIEW_SDC=$(ECO_DIR_$1)/views/$(PNR_NAME_$1).sdc VIEW_OUT=$(ECO_DIR_$1)/views) || exit 1; \
	done
	$$(call eco_stop,$(ECO_DIR_$1),views)

# hand-off files, with the constraints written from the final layout and checked
$(ECO_DIR_$1)/handoff/SHA256SUMS: $(ECO_DIR_$1)/final/$(PNR_NAME_$1).gds $(ECO_DIR_$1)/views/$(PNR_NAME_$1)_slow.lib
	$(call eco_start,$(ECO_DIR_$1),handoff)
	@rm -rf $(ECO_DIR_$1)/handoff $(ECO_DIR_$1)/constraints
	@mkdir -p $(ECO_DIR_$1)/handoff $(ECO_DIR_$1)/constraints
	@for mode in $(HANDOFF_MODES); do for corner in $(PNR_CORNERS); do \
	  sdc=$$$$([ $$$$mode = func ] && echo $(PNR_SDC_$1) || echo $(PNR_SHIFT_SDC_$1)); \
	  $$(call ECO_RUN,$1,$(PNR_FLOW)/write_handoff_sdc.tcl,$(ECO_DIR_$1)/constraints/$$$${mode}_$$$${corner}_sdc.log,\
	    DB_IN=$(ECO_DIR_$1)/final/$(PNR_NAME_$1).odb SPEF_IN=$(ECO_DIR_$1)/final/$(PNR_NAME_$1).spef \
	    MODE_SDC=$$$$sdc CORNER=$$$$corner SDC_OUT=$(ECO_DIR_$1)/constraints/$(PNR_NAME_$1).$$$$mode.$$$$corner.sdc) || exit 1; \
	done; done
	@cd $(PNR_ROOT) && env $(call PNR_ENV,$1) BLOCK_VIEWS=$(ECO_BLOCKS_$1) REPORTS=$(ECO_DIR_$1)/pnr/reports \
	  $(PYTHON) scripts/check_handoff_sdc.py \
	  --tool "$(PNR_PIN) $(PNR) $(PNR_FLAGS)" --db $(ECO_DIR_$1)/final/$(PNR_NAME_$1).odb \
	  --spef $(ECO_DIR_$1)/final/$(PNR_NAME_$1).spef \
	  --mode func $(PNR_SDC_$1) $(ECO_DIR_$1)/constraints/$(PNR_NAME_$1).func.{corner}.sdc \
	  --mode shift $(PNR_SHIFT_SDC_$1) $(ECO_DIR_$1)/constraints/$(PNR_NAME_$1).shift.{corner}.sdc \
	  --corners $(PNR_CORNERS) --out $(ECO_DIR_$1)/constraints > $(ECO_DIR_$1)/constraints/sdc_check.log 2>&1 \
	  || { tail -20 $(ECO_DIR_$1)/constraints/sdc_check.log; exit 1; }
	@for file in final/$(PNR_NAME_$1).gds final/$(PNR_NAME_$1).v final/$(PNR_NAME_$1).spef final/$(PNR_NAME_$1).def \
	  views/$(PNR_NAME_$1).lef $(foreach corner,$(PNR_CORNERS),views/$(PNR_NAME_$1)_$(corner).lib) \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(PNR_CORNERS),constraints/$(PNR_NAME_$1).$(mode).$(corner).sdc)); do \
	  test -s $(ECO_DIR_$1)/$$$$file || { echo "eco: missing $(ECO_DIR_$1)/$$$$file"; exit 1; }; \
	  cp $(ECO_DIR_$1)/$$$$file $(ECO_DIR_$1)/handoff/; \
	done
	@cd $(ECO_DIR_$1)/handoff && sha256sum * > SHA256SUMS
	@tail -n 1 $(ECO_DIR_$1)/constraints/sdc_check.txt
	$$(call eco_stop,$(ECO_DIR_$1),handoff)

# slack before and after, and the step times
$(ECO_DIR_$1)/summary.txt: $(ECO_DIR_$1)/handoff/SHA256SUMS
	@$(ECO_SCRIPT) summary --base-figures $$(ECO_BASE_$1)/pnr/reports/final.txt \
	  --eco-figures $(ECO_DIR_$1)/pnr/reports/final.txt --base-limits $$(ECO_BASE_$1)/pnr/reports/final_limits.txt \
	  --eco-limits $(ECO_DIR_$1)/pnr/reports/final_limits.txt --steps $(ECO_DIR_$1)/steps.txt --out $$@ \
	  || { rm -f $$@; exit 1; }
	@echo "eco: $(PNR_NAME_$1) $(ECO_NAME) done, report in $(ECO_DIR_$1)/plan/eco.rpt"

eco-$1: eco-check-name $(ECO_DIR_$1)/summary.txt

# the locked testbench on the patched RTL
eco-bench-$1: $(ECO_DIR_$1)/rtl/files_$1.f
	@$(MAKE) --no-print-directory bench BENCH_LIST=$(ECO_DIR_$1)/cdd_tb.f SIM_OUT=$(ECO_DIR_$1)/bench
	@$(MAKE) --no-print-directory lane-bench LANE_BENCH_LIST=$(ECO_DIR_$1)/lane_tb.f SIM_OUT=$(ECO_DIR_$1)/bench
endef

$(eval $(call ECO_LEVEL,lane))
$(eval $(call ECO_LEVEL,top))

# The lane ECO that the top places, once it has passed its own stage. A
# metal-only change keeps the lane's abstract, and the top was laid out with
# the base lane's, so the two must be equal.
$(ECO_DIR_top)/base/lane.sha256: $(ECO_DIR_lane)/summary.txt $(ECO_DIR_top)/base/inputs.sha256
	@cmp -s $(ECO_BASE_DIR)/cdd_lane/views/cdd_lane.lef $(ECO_DIR_lane)/views/cdd_lane.lef \
	  || { echo "eco: the lane ECO's abstract differs from $(ECO_BASE_DIR)/cdd_lane/views/cdd_lane.lef, with which the top was laid out"; \
	       diff $(ECO_BASE_DIR)/cdd_lane/views/cdd_lane.lef $(ECO_DIR_lane)/views/cdd_lane.lef | head; exit 1; }
	@cd $(ECO_DIR_lane) && sha256sum views/cdd_lane.lef $(foreach corner,$(PNR_CORNERS),views/cdd_lane_$(corner).lib) \
	  final/cdd_lane.gds > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: cdd_top $(ECO_NAME) places the lane of $(ECO_DIR_lane)"; fi

# A lane ECO in the top: the top's own layout stays, and its GDS and views
# take the ECO'd lane's
ECO_AT_TOP = $(ECO_DIR_lane)/top
ECO_TOP_BASE = $(ECO_BASE_DIR)/cdd_top

$(ECO_AT_TOP)/cdd_top.gds: $(ECO_DIR_lane)/summary.txt $(PNR_FLOW)/gds.py
	$(call eco_start,$(ECO_DIR_lane),top_gds)
	@mkdir -p $(ECO_AT_TOP)/views
	@cmp -s $(ECO_BASE_DIR)/cdd_lane/views/cdd_lane.lef $(ECO_DIR_lane)/views/cdd_lane.lef \
	  || { echo "eco: the ECO'd lane's abstract differs from the one the top was laid out with"; \
	       diff $(ECO_BASE_DIR)/cdd_lane/views/cdd_lane.lef $(ECO_DIR_lane)/views/cdd_lane.lef | head; exit 1; }
	@$(PNR_PIN) $(PYTHON) $(PNR_FLOW)/gds.py --def $(ECO_TOP_BASE)/final/cdd_top.def --design cdd_top \
	  --tech $(PNR_KIT)/KLayout/asap7.lyt --lef $(PNR_KIT_LEFS) $(PNR_KIT)/lef/fakeram_256x128.lef \
	  $(ECO_DIR_lane)/views/cdd_lane.lef --gds $(PNR_KIT_GDS) $(ECO_DIR_lane)/final/cdd_lane.gds \
	  --allow-empty 'fake.*' --out $@ > $(ECO_AT_TOP)/gds.log 2>&1 || { tail -20 $(ECO_AT_TOP)/gds.log; rm -f $@; exit 1; }
	$(call eco_stop,$(ECO_DIR_lane),top_gds)

$(ECO_AT_TOP)/views/cdd_top_slow.lib: $(ECO_AT_TOP)/cdd_top.gds $(PNR_FLOW)/abstract.tcl
	$(call eco_start,$(ECO_DIR_lane),top_views)
	@$(PYTHON) $(PNR_FLOW)/strip_driving_cell.py $(PNR_SDC_top) $(ECO_AT_TOP)/views/cdd_top.sdc
	@for corner in $(PNR_CORNERS); do \
	  $(call PNR_RUN,top,$(PNR_FLOW)/abstract.tcl,$(ECO_AT_TOP)/views/$$corner.log,BLOCK_VIEWS=$(ECO_DIR_lane)/views \
	    DB_IN=$(ECO_TOP_BASE)/final/cdd_top.odb SPEF_IN=$(ECO_TOP_BASE)/final/cdd_top.spef \
	    CORNER=$$corner VIEW_SDC=$(ECO_AT_TOP)/views/cdd_top.sdc VIEW_OUT=$(ECO_AT_TOP)/views \
	    REPORTS=$(ECO_AT_TOP)/reports) || exit 1; \
	done
	$(call eco_stop,$(ECO_DIR_lane),top_views)

# flat timing of the base top over the ECO'd lane's netlist and parasitics
$(ECO_AT_TOP)/flat_timing.txt: $(ECO_AT_TOP)/views/cdd_top_slow.lib
	$(call eco_start,$(ECO_DIR_lane),flat_timing)
	@$(MAKE) --no-print-directory flat-timing LANE_FINAL=$(ECO_DIR_lane)/final TOP_FINAL=$(ECO_TOP_BASE)/final \
	  CHECKS_OUT=$(ECO_AT_TOP) CHECKS_CPUS=$(PNR_CPUS) CHECKS_THREADS=$(PNR_THREADS)
	$(call eco_stop,$(ECO_DIR_lane),flat_timing)

eco-lane-at-top: eco-check-name $(ECO_AT_TOP)/flat_timing.txt
	@echo "eco: top with lane $(ECO_NAME) in $(ECO_AT_TOP)"

# Whole sign-off runs of the ECO'd levels, and the project's checks of the
# ECO'd layouts
ECO_SIGNOFF_lane = build/signoff/cdd_lane-eco
ECO_SIGNOFF_top = build/signoff/cdd_top-eco
ECO_CHECKS_OUT = $(ECO_ROOT)/checks-$(ECO_NAME)
ECO_FINAL_lane = $(ECO_DIR_lane)/final
ECO_FINAL_top = $(ECO_DIR_top)/final

# Further checks of the change, as make targets: ECO_NETLIST_CHECKS on the
# ECO'd netlists (ECO_NETLISTS_lane, ECO_NETLISTS_top), such as the
# four-state reset check, and ECO_BENCHES on the patched RTL
# (build/eco/<level>-<NAME>/rtl/). make eco-checks runs them with the rest.
ECO_NETLIST_CHECKS ?=
ECO_BENCHES ?=

eco-flat-timing: $(ECO_DIR_lane)/summary.txt $(ECO_DIR_top)/summary.txt
	$(call flat_timing,$(ECO_CHECKS_OUT),$(ECO_FINAL_lane),$(ECO_FINAL_top))

# The target that writes ECO_IR_RUN. Set it empty to read a run that is
# already there.
ECO_SIGNOFF_RUNS ?= eco-signoff-top
ECO_IR_RUN ?= $(ECO_SIGNOFF_top)

eco-ir-maps: $(ECO_SIGNOFF_RUNS) $(ECO_DIR_top)/summary.txt
	cd $(CHECKS_ROOT) && $(CHECKS_PIN) $(CHECKS_PYTHON) scripts/ir_map.py --signoff-out $(ECO_IR_RUN) \
	  --def $(ECO_FINAL_top)/cdd_top.def --lane-lef $(ECO_DIR_lane)/views/cdd_lane.lef --dest $(ECO_CHECKS_OUT)/ir

eco-figures-lane: $(ECO_DIR_lane)/summary.txt
	$(call design_figures,lane,$(ECO_CHECKS_OUT),$(ECO_FINAL_lane),$(ECO_FINAL_top),$(ECO_DIR_lane)/views)

eco-figures-top: eco-flat-timing
	$(call design_figures,top,$(ECO_CHECKS_OUT),$(ECO_FINAL_lane),$(ECO_FINAL_top),$(ECO_DIR_lane)/views)

# The ECO keeps the base's supply wiring, so the feed points are checked
# against the base top's bumps.
eco-check-bump-sources: $(ECO_DIR_top)/base/inputs.sha256
	$(PYTHON) $(PNR_ROOT)/scripts/bump_sources.py $(ECO_BASE_DIR)/cdd_top/pnr/reports/bumps.txt \
	  --out $(PNR_ROOT)/signoff/cdd_top.bumps.toml --check

.PHONY: eco-flat-timing eco-ir-maps eco-figures-lane eco-figures-top eco-check-bump-sources
