# Measurements of the routed layout

MEASURE_DIR := $(BUILD)/measure
# Database measured: base, or eco for the kit-update database
MEASURE_VARIANT ?= base
MEASURE_ECO = $(filter eco,$(MEASURE_VARIANT))
MEASURE_DB ?= $(if $(MEASURE_ECO),$(ECO_DIR),$(FLOW_DIR))/7_finish.odb
MEASURE_SIGNOFF ?= $(SIGNOFF_DIR)/$(TOP)-$(MEASURE_VARIANT)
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

# Run m2: clock trees, repair cells, hold cells and the static trees of one database. The stages are
# name=DEF in flow order, the last one the database measured
M2_DIR ?= $(BUILD)/measure2/$(MEASURE_VARIANT)
MEASURE_STAGES ?= place=$(FLOW_DIR)/4_place.def cts=$(FLOW_DIR)/5_cts.def route=$(FLOW_DIR)/6_route.def \
	finish=$(FLOW_DIR)/7_finish.def $(if $(MEASURE_ECO),eco=$(ECO_DIR)/7_finish.def)
MEASURE_LOGS ?= $(FLOW_DIR)/logs $(if $(MEASURE_ECO),$(ECO_DIR)/logs)
MEASURE_LAYER_RC ?= $(if $(MEASURE_ECO),$(KIT_ECO_DIR),$(PLATFORM_DIR))/setRC.tcl
MEASURE_PARASITICS ?= $(MEASURE_SIGNOFF)/parasitics
# Time with the Liberty that sign-off reads: the platform's cells, and the kit's SRAMs where the platform has none
measure_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach macro,$(MEASURE_MACROS),\
	$(firstword $(wildcard $(PLATFORM_DIR)/lib/$(macro)_$(2).lib) $(KIT_REF)/sg13g2_sram/lib/$(macro)_$(2).lib))
M2_LAYOUT := $(M2_DIR)/layout
M2_TIMING := $(M2_DIR)/timing
M2_ARGS = --layout $(M2_LAYOUT) $(addprefix --liberty ,$(MEASURE_LIBERTY)) --out $(M2_DIR)
M2_INPUTS = $(MEASURE_DB) $(NETLIST) $(MEASURE_SIGNOFF)/power/instances.tsv $(MEASURE_SIGNOFF)/report.json \
	$(MEASURE_PARASITICS)/slow_1p08V_125C.spef $(MEASURE_PARASITICS)/fast_1p32V_m40C.spef $(MEASURE_LAYER_RC) \
	$(foreach stage,$(MEASURE_STAGES),$(lastword $(subst =, ,$(stage))))

.PHONY: measure-m2 measure-m2-bad m2-inputs m2-layout m2-timing-slow m2-timing-fast m2-clock m2-repair m2-hold m2-static \
	m2-logs

measure-m2: m2-clock m2-repair m2-hold m2-static m2-logs
	@cat $(M2_DIR)/*_figures.tsv > $(M2_DIR)/figures.tsv
	@echo "measure-m2: reports of $(MEASURE_DB) in $(M2_DIR)"

m2-inputs:
	@for input in $(M2_INPUTS) $(MEASURE_LIBERTY) $(call measure_libs,slow_1p08V_125C,slow_1p08V_125C) \
		$(call measure_libs,fast_1p32V_m40C,fast_1p32V_m55C); do \
		test -s $$input || { echo "measure-m2: FAIL $$input does not exist"; exit 1; }; done
	@for folder in $(MEASURE_LOGS); do \
		test -d $$folder || { echo "measure-m2: FAIL $$folder does not exist"; exit 1; }; done

m2-layout: m2-inputs
	mkdir -p $(M2_LAYOUT)
	LAYOUT_DB=$(MEASURE_DB) DUMP_OUT=$(M2_LAYOUT) $(PNR_SESSION) scripts/measure/layout_dump.tcl \
		> $(M2_LAYOUT)/dump.log 2>&1 || { tail -n 20 $(M2_LAYOUT)/dump.log; exit 1; }
	@grep "^layout dump:" $(M2_LAYOUT)/dump.log

# Time setup at the slow corner and hold at the fast one
m2_timing = mkdir -p $(M2_TIMING) && LAYOUT_DB=$(MEASURE_DB) CORNER_LIBS="$(strip $(call measure_libs,$(1),$(2)))" \
	LAYER_RC=$(MEASURE_LAYER_RC) LAYOUT_SPEF=$(MEASURE_PARASITICS)/$(1).spef MODE_SDC=constraints/func.sdc \
	TIMING_SIDE=$(3) TIMING_OUT=$(M2_TIMING) $(PNR_SESSION) scripts/measure/timing_dump.tcl \
	> $(M2_TIMING)/timing_$(3).log 2>&1 || { tail -n 20 $(M2_TIMING)/timing_$(3).log; exit 1; }; \
	grep "^timing dump:" $(M2_TIMING)/timing_$(3).log

m2-timing-slow: m2-inputs
	@$(call m2_timing,slow_1p08V_125C,slow_1p08V_125C,max)

m2-timing-fast: m2-inputs
	@$(call m2_timing,fast_1p32V_m40C,fast_1p32V_m55C,min)

m2-clock: m2-layout m2-timing-slow
	python3 scripts/measure/clock_trees.py $(M2_ARGS) --timing $(M2_TIMING) \
		--power $(MEASURE_SIGNOFF)/power/instances.tsv --report $(MEASURE_SIGNOFF)/report.json

m2-repair: m2-layout m2-timing-slow m2-timing-fast
	python3 scripts/measure/repair_reasons.py $(M2_ARGS) --netlist $(NETLIST) $(addprefix --stage ,$(MEASURE_STAGES)) \
		--timing $(M2_TIMING) --power $(MEASURE_SIGNOFF)/power/instances.tsv --report $(MEASURE_SIGNOFF)/report.json

m2-hold: m2-repair
	python3 scripts/measure/hold_ends.py $(M2_ARGS) --timing $(M2_TIMING) --reasons $(M2_DIR)/repair_reasons.tsv

m2-static: m2-repair
	python3 scripts/measure/static_trees.py $(M2_ARGS) --timing $(M2_TIMING) --reasons $(M2_DIR)/repair_reasons.tsv \
		--power $(MEASURE_SIGNOFF)/power/instances.tsv

m2-logs: m2-inputs
	python3 scripts/measure/stage_logs.py $(addprefix --logs ,$(MEASURE_LOGS)) --out $(M2_DIR)

# Refuse a short stage list, the other database's report and its power table
M2_BAD := $(M2_DIR)/bad
M2_OTHER := $(SIGNOFF_DIR)/$(TOP)-$(if $(MEASURE_ECO),base,eco)
m2_refused = if $(1) > $(M2_BAD)/$(2).log 2>&1; then echo "measure-m2: $(2) passed"; exit 1; fi; \
	grep -q "$(3)" $(M2_BAD)/$(2).log || { cat $(M2_BAD)/$(2).log; echo "measure-m2: $(2) failed for another reason"; \
	exit 1; }; echo "measure-m2: $(2) refused"

measure-m2-bad: m2-layout m2-timing-slow m2-timing-fast
	@mkdir -p $(M2_BAD)
	@$(call m2_refused,python3 scripts/measure/repair_reasons.py $(M2_ARGS:$(M2_DIR)=$(M2_BAD)) --netlist $(NETLIST) \
		--stage $(firstword $(MEASURE_STAGES)) --timing $(M2_TIMING) --power $(MEASURE_SIGNOFF)/power/instances.tsv \
		--report $(MEASURE_SIGNOFF)/report.json,stages,^repair reasons: FAIL .* cells are in no stage given)
	@$(call m2_refused,python3 scripts/measure/repair_reasons.py $(M2_ARGS:$(M2_DIR)=$(M2_BAD)) --netlist $(NETLIST) \
		$(addprefix --stage ,$(MEASURE_STAGES)) --timing $(M2_TIMING) --power $(MEASURE_SIGNOFF)/power/instances.tsv \
		--report $(M2_OTHER)/report.json,report,^repair reasons: FAIL the max session gives .* so it does not time)
	@$(call m2_refused,python3 scripts/measure/clock_trees.py $(M2_ARGS:$(M2_DIR)=$(M2_BAD)) --timing $(M2_TIMING) \
		--power $(M2_OTHER)/power/instances.tsv --report $(MEASURE_SIGNOFF)/report.json,power,^clock trees: FAIL the power table sums)
