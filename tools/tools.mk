# Tool choice and command lines

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# The port budget helper ships with the sign-off tool
SIGNOFF_HOME ?= $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff)))
export SIGNOFF_HOME

# Synthesis: tools/synth.tcl reads TOP, SYNTH_DIR, RTL_FILE_LIST, SDC_FILE, DONT_USE_CELLS, LANES and SYNTH_THREADS
SYNTH_SCRIPT := tools/synth.tcl
# A constraint that fails or matches nothing (SDC-002) stops the build
run_synth = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	if grep "SDC-002" $(SYNTH_DIR)/synth.log; then echo "synthesis: the SDC does not read cleanly"; exit 1; fi

# Layout: one session a stage, logged beside its database
PNR_HOOKS := tools/pnr_hooks.tcl
run_stage = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null \
	|| { tail -n 30 $(FLOW_DIR)/logs/$(1).log; exit 1; }

# Equivalence of the synthesized netlist with the RTL
run_equiv_synth = tools/eqcheck/synth_check.sh $(SYNTH_DIR) $(RTL_FILE_LIST)

# Every tool that the build and the checks call must be on PATH
REQUIRED_TOOLS := $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) signoff verilator yosys openroad klayout
check-tools:
	@for tool in $(REQUIRED_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools: all found"
.PHONY: check-tools
