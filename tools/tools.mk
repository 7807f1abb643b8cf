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

# Synthesis: tools/synth.tcl reads TOP, SYNTH_DIR, RTL_FILE_LIST, SDC_FILE, DONT_USE_CELLS, LANES, SYNTH_THREADS
# and SYNTH_TECH_LEF
SYNTH_SCRIPT := tools/synth.tcl
# A constraint that fails or matches nothing (SDC-002) stops the build
run_synth = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }; \
	if grep "SDC-002" $(SYNTH_DIR)/synth.log; then echo "synthesis: the SDC does not read cleanly"; exit 1; fi

# Synthesis into folder $(1) with every module kept apart, for the size report by unit; the flat netlist is untouched
run_synth_units = SYNTH_KEEP_HIERARCHY=1 SYNTH_DIR=$(1) RTL_FILE_LIST=$(1)/files.f \
	$(SYNTH_TOOL) --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	|| { tail -n 30 $(1)/synth.log; exit 1; }; \
	if grep "SDC-002" $(1)/synth.log; then echo "synthesis: the SDC does not read cleanly"; exit 1; fi

# Layout: one session a stage, logged beside its database
PNR_HOOKS := tools/pnr_hooks.tcl
run_stage = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit -log $(FLOW_DIR)/logs/$(1).log flow/$(1).tcl > /dev/null \
	|| { tail -n 30 $(FLOW_DIR)/logs/$(1).log; exit 1; }

# Equivalence of the synthesized netlist with the RTL
run_equiv_synth = tools/eqcheck/synth_check.sh $(SYNTH_DIR) $(RTL_FILE_LIST)

# Equivalence of a placed netlist $(1) with the synthesized netlist, in folder $(2)
run_equiv_place = tools/eqcheck/place_check.sh $(1) $(NETLIST) $(2)

# A layout session for the scripts that read a database
PNR_SESSION = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit

# Verilog netlist or outline $(2) of the layout database $(1)
write_netlist = LAYOUT_DB=$(1) NETLIST_OUT=$(2) $(PNR_SESSION) scripts/write_netlist.tcl > $(2).log 2>&1 \
	|| { tail -n 20 $(2).log; exit 1; }
write_outline = LAYOUT_DB=$(1) OUTLINE_OUT=$(2) $(PNR_SESSION) scripts/layout_outline.tcl > $(2).log 2>&1 \
	|| { tail -n 20 $(2).log; exit 1; }

# Four-state reset check of the design files $(2), logged to $(1)
SIM_THREADS ?= 4
export SIM_THREADS
run_reset_x = tools/poppy/reset_x.sh $(1) $(2)

# Every tool that the build and the checks call must be on PATH
REQUIRED_TOOLS := $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) signoff verilator yosys openroad klayout iverilog vvp
check-tools:
	@for tool in $(REQUIRED_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools: all found"
.PHONY: check-tools

# Hand-off views: one layout session a corner, so that each timing model holds that corner alone.
# Each session takes one thread, so that corners and databases can run side by side under make -j
VIEW_THREADS ?= 1
VIEW_SESSION = $(PNR_TOOL) -threads $(VIEW_THREADS) -no_splash -exit
# Views of one database into $(1), logged to $(2)
run_view = VIEW_OUT=$(1) $(VIEW_SESSION) -log $(2) flow/views.tcl > /dev/null || { tail -n 30 $(2); exit 1; }
# The load-back's timing sessions link from Liberty alone, of which the layout tool warns
VIEW_TIMING_WARNINGS := LPN-0068
