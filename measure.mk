# Measurements of the base layout

MEASURE_DIR := $(BUILD)/measure
MEASURE_DB ?= $(FLOW_DIR)/7_finish.odb
MEASURE_SIGNOFF ?= $(SIGNOFF_DIR)/$(TOP)-base
MEASURE_ACTIVITY = $(MEASURE_SIGNOFF)/activity/activity.tcl
MEASURE_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
# The corner of the sign-off's power run
MEASURE_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MEASURE_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
# Logic levels between a flop's Q and its D that the hold-mux search crosses
MEASURE_HOLD_DEPTH ?= 4
MEASURE_LAYOUT := $(MEASURE_DIR)/layout
MEASURE_ARGS = --layout $(MEASURE_LAYOUT) $(addprefix --liberty ,$(MEASURE_LIBERTY)) --out $(MEASURE_DIR)
MEASURE_INPUTS = $(MEASURE_DB) $(NETLIST) $(MEASURE_ACTIVITY) $(MEASURE_SIGNOFF)/power/instances.tsv \
	$(MEASURE_SIGNOFF)/power/clocks.log $(MEASURE_SIGNOFF)/report.json

.PHONY: measure measure-inputs measure-layout measure-gates measure-holds measure-repair measure-power

measure: measure-power
	@echo "measure: reports in $(MEASURE_DIR)"

# The inputs are read as they stand and never rebuilt here
measure-inputs:
	@for input in $(MEASURE_INPUTS) $(MEASURE_LIBERTY); do \
		test -s $$input || { echo "measure: FAIL $$input does not exist"; exit 1; }; done

# Instances and nets of the routed database
measure-layout: measure-inputs
	mkdir -p $(MEASURE_LAYOUT)
	LAYOUT_DB=$(MEASURE_DB) DUMP_OUT=$(MEASURE_LAYOUT) $(PNR_SESSION) scripts/measure/layout_dump.tcl \
		> $(MEASURE_LAYOUT)/dump.log 2>&1 || { tail -n 20 $(MEASURE_LAYOUT)/dump.log; exit 1; }
	@grep "^layout dump:" $(MEASURE_LAYOUT)/dump.log

measure-gates: measure-layout
	python3 scripts/measure/clock_gates.py $(MEASURE_ARGS) --activity $(MEASURE_ACTIVITY)

measure-holds: measure-layout
	python3 scripts/measure/hold_muxes.py $(MEASURE_ARGS) --activity $(MEASURE_ACTIVITY) --depth $(MEASURE_HOLD_DEPTH)

measure-repair: measure-layout
	python3 scripts/measure/repair_cells.py $(MEASURE_ARGS) --netlist $(NETLIST)

measure-power: measure-gates measure-holds measure-repair
	python3 scripts/measure/power_area.py $(MEASURE_ARGS) --power $(MEASURE_SIGNOFF)/power/instances.tsv \
		--groups $(MEASURE_SIGNOFF)/power/clocks.log --report $(MEASURE_SIGNOFF)/report.json \
		--roles $(MEASURE_DIR)/cell_roles.tsv --holds $(MEASURE_DIR)/hold_muxes.tsv --gates $(MEASURE_DIR)/clock_gates.tsv
