# Tools of the flow, their versions, and how each step calls them

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy
SYNTH_VERSION := 0.19.0
LAYOUT_VERSION := 0.25.0
EQUIV_VERSION := 0.14.0
SIM_VERSION := 2026-12-14
THREADS ?= 4

# timer of the project's own timing checks
TIMER := $(LAYOUT_TOOL)

# settings of the layout tool itself, sourced by the global-route hooks
export LAYOUT_SETTINGS_TCL := $(abspath tools/hooks/layout_settings.tcl)

.PHONY: tools-check
tools-check:
	@$(SYNTH_TOOL) --version | grep -q '^$(SYNTH_TOOL) $(SYNTH_VERSION) ' || { echo "tools: $(SYNTH_TOOL) $(SYNTH_VERSION) expected"; exit 1; }
	@$(LAYOUT_TOOL) -version | grep -q '^$(LAYOUT_VERSION) $(LAYOUT_TOOL) ' || { echo "tools: $(LAYOUT_TOOL) $(LAYOUT_VERSION) expected"; exit 1; }
	@$(EQUIV_TOOL) --version | grep -q '^$(EQUIV_TOOL) $(EQUIV_VERSION) ' || { echo "tools: $(EQUIV_TOOL) $(EQUIV_VERSION) expected"; exit 1; }
	@$(SIM_TOOL) --version | grep -q '^$(SIM_TOOL) $(SIM_VERSION) ' || { echo "tools: $(SIM_TOOL) $(SIM_VERSION) expected"; exit 1; }

# synthesis: top, output folder, SDC, file list, black boxes, macro Liberty
run_synthesis = FLOW_HOME=$(FLOW_HOME) EXTRA_LIBERTY='$(6)' $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) $(5) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# layout flow stages: design config, work folder, flow targets, further variables
run_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) FLOW_VARIANT=base \
	OPENROAD_EXE=$(shell command -v $(LAYOUT_TOOL)) NUM_CORES=$(THREADS) $(4) $(3)

# equivalence with the RTL: top, work folder, netlist, synthesis stages,
# file of libraries, file of RTL files, held or removed ports
run_equivalence = THREADS=$(THREADS) tools/hooks/equivalence.sh $(1) $(2) $(3) $(4) $(5) $(6) $(7)

# a script on a layout database: script, then variables for it
run_layout_script = env $(2) $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1)
