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

# Scripts that write the jobs, on which every proof depends
EQUIVALENCE_SCRIPTS = tools/eqcheck/job.tcl tools/eqcheck/drop_ports.tcl tools/eqcheck/open_lockups.tcl tools/libraries.tcl

# CPUs of the equivalence runs, those of the layout unless set
EQUIVALENCE_CPUS ?= $(PNR_CPUS)
EQUIVALENCE_PIN = $(if $(EQUIVALENCE_CPUS),taskset -c $(EQUIVALENCE_CPUS))

# Run a job and pass only on exit 0: $(call run_equivalence,LEVEL_DIR,FOLDER)
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# level folder and reads its inputs one folder below.
define run_equivalence
	@cd "$$(realpath $(1))" && $(EQUIVALENCE_PIN) $(EQUIVALENCE) --config $(2)/eqcheck.job > $(2)/eqcheck.out 2>&1; \
	  status=$$?; grep -h -m 1 "Verdict" $(2)/eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence: $(1)/$(2) failed with exit $$status"; exit 1; fi
	@touch $(1)/$(2)/equivalent
endef

# Prove a level's synthesized netlist equal to its RTL: $(call check_equivalence,TOP,LEVEL_DIR,CLOCKS)
define check_equivalence
	@echo "equivalence: $(1) synth/$(1).v"
	@rm -f $(2)/synth/equivalent
	@tclsh tools/eqcheck/job.tcl $(1) $(2) "$(3)" > $(2)/synth/eqcheck.job
	$(call run_equivalence,$(2),synth)
endef

# Lockup latches of the scan chains, and the buffer that stands for each in a layout proof
LOCKUP_CELL = DLLx1_ASAP7_75t_R
LOCKUP_BUFFER = BUFx2_ASAP7_75t_R

# Prove a layout netlist equal to its RTL, with scan_en held at 0:
# $(call check_layout_equivalence,TOP,LEVEL_DIR,CLOCKS,FOLDER,FILE_LIST,SCAN_OUTPUTS)
# FOLDER lies below LEVEL_DIR and holds the netlist TOP.v. The RTL ties the scan outputs low and
# the netlist drives them from its chains, so they are taken off a reference written for this
# proof and off a copy of the netlist. In that copy the lockup latches, which have no partner in the
# RTL and drive only scan inputs, become buffers, so that the proof keeps the control rule on. The
# hints are those of the synthesis that the layout started from.
define check_layout_equivalence
	@echo "equivalence: $(1) $(4)/$(1).v"
	@rm -f $(2)/$(4)/equivalent
	@libs=$$(echo 'source tools/libraries.tcl; foreach lib [concat $$cell_libs $$macro_libs] {puts "--lib $$lib"}' | tclsh) \
	  && $(EQUIVALENCE_PIN) $(SYNTHESIS) ref --top $(1) $$libs $(addprefix --remove-port ,$(6)) --threads $(TOOL_THREADS) \
	  --findings $(2)/$(4)/reference.findings -o $(2)/$(4)/reference.v $(call list_sources,$(5)) \
	  > $(2)/$(4)/reference.log 2>&1 || { tail -20 $(2)/$(4)/reference.log; exit 1; }
	@tclsh tools/eqcheck/drop_ports.tcl $(2)/$(4)/$(1).v $(2)/$(4)/$(1).ports.v $(6)
	@tclsh tools/eqcheck/open_lockups.tcl $(2)/$(4)/$(1).ports.v $(2)/$(4)/$(1).proof.v $(LOCKUP_CELL) $(LOCKUP_BUFFER)
	@tclsh tools/eqcheck/job.tcl $(1) $(2) "$(3)" $(4) > $(2)/$(4)/eqcheck.job
	$(call run_equivalence,$(2),$(4))
endef

# SAT solver of the equivalence checker, which the ECO's planner runs on its miters:
# COMMAND CNF PROOF, exit 10 with a solution and 20 without
ECO_SOLVER = $(EQUIVALENCE) sat

# Check that the tools are installed
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTHESIS) $(PLACE_AND_ROUTE) $(EQUIVALENCE) poppy; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$($$tool --version 2>&1 | head -n 1)"; \
	done

# Proofs that the lane's surviving mutants change no output; MUTANT_NAMES picks jobs
MUTANT_NAMES ?=
.PHONY: mutant-proofs
mutant-proofs:
	@MUTANT_THREADS=$(TOOL_THREADS) bash tools/eqcheck/mutants.sh $(MUTANT_NAMES)

# Proofs that the constant rotators of stages 3 and 7 rotate as those of release 1.0
.PHONY: rotator-proofs
rotator-proofs:
	@ROTATOR_THREADS=$(TOOL_THREADS) $(EQUIVALENCE_PIN) bash tools/eqcheck/rotators.sh

# Proofs that the fold engine and the Stokes unit equal those of release 1.0
.PHONY: fold-proofs
fold-proofs:
	@FOLD_THREADS=$(TOOL_THREADS) $(EQUIVALENCE_PIN) bash tools/eqcheck/fold.sh
