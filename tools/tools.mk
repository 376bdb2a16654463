# Tool commands and recipes

# Commands
SYNTHESIS = gatesyn
PLACE_AND_ROUTE = laypnr
EQUIVALENCE = eqcheck

# Threads per run, fixed so that runs repeat
TOOL_THREADS = 4

# Version line that stamps synthesis results
SYNTHESIS_VERSION := $(shell $(SYNTHESIS) --version 2>/dev/null)

# Synthesize one level: $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,SETTINGS)
# SETTINGS holds words for tools/synth.tcl, such as blackbox=MODULE, view=LIB or async_resets=1.
define synthesize
	@echo "synthesis: $(1)"
	@mkdir -p $(4)
	@rm -f $(4)/$(1).v
	@SYNTH_THREADS=$(TOOL_THREADS) $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) \
	  > $(4)/synth.log 2>&1 || { tail -20 $(4)/synth.log; rm -f $(4)/$(1).v; false; }
	@grep -h "FLOW-040" $(4)/synth.log || true
endef

# Prove a level's netlist equal to its RTL: $(call check_equivalence,TOP,LEVEL_DIR,CLOCKS[,NETLIST])
# NETLIST, relative to LEVEL_DIR, is a layout stage's netlist with scan flops, proved with
# scan_en held at 0; without it the synthesized netlist is proved.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# level folder and reads the synthesis results one folder below.
define check_equivalence
	@echo "equivalence: $(1) $(or $(4),synth/$(1).v)"
	@rm -f $(2)/$(or $(dir $(4)),synth/)equivalent
	@tclsh tools/eqcheck/job.tcl $(1) $(2) "$(3)" $(4) > $(2)/$(or $(dir $(4)),synth/)eqcheck.job
	@cd "$$(realpath $(2))" && $(EQUIVALENCE) --config $(or $(dir $(4)),synth/)eqcheck.job > $(or $(dir $(4)),synth/)eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" $(or $(dir $(4)),synth/)eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence: $(1) failed with exit $$status"; exit 1; fi
	@touch $(2)/$(or $(dir $(4)),synth/)equivalent
endef

# Check that the tools are installed
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTHESIS) $(PLACE_AND_ROUTE) $(EQUIVALENCE) poppy; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$($$tool --version 2>&1 | head -n 1)"; \
	done

# Proofs that the lane's surviving mutants change no output
.PHONY: mutant-proofs
mutant-proofs:
	@MUTANT_THREADS=$(TOOL_THREADS) bash tools/eqcheck/mutants.sh
