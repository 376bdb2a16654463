# Synthesis and equivalence of the lane and the top

LANE_BUILD ?= build/cdd_lane
TOP_BUILD ?= build/cdd_top
LANE_SYNTH = $(LANE_BUILD)/synth
TOP_SYNTH = $(TOP_BUILD)/synth
LANE_FILES ?= rtl/files_lane.f
TOP_FILES ?= rtl/files_top.f

# Timing view of the placed lane, without which the top takes the lane as a black box
LANE_VIEW ?=

# Sources of a file list, without comments and options
list_sources = $(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(1) 2>/dev/null | tr -s ' \t' '\n\n' | grep -v '^[-+]')

LANE_SYNTH_INPUTS = $(LANE_FILES) $(call list_sources,$(LANE_FILES)) \
  constraints/cdd_lane.func.sdc tools/synth.tcl tools/libraries.tcl
LANE_SETTINGS =

# The reset synchronizers of the top need flops with an asynchronous clear.
TOP_SYNTH_INPUTS = $(TOP_FILES) $(call list_sources,$(TOP_FILES)) \
  constraints/cdd_top.func.sdc tools/synth.tcl tools/libraries.tcl $(LANE_VIEW)
TOP_SETTINGS = async_resets=1 $(if $(LANE_VIEW),view=$(LANE_VIEW),blackbox=cdd_lane)

.PHONY: synth-lane synth-top equiv-lane equiv-top FORCE

synth-lane: $(LANE_SYNTH)/cdd_lane.v
synth-top: $(TOP_SYNTH)/cdd_top.v

# The layout flow names the netlists by their absolute paths
$(abspath $(LANE_SYNTH)/cdd_lane.v): $(LANE_SYNTH)/cdd_lane.v
$(abspath $(TOP_SYNTH)/cdd_top.v): $(TOP_SYNTH)/cdd_top.v
equiv-lane: $(LANE_SYNTH)/equivalent
equiv-top: $(TOP_SYNTH)/equivalent

# Hash the inputs, and touch the stamp only when the hash changes, so that dates count for nothing.
# A missing input fails the hash and so the build.
define input_stamp
	@mkdir -p $(@D)
	@{ echo "$(SYNTHESIS_VERSION) $(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synthesis inputs changed: $@"; fi
endef

# Lane
$(LANE_SYNTH)/inputs.sha256: FORCE
	$(call input_stamp,$(LANE_SYNTH_INPUTS),$(LANE_SETTINGS))

$(LANE_SYNTH)/cdd_lane.v: $(LANE_SYNTH)/inputs.sha256
	$(call synthesize,cdd_lane,$(LANE_FILES),constraints/cdd_lane.func.sdc,$(LANE_SYNTH),$(LANE_SETTINGS))

$(LANE_SYNTH)/equivalent: $(LANE_SYNTH)/cdd_lane.v $(EQUIVALENCE_SCRIPTS)
	$(call check_equivalence,cdd_lane,$(LANE_BUILD),clk)

# Top
$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call input_stamp,$(TOP_SYNTH_INPUTS),$(TOP_SETTINGS))

$(TOP_SYNTH)/cdd_top.v: $(TOP_SYNTH)/inputs.sha256
	$(call synthesize,cdd_top,$(TOP_FILES),constraints/cdd_top.func.sdc,$(TOP_SYNTH),$(TOP_SETTINGS))

$(TOP_SYNTH)/equivalent: $(TOP_SYNTH)/cdd_top.v $(EQUIVALENCE_SCRIPTS)
	$(call check_equivalence,cdd_top,$(TOP_BUILD),clk hclk)

FORCE:
