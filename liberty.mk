# Liberty revisions and the flow's slack against the sign-off's

LIBERTY_GAP_DIR := $(BUILD)/liberty_gap
LIBERTY_RUN ?= lg1
LIBERTY_OUT = $(LIBERTY_GAP_DIR)/$(LIBERTY_RUN)
LIBERTY_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
LIBERTY_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
liberty_macro_corner = $(if $(filter fast%,$(1)),fast_1p32V_m55C,$(1))

# Inputs: the routed base and its sign-off run, each taken as it stands
LIBERTY_LAYOUT ?= $(FLOW_DIR)
LIBERTY_SIGNOFF ?= $(SIGNOFF_DIR)/$(TOP)-base
LIBERTY_THREADS ?= 4
# The sign-off times in OpenROAD, which cannot read the layout tool's databases (Tools, Notes)
LIBERTY_OPENROAD = openroad -threads $(LIBERTY_THREADS) -no_splash -exit
LIBERTY_COUNT ?= 1000

# Output whose shift-mode path is shown, with its budget (constraints/shift.sdc) counted from the sign-off's own
# reference register
LIBERTY_PATH ?= scan_out[2]
LIBERTY_PATH_REFERENCE = clk_dsp $$(awk '$$1 == "reference" && $$2 == "clk_dsp" {print $$3}' \
	$(LIBERTY_SIGNOFF)/timing/shift/slow_1p08V_125C/sta.tsv) 10.0

# Liberty under the sign-off's timing: the platform's cells (revision 0.1.3) and SRAM views equal to the kit's.
# The sign-off times the 256x64 SRAM with its own copy of the platform's view, which liberty-gap checks
# against the kit's file
liberty_signoff_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
	$(foreach macro,$(LIBERTY_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(call liberty_macro_corner,$(1)).lib)

.PHONY: liberty-compare liberty-timing liberty-gap liberty-gap-bad

# Kit against platform, cell by cell, pin by pin and arc by arc
liberty-compare:
	@mkdir -p $(LIBERTY_OUT)/liberty && rm -f $(LIBERTY_OUT)/liberty/load.txt
	@test -s $(LIBERTY_LAYOUT)/7_finish.def || { echo "liberty-compare: FAIL no $(LIBERTY_LAYOUT)/7_finish.def"; exit 1; }
	@for corner in $(LIBERTY_CORNERS); do \
		python3 scripts/compare_liberty.py $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_$$corner.lib \
			$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$corner.lib --netlist $(LIBERTY_LAYOUT)/7_finish.def \
			--report $(LIBERTY_OUT)/liberty/cells_$$corner.txt --json $(LIBERTY_OUT)/liberty/cells_$$corner.json || exit 1; \
	done
	@for macro in $(LIBERTY_MACROS); do for corner in $(foreach corner,$(LIBERTY_CORNERS),$(call liberty_macro_corner,$(corner))); do \
		if [ ! -f $(PLATFORM_DIR)/lib/$${macro}_$$corner.lib ]; then \
			echo "liberty-compare: the platform has no $${macro}_$$corner.lib, so the sign-off reads the kit's"; continue; fi; \
		python3 scripts/compare_liberty.py $(KIT_REF)/sg13g2_sram/lib/$${macro}_$$corner.lib \
			$(PLATFORM_DIR)/lib/$${macro}_$$corner.lib --report $(LIBERTY_OUT)/liberty/$${macro}_$$corner.txt \
			--json $(LIBERTY_OUT)/liberty/$${macro}_$$corner.json || exit 1; \
	done; done
	@for lib in $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib; do \
		LOAD_OUT=$(LIBERTY_OUT)/liberty LOAD_LIBERTY=$$lib $(STA_SESSION) scripts/liberty_load.tcl > $(LIBERTY_OUT)/liberty/load.log 2>&1 \
			|| { cat $(LIBERTY_OUT)/liberty/load.log; exit 1; }; \
		grep "^liberty load:" $(LIBERTY_OUT)/liberty/load.log | tee -a $(LIBERTY_OUT)/liberty/load.txt; done
	python3 scripts/compare_liberty.py --table $(LIBERTY_OUT)/liberty/cells_*.json > $(LIBERTY_OUT)/liberty/cells.rst
	@cat $(LIBERTY_OUT)/liberty/cells.rst
	@echo "liberty-compare: reports in $(LIBERTY_OUT)/liberty"

# Endpoint slacks of way $(1) and mode $(2) in the layout tool, with slow and fast Liberty $(3) and $(4) (the
# flow's where empty) and parasitics $(5): the flow's extraction, or the slow and fast SPEF. With $(6) set to 1 the
# SPEF is read ahead of the constraints too, and $(7) names an output whose path is reported, again with its
# budget from clock, register and delay $(8)
liberty_session = mkdir -p $(LIBERTY_OUT)/$(1)/$(2) && TOP=$(TOP) FLOW_DIR=$(LIBERTY_LAYOUT) DONT_USE_CELLS='$(PNR_DONT_USE)' \
	SDC_FILE=constraints/$(2).sdc ENDPOINT_DB=$(LIBERTY_LAYOUT)/7_finish.odb ENDPOINT_OUT=$(LIBERTY_OUT)/$(1)/$(2) \
	ENDPOINT_SLOW_LIBS='$(strip $(3))' ENDPOINT_FAST_LIBS='$(strip $(4))' ENDPOINT_SPEF='$(strip $(5))' \
	ENDPOINT_SPEF_FIRST='$(6)' ENDPOINT_PATH='$(7)' ENDPOINT_REFERENCE="$(8)" \
	$(PNR_SESSION) scripts/endpoint_slacks.tcl > $(LIBERTY_OUT)/$(1)/$(2)/timing.log 2>&1 \
	|| { tail -n 20 $(LIBERTY_OUT)/$(1)/$(2)/timing.log; exit 1; }; \
	grep "^endpoints: [0-9p]" $(LIBERTY_OUT)/$(1)/$(2)/timing.log | sed "s/^/$(1) $(2) /"

LIBERTY_SIGNOFF_SLOW = $(call liberty_signoff_libs,slow_1p08V_125C)
LIBERTY_SIGNOFF_FAST = $(call liberty_signoff_libs,fast_1p32V_m40C)
LIBERTY_FLOW_SPEF = $(LIBERTY_OUT)/a/func/extracted_max.spef $(LIBERTY_OUT)/a/func/extracted_min.spef
LIBERTY_SIGNOFF_SPEF = $(LIBERTY_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(LIBERTY_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
LIBERTY_INPUTS = $(LIBERTY_LAYOUT)/7_finish.odb $(LIBERTY_SIGNOFF)/layout/final.odb $(LIBERTY_SIGNOFF_SPEF) \
	$(LIBERTY_SIGNOFF_SLOW) $(LIBERTY_SIGNOFF_FAST) $(LIBERTY_SIGNOFF)/timing/shift/slow_1p08V_125C/sta.tsv

# The four timings of the base, each in both modes
liberty-timing: PNR_THREADS = $(LIBERTY_THREADS)
liberty-timing:
	@for input in $(LIBERTY_INPUTS); do test -s $$input || { echo "liberty-timing: FAIL $$input does not exist"; exit 1; }; done
	@for copy in $$(find $(LIBERTY_SIGNOFF) -path '*/liberty/*.lib'); do \
		cmp -s $$copy $(KIT_REF)/sg13g2_sram/lib/$$(basename $$copy) \
			|| { echo "liberty-timing: FAIL the sign-off's $$(basename $$copy) differs from the kit's"; exit 1; }; \
		echo "liberty-timing: the sign-off's $$(basename $$copy) equals the kit's"; done
	@echo "liberty-timing: (a) the flow's Liberty and extraction"
	@$(call liberty_session,a,func,,,extract)
	@$(call liberty_session,a,shift,,,$(LIBERTY_FLOW_SPEF))
	@echo "liberty-timing: (b) the sign-off's Liberty and the flow's extraction"
	@for mode in func shift; do \
		$(call liberty_session,b,$$mode,$(LIBERTY_SIGNOFF_SLOW),$(LIBERTY_SIGNOFF_FAST),$(LIBERTY_FLOW_SPEF)) || exit 1; done
	@for spef in $(LIBERTY_OUT)/a/func/extracted_max.spef $(LIBERTY_SIGNOFF)/parasitics/slow_1p08V_125C.spef; do \
		awk '/^\*C_UNIT/ { unit = $$2 } /^\*D_NET/ { total += $$3; nets++ } \
			END { printf "liberty-timing: %s holds %d nets, %.2f pF\n", FILENAME, nets, total * unit }' $$spef; done
	@echo "liberty-timing: (c) the sign-off's Liberty and SPEF"
	@for mode in func shift; do \
		$(call liberty_session,c,$$mode,$(LIBERTY_SIGNOFF_SLOW),$(LIBERTY_SIGNOFF_FAST),$(LIBERTY_SIGNOFF_SPEF)) || exit 1; done
	@echo "liberty-timing: (d) as (c), with the SPEF read ahead of the constraints"
	@$(call liberty_session,d,func,$(LIBERTY_SIGNOFF_SLOW),$(LIBERTY_SIGNOFF_FAST),$(LIBERTY_SIGNOFF_SPEF),1)
	@$(call liberty_session,d,shift,$(LIBERTY_SIGNOFF_SLOW),$(LIBERTY_SIGNOFF_FAST),$(LIBERTY_SIGNOFF_SPEF),1,$(LIBERTY_PATH),$(LIBERTY_PATH_REFERENCE))
	@echo "liberty-timing: the same path in the sign-off's timer, on its own database"
	@ENDPOINT_LIBS='$(LIBERTY_SIGNOFF_SLOW)' ENDPOINT_DB=$(LIBERTY_SIGNOFF)/layout/final.odb \
		ENDPOINT_SPEF=$(LIBERTY_SIGNOFF)/parasitics/slow_1p08V_125C.spef SDC_FILE=constraints/shift.sdc \
		ENDPOINT_PATH='$(LIBERTY_PATH)' ENDPOINT_OUT=$(LIBERTY_OUT)/d/shift/signoff_path.rpt \
		$(LIBERTY_OPENROAD) scripts/endpoint_reference.tcl > $(LIBERTY_OUT)/d/shift/signoff_path.log 2>&1 \
		|| { tail -n 20 $(LIBERTY_OUT)/d/shift/signoff_path.log; exit 1; }
	@grep "^endpoints:" $(LIBERTY_OUT)/d/shift/signoff_path.log

# Each endpoint of the four timings against the sign-off's own record of it
liberty-gap: liberty-timing
	python3 scripts/compare_endpoints.py --signoff $(LIBERTY_SIGNOFF) --way a=$(LIBERTY_OUT)/a --way b=$(LIBERTY_OUT)/b \
		--way c=$(LIBERTY_OUT)/c --way d=$(LIBERTY_OUT)/d --count $(LIBERTY_COUNT) --json $(LIBERTY_OUT)/endpoints.json --table $(LIBERTY_OUT)/endpoints.rst
	@cat $(LIBERTY_OUT)/endpoints.rst

# Each bad case must fail on its planted fault: a cut Liberty file, a missing and a broken sign-off record, a
# report that disagrees with the records, and a missing timing dump
LIBERTY_BAD = $(LIBERTY_OUT)/bad
LIBERTY_BAD_RECORD = timing/func/slow_1p08V_125C/sta.tsv
liberty_bad_case = if python3 scripts/compare_endpoints.py --signoff $(LIBERTY_BAD)/$(1) --way c=$(2) --modes func \
		--json $(LIBERTY_BAD)/$(1).json > $(LIBERTY_BAD)/$(1).log 2>&1; then \
		echo "liberty-gap-bad: compare_endpoints passed $(1)"; exit 1; fi; \
	grep -q "^endpoints: .*FAIL.*$(3)" $(LIBERTY_BAD)/$(1).log || { cat $(LIBERTY_BAD)/$(1).log; exit 1; }; \
	echo "liberty-gap-bad: compare_endpoints refused $(1): $$(grep -m1 'FAIL' $(LIBERTY_BAD)/$(1).log)"

liberty-gap-bad:
	@test -s $(LIBERTY_OUT)/endpoints.json || { echo "liberty-gap-bad: FAIL run liberty-gap first"; exit 1; }
	@rm -rf $(LIBERTY_BAD) && mkdir -p $(LIBERTY_BAD)
	@head -c 200000 $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib > $(LIBERTY_BAD)/cut.lib
	@if python3 scripts/compare_liberty.py $(LIBERTY_BAD)/cut.lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		> $(LIBERTY_BAD)/cut.log 2>&1; then echo "liberty-gap-bad: compare_liberty read a cut file"; exit 1; fi
	@grep -q "^liberty: FAIL .*expected" $(LIBERTY_BAD)/cut.log || { cat $(LIBERTY_BAD)/cut.log; exit 1; }
	@echo "liberty-gap-bad: compare_liberty refused the cut Liberty file: $$(grep -m1 FAIL $(LIBERTY_BAD)/cut.log)"
	@for case in missing broken disagreeing whole; do mkdir -p $(LIBERTY_BAD)/$$case/timing/func/fast_1p32V_m40C \
		$(LIBERTY_BAD)/$$case/timing/func/slow_1p08V_125C; \
		cp $(LIBERTY_SIGNOFF)/report.json $(LIBERTY_BAD)/$$case/; \
		cp $(LIBERTY_SIGNOFF)/timing/func/fast_1p32V_m40C/sta.tsv $(LIBERTY_BAD)/$$case/timing/func/fast_1p32V_m40C/; done
	@for case in disagreeing whole; do cp $(LIBERTY_SIGNOFF)/$(LIBERTY_BAD_RECORD) $(LIBERTY_BAD)/$$case/$(LIBERTY_BAD_RECORD); done
	@awk -F'\t' -v OFS='\t' '$$1 == "slack" && !done { $$5 = "n/a"; done = 1 } 1' $(LIBERTY_SIGNOFF)/$(LIBERTY_BAD_RECORD) \
		> $(LIBERTY_BAD)/broken/$(LIBERTY_BAD_RECORD)
	@sed -i -E 's/("setup_slack_func_slow_1p08V_125C_ns": *)[-0-9.eE+]+/\19.9/' $(LIBERTY_BAD)/disagreeing/report.json
	@mkdir -p $(LIBERTY_BAD)/dumps/func && cp $(LIBERTY_OUT)/c/func/setup_slow.tsv $(LIBERTY_BAD)/dumps/func/
	@$(call liberty_bad_case,missing,$(LIBERTY_OUT)/c,sta.tsv does not exist)
	@$(call liberty_bad_case,broken,$(LIBERTY_OUT)/c,is no number)
	@$(call liberty_bad_case,disagreeing,$(LIBERTY_OUT)/c,they differ)
	@$(call liberty_bad_case,whole,$(LIBERTY_BAD)/dumps,hold_fast.tsv does not exist)
	@echo "liberty-gap-bad: every bad case refused"
