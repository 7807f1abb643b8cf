# Pauridia-SPC build

# Product: the two-lane block, or the three-lane derivative with PRODUCT=pauridia_spc3, which is built on the
# updated kit from synthesis on and keeps its build in a folder of its own
PRODUCT ?= pauridia_spc
TOP := $(PRODUCT)
BUILD ?= build
ifeq ($(PRODUCT),pauridia_spc3)
DESIGN_JSON := designs/pauridia_spc3.json
PRODUCT_DIR := $(BUILD)/spc3
KIT_DIR := $(BUILD)/kit_eco
FLOW_SETTINGS := flow/settings_spc3.tcl
else ifeq ($(PRODUCT),pauridia_spc)
DESIGN_JSON ?= design.json
PRODUCT_DIR := $(BUILD)
else
$(error PRODUCT is pauridia_spc or pauridia_spc3)
endif
SYNTH_DIR := $(PRODUCT_DIR)/synth$(if $(LANES),_lanes$(LANES))
FLOW_DIR := $(PRODUCT_DIR)/flow$(if $(LANES),_lanes$(LANES))
RTL_FILE_LIST := $(SYNTH_DIR)/files.f
SDC_FILE := constraints/func.sdc
NETLIST := $(SYNTH_DIR)/synth.v
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Cells that the kit update bars; the delay cells stay free for hold repair, within the 5% budget
KIT_UPDATE_BARRED := sg13g2_a22oi_1 sg13g2_a221oi_1
# Cells kept out of synthesis: no latches or three-state drivers, and flops of the size that the scan swap takes
SYNTH_DONT_USE := sg13g2_sighold sg13g2_lgcp_1 sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dfrbpq_2 \
	sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_* \
	$(KIT_UPDATE_BARRED)
# Cells kept out of layout repair: every flop stays the scan flop
PNR_DONT_USE := sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 \
	sg13g2_sdfbbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_* \
	$(KIT_UPDATE_BARRED)
# A product on the updated kit never uses the delay cells that it bans, in synthesis or in hold repair
KIT_UPDATE_DELAY_CELLS := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
ifdef KIT_DIR
SYNTH_DONT_USE += $(KIT_UPDATE_DELAY_CELLS)
PNR_DONT_USE += $(KIT_UPDATE_DELAY_CELLS)
SYNTH_TECH_LEF := $(KIT_DIR)/sg13g2_tech.lef
endif

include tools/tools.mk

export TOP SYNTH_DIR FLOW_DIR RTL_FILE_LIST SDC_FILE NETLIST LANES SYNTH_THREADS KIT_DIR FLOW_SETTINGS SYNTH_TECH_LEF
export FLOW_HOOKS := $(PNR_HOOKS)

RTL_FILES := $(shell python3 scripts/design_files.py $(DESIGN_JSON) 2>/dev/null | grep -v '^+')
RTL_DEFINES := $(shell python3 scripts/design_files.py $(DESIGN_JSON) 2>/dev/null | grep '^+define+')
FLOW_SCRIPTS := flow/common.tcl flow/settings.tcl flow/via_resistance.tcl flow/spares.tcl flow/fanout_trees.tcl scripts/scale_spef.py \
	$(FLOW_SETTINGS) $(if $(KIT_DIR),$(KIT_DIR)/banned_cells.txt)
STAGES := floorplan pins pdn place cts route finish

.PHONY: FORCE all synth equiv-synth count-cells $(STAGES) gds ci-flow check-floorplan check-floorplan-bad limit-violations-bad clean-flow
.DELETE_ON_ERROR:

all: place

# Synthesis
synth: $(NETLIST)

$(RTL_FILE_LIST): $(DESIGN_JSON) scripts/design_files.py | $(SYNTH_DIR)
	python3 scripts/design_files.py $(DESIGN_JSON) > $@

# Keep each cell list in a file that changes only with the list, so that stages rerun on its content
$(SYNTH_DIR)/dont_use.txt: FORCE | $(SYNTH_DIR)
	@echo '$(SYNTH_DONT_USE)' | cmp -s - $@ || echo '$(SYNTH_DONT_USE)' > $@

$(FLOW_DIR)/dont_use.txt: FORCE | $(FLOW_DIR)/logs
	@echo '$(PNR_DONT_USE)' | cmp -s - $@ || echo '$(PNR_DONT_USE)' > $@

$(NETLIST): $(RTL_FILE_LIST) $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(SYNTH_DIR)/dont_use.txt tools/tools.mk \
		$(if $(KIT_DIR),$(KIT_DIR)/banned_cells.txt)
	rm -f $(SYNTH_DIR)/run.json
	DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(run_synth)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

equiv-synth: $(NETLIST)
	$(run_equiv_synth)

count-cells: $(NETLIST)
	python3 scripts/count_cells.py $(NETLIST) --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		--lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
		--lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Layout stages, each from the database of the one before
floorplan: $(FLOW_DIR)/1_floorplan.odb
pins: $(FLOW_DIR)/2_pins.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
finish: $(FLOW_DIR)/7_finish.odb

$(FLOW_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/scan.tcl $(FLOW_SCRIPTS) $(SDC_FILE) $(FLOW_DIR)/dont_use.txt
	DONT_USE_CELLS='$(PNR_DONT_USE)' $(call run_stage,floorplan)

$(FLOW_DIR)/2_pins.odb: $(FLOW_DIR)/1_floorplan.odb flow/pins.tcl $(FLOW_SCRIPTS)
	DONT_USE_CELLS='$(PNR_DONT_USE)' $(call run_stage,pins)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_pins.odb flow/pdn.tcl $(FLOW_SCRIPTS)
	DONT_USE_CELLS='$(PNR_DONT_USE)' $(call run_stage,pdn)

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/3_pdn.odb flow/place.tcl flow/scan.tcl $(FLOW_SCRIPTS) $(SDC_FILE) $(PNR_HOOKS)
	DONT_USE_CELLS='$(PNR_DONT_USE)' $(call run_stage,place)

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/4_place.odb flow/cts.tcl $(FLOW_SCRIPTS) $(SDC_FILE) $(PNR_HOOKS)
	DONT_USE_CELLS='$(PNR_DONT_USE)' $(call run_stage,cts)

$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/5_cts.odb flow/route.tcl $(FLOW_SCRIPTS) $(PNR_HOOKS)
	DONT_USE_CELLS='$(PNR_DONT_USE)' $(call run_stage,route)

$(FLOW_DIR)/7_finish.odb: $(FLOW_DIR)/6_route.odb flow/finish.tcl $(FLOW_SCRIPTS)
	DONT_USE_CELLS='$(PNR_DONT_USE)' $(call run_stage,finish)

# Stream out with the kit's cell and macro layouts. KLayout takes a relative LEF path from the DEF's folder,
# so the updated kit's LEF goes by its full path
GDS_TECH_LEF := $(if $(KIT_DIR),$(abspath $(KIT_DIR))/sg13g2_tech.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef)
gds: $(FLOW_DIR)/7_finish.gds

$(FLOW_DIR)/7_finish.gds: $(FLOW_DIR)/7_finish.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(FLOW_DIR)/7_finish.def -rd out=$@ -rd top=$(TOP) \
		-rd layer_map=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
		-rd lefs=$(GDS_TECH_LEF),$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
		-rd gds=$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

$(SYNTH_DIR) $(FLOW_DIR)/logs:
	mkdir -p $@

# Checks of the placed floorplan
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings flow/settings.tcl $(addprefix --settings ,$(FLOW_SETTINGS)) \
	--lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	--lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	--lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

check-floorplan: $(FLOW_DIR)/4_place.odb scripts/check_floorplan.py
	$(CHECK_FLOORPLAN) --def $(FLOW_DIR)/4_place.def

# The bad case must fail, and on the faults planted in it
BAD_FAULTS := "macro u_la_l5.u_ram.u_macro faces FS" "cell req_meta lies within a macro halo" \
	"pin l1_in_valid at" "chain 0 holds 2 flops not on pclk" "signal pin scan_out\[0\] on"

check-floorplan-bad: scripts/check_floorplan.py tests/cases/floorplan_bad.def | $(FLOW_DIR)/logs
	@if $(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad.def > $(FLOW_DIR)/logs/check_floorplan_bad.log; then \
		echo "check_floorplan passed the bad case"; exit 1; fi
	@for fault in $(BAD_FAULTS); do grep -q "^FAIL $$fault" $(FLOW_DIR)/logs/check_floorplan_bad.log \
		|| { echo "check_floorplan missed: $$fault"; exit 1; }; done
	@echo "check_floorplan refused the bad case on each planted fault"

# The count that decides whether routing repairs design rules must see a planted violation
limit-violations-bad: $(FLOW_DIR)/4_place.odb scripts/limit_violations_bad.tcl $(FLOW_SCRIPTS)
	DONT_USE_CELLS='$(PNR_DONT_USE)' $(PNR_SESSION) scripts/limit_violations_bad.tcl > $(FLOW_DIR)/logs/limit_violations_bad.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/logs/limit_violations_bad.log; exit 1; }
	@grep "^limit count:" $(FLOW_DIR)/logs/limit_violations_bad.log

ci-flow: check-floorplan check-floorplan-bad limit-violations-bad

clean-flow:
	rm -rf $(FLOW_DIR)

# Sign-off runs
SIGNOFF_CONFIG := signoff/$(PRODUCT).toml
SIGNOFF_JOBS ?= 8
SIGNOFF_DIR := $(PRODUCT_DIR)/signoff
OWN_DIR := $(PRODUCT_DIR)/own$(if $(LANES),_lanes$(LANES))
KIT_ECO_DIR := $(BUILD)/kit_eco
ECO_DIR := $(BUILD)/eco
MECO_DIR := $(BUILD)/meco
# Database that the per-layout checks read: base (kit as shipped) or eco (kit update)
VARIANT ?= base
LAYOUT_DIR := $(if $(filter eco,$(VARIANT)),$(ECO_DIR),$(FLOW_DIR))
# Databases on the kit update: the two-lane block's ECO, and the derivative
UPDATED_KIT = $(or $(KIT_DIR),$(filter eco,$(VARIANT)))
# Sign-off run of the database: one of the two-lane block's variants, or the derivative
SIGNOFF_RUN_NAME = $(TOP)$(if $(KIT_DIR),,-$(VARIANT))
CHECK_DIR := $(OWN_DIR)/$(VARIANT)
comma := ,
# Run a sign-off command with its log in $(2), and refuse an exit other than 0 or a verdict other than $(3)
signoff_verdict = ( { signoff $(1) -j $(SIGNOFF_JOBS) 2>&1; echo "signoff exit $$?"; } | tee $(2); \
	verdict=$$(grep '^SIGNOFF ' $(2) | tail -n 1); \
	grep -q '^signoff exit 0$$' $(2) || { echo "$(4) FAIL: $${verdict:-no verdict}"; exit 1; }; \
	case "$$verdict" in $(3)) echo "$(4): $$verdict";; *) echo "$(4) FAIL: $${verdict:-no verdict}"; exit 1;; esac )

.PHONY: ci-chain signoff-checks signoff-derivative views bench bench-quality merge-flag-bench merge-flag-bench-bad early equiv-place ci signoff signoff-release signoff-lib014 drc-extra signoff-own signoff-own-bad scan-shift scan-shift-bad \
	reset-x reset-x-bad barred-cells barred-cells-bad current-density current-density-bad clock-slew clock-slew-bad \
	spare-check spare-check-bad scan-enable scan-enable-bad setup-margin setup-margin-bad

bench: | $(OWN_DIR)
	@$(call signoff_verdict,run $(SIGNOFF_CONFIG) --only lock$(comma)design$(comma)bench --out $(SIGNOFF_DIR)/bench,$(OWN_DIR)/bench.log,"SIGNOFF PARTIAL "*,bench)

# Coverage and mutants of the bench, held since RTL freeze
bench-quality: | $(OWN_DIR)
	@$(call signoff_verdict,run $(SIGNOFF_CONFIG) --only coverage$(comma)mutants --out $(SIGNOFF_DIR)/bench_quality,$(OWN_DIR)/bench_quality.log,"SIGNOFF PARTIAL "*,bench-quality)

# Merge flag bench on the RTL, with its probes inside the design and on the ports alone as the sign-off builds it
MERGE_FLAG_DIR := $(BUILD)/merge_flag
MERGE_FLAG_BENCH := tests/run_retune_merged.sh
MERGE_FLAG_CASES := $(basename $(notdir $(wildcard tests/cases/retune_merged_bad/*.patch)))

merge-flag-bench:
	$(MERGE_FLAG_BENCH) $(MERGE_FLAG_DIR)/bench
	BENCH_DEFINES=-DRETUNE_MERGED_PORTS_ONLY $(MERGE_FLAG_BENCH) $(MERGE_FLAG_DIR)/bench_ports

# Each broken copy of the RTL must build and then fail the bench. Each copy is a target of its own, so that
# make -j builds and runs them side by side
merge-flag-bench-bad: $(addprefix $(MERGE_FLAG_DIR)/bad/,$(addsuffix .result,$(MERGE_FLAG_CASES)))
	@status=0; test -n "$(MERGE_FLAG_CASES)" || { echo "merge-flag-bench: no broken copies found"; exit 1; }; \
	for result in $^; do cat $$result; grep -q "^merge-flag-bench: .* refused:" $$result || status=1; done; exit $$status

$(MERGE_FLAG_DIR)/bad/%.result: FORCE
	@dir=$(MERGE_FLAG_DIR)/bad/$*; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/rtl; \
	echo "merge-flag-bench: broken copy $*"; \
	if ! patch -d $$dir -p1 --no-backup-if-mismatch -F0 -s < tests/cases/retune_merged_bad/$*.patch; then \
		echo "merge-flag-bench: $* does not apply" > $@; exit 0; fi; \
	$(call timed,broken copy: merge flag $*) RTL_DIR=$$dir/rtl $(MERGE_FLAG_BENCH) $$dir/bench > $$dir/bench.log 2>&1; result=$$?; \
	case $$result in \
	1) echo "merge-flag-bench: $* refused: $$(grep -m 1 'BENCH FAIL' $$dir/bench.log)" > $@;; \
	0) echo "merge-flag-bench: $* passed the bench" > $@;; \
	*) { echo "merge-flag-bench: $* did not build"; tail -n 10 $$dir/bench.log; } > $@;; \
	esac

early: $(FLOW_DIR)/4_place.odb | $(OWN_DIR)
	@$(call signoff_verdict,run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.def --out $(SIGNOFF_DIR)/early,$(OWN_DIR)/early.log,"SIGNOFF PARTIAL "*,early)

# Placed netlist against the synthesized one, which equiv-synth holds to the RTL
$(OWN_DIR)/place.v: $(FLOW_DIR)/4_place.odb scripts/write_netlist.tcl | $(OWN_DIR)
	$(call write_netlist,$<,$@)

equiv-place: equiv-synth $(OWN_DIR)/place.v scripts/drop_ports.py
	$(call run_equiv_place,$(OWN_DIR)/place.v,$(OWN_DIR)/equiv_place)

# Continuous integration, cheapest checks first, then four parts side by side on the 15 cores, each on a
# fixed number of threads: each product's testbench with coverage and mutants, the flows of both products to
# placement with the floorplan checks, equivalence of the placed netlist and early sign-off, and the broken
# copies of the RTL. A part's entry is PRODUCT:TARGET:JOBS:BUILD_JOBS, with make's jobs and the bench build's
# threads; each part prints its log when it ends
CI_LOG_DIR := $(BUILD)/ci
# Table of each part's wall and CPU time, which make ci fills and prints; no table outside make ci
CI_TIMES ?=
timed = $(if $(CI_TIMES),scripts/timed.sh $(CI_TIMES) "$(1)" env)
ci: export CI_TIMES := $(CI_LOG_DIR)/times.tsv
# Table of each part's peak memory, which make signoff fills and prints, with each part's samples in a trace
# file of its own; no table outside make signoff
SIGNOFF_MEMORY ?=
measured = $(if $(SIGNOFF_MEMORY),python3 scripts/mem_peak.py --interval 5 --trace $(dir $(SIGNOFF_MEMORY))traces/$(2).tsv \
	$(SIGNOFF_MEMORY) "$(1)" --)
CI_PART_BENCH2 := pauridia_spc:bench pauridia_spc:bench-quality pauridia_spc:merge-flag-bench:1:4 pauridia_spc:merge-flag-bench-bad:4:1 \
	pauridia_spc:fault-benches:1:4
CI_PART_BENCH3 := pauridia_spc3:bench pauridia_spc3:bench-quality pauridia_spc3:bench-prehop:1:4 pauridia_spc3:release-bench-bad:2:2 \
	pauridia_spc3:fault-benches:1:4 pauridia_spc3:fault-benches-bad:2:2
CI_PART_FLOWS := pauridia_spc:ci-flow pauridia_spc:equiv-place pauridia_spc:early \
	pauridia_spc3:kit-eco pauridia_spc3:check-floorplan pauridia_spc3:reset-x pauridia_spc3:equiv-place pauridia_spc3:early
CI_PART_COPIES := pauridia_spc:release-bench-bad:4:1 pauridia_spc:rls-schedule-bad:1:4 pauridia_spc:rls-table-bad:1:4 \
	pauridia_spc:fault-benches-bad:3:1
# Threads of each part: 4 + 4 + 3 + 4 = 15
CI_THREADS_BENCH := SIGNOFF_JOBS=4
CI_THREADS_FLOWS := SIGNOFF_JOBS=3 PNR_THREADS=3 SYNTH_THREADS=3 EQUIV_THREADS=3 SIM_THREADS=3
CI_PARTS := bench2 bench3 flows copies
ci_part = { $(call timed,part $(1): all) $(MAKE) --no-print-directory ci-chain CI_CHAIN="$(2)" $(3) > $(CI_LOG_DIR)/$(1).log 2>&1; \
	echo $$? > $(CI_LOG_DIR)/$(1).status; } &
ci:
	@mkdir -p $(CI_LOG_DIR); rm -f $(CI_TIMES)
	@echo "ci: [1/4] tools"; $(call timed,tools) $(MAKE) --no-print-directory check-tools
	@echo "ci: [2/4] reference model"; $(call timed,reference model) python3 model/test_model.py
	@echo "ci: [3/4] own checks that need no layout"; \
		$(call timed,own checks without layout) $(MAKE) --no-print-directory reset-x reset-x-bad barred-cells-bad current-density-bad eco-check-bad
	@echo "ci: [4/4] $(CI_PARTS) side by side"; status=0; \
	$(call ci_part,bench2,$(CI_PART_BENCH2),$(CI_THREADS_BENCH)) \
	$(call ci_part,bench3,$(CI_PART_BENCH3),$(CI_THREADS_BENCH)) \
	$(call ci_part,flows,$(CI_PART_FLOWS),$(CI_THREADS_FLOWS)) \
	$(call ci_part,copies,$(CI_PART_COPIES),) \
	wait; \
	for part in $(CI_PARTS); do \
		echo "ci: --- $$part"; cat $(CI_LOG_DIR)/$$part.log; \
		if grep -qx 0 $(CI_LOG_DIR)/$$part.status; then echo "ci: $$part PASS"; else echo "ci: $$part FAIL"; status=1; fi; \
	done; \
	echo "ci: time of each part (wall s, CPU s, exit)"; sort $(CI_TIMES) | awk -F '\t' '{ printf "ci-time: %-60s %8s %9s %4s\n", $$1, $$2, $$3, $$4 }' || status=1; \
	[ $$status = 0 ] && echo "ci: PASS" || { echo "ci: FAIL"; exit 1; }

# One part's checks in order, every check run before any failure counts
CI_CHAIN ?=
ci-chain:
	@test -n "$(CI_CHAIN)" || { echo "ci-chain: no checks named"; exit 1; }; failed=""; \
	for entry in $(CI_CHAIN); do \
		product=$$(echo $$entry | cut -d: -f1); check=$$(echo $$entry | cut -d: -f2); \
		jobs=$$(echo $$entry | cut -d: -f3); build_jobs=$$(echo $$entry | cut -d: -f4); \
		echo "ci-chain: $$product $$check"; \
		$(call timed,$$product: $$check) $(MAKE) --no-print-directory PRODUCT=$$product -j $${jobs:-1} BENCH_BUILD_JOBS=$${build_jobs:-1} $$check \
			|| failed="$$failed $$product:$$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci-chain: FAIL:$$failed"; exit 1; fi; echo "ci-chain: PASS"

# Whole sign-off: build the two-lane base to GDS, take the kit update by ECO, build the three-lane derivative
# on the updated kit, and sign off the three databases; then run every project check on each, write the views,
# and hold each product's layout to release 3.1's sums. Every step runs
# before any failure counts. A database whose only failures stand on the pending lists ends SIGNOFF OPEN,
# which is reported as such and not as signed off
SIGNOFF_VARIANTS := base eco
DERIVATIVE := pauridia_spc3
DERIVATIVE_MAKE = $(MAKE) --no-print-directory PRODUCT=$(DERIVATIVE)
DERIVATIVE_OWN_DIR := $(BUILD)/spc3/own
VIEW_BUILD_JOBS := 6
SIGNOFF_SUMMARY := $(OWN_DIR)/signoff_summary.txt
BAD_CASES := signoff-own-bad eco-check-bad masks-bad release-bench-bad merge-flag-bench-bad views-check-bad worst-paths-bad \
	unit-cells-bad unit-picture-bad layout-sums-bad rls-schedule-bad rls-table-bad fault-benches-bad
# Peak memory of every part, and of the machine over the whole run
SIGNOFF_MEMORY_DIR := $(BUILD)/own/memory
signoff: export SIGNOFF_MEMORY := $(SIGNOFF_MEMORY_DIR)/peaks.tsv
signoff:
	@rm -rf $(SIGNOFF_MEMORY_DIR); mkdir -p $(SIGNOFF_MEMORY_DIR)
	@python3 scripts/mem_peak.py --system --interval 5 --trace $(SIGNOFF_MEMORY_DIR)/traces/machine.tsv $(SIGNOFF_MEMORY) \
		"make signoff: machine's memory in use" -- $(MAKE) --no-print-directory signoff-steps; status=$$?; \
	echo; echo "Peak memory of each part in GiB (proportional set size of its processes), wall time in s"; \
	sort -t "$$(printf '\t')" -k2,2 -g -r $(SIGNOFF_MEMORY) | awk -F '\t' '{ printf "memory: %-64s %7s %7s\n", $$1, $$2, $$3 }' \
		| tee $(SIGNOFF_MEMORY_DIR)/peaks.txt || status=1; \
	exit $$status

# The parts of the sign-off, SIGNOFF_PARTS of them side by side in the order listed: each product's runs and
# then its checks. Two parts keep the peak within the memory budget (release 3.0.1's record)
SIGNOFF_PARTS := 2
signoff-steps:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory eco
	$(DERIVATIVE_MAKE) gds
	@mkdir -p $(OWN_DIR) $(DERIVATIVE_OWN_DIR); rm -f $(SIGNOFF_SUMMARY) $(SIGNOFF_SUMMARY).* $(OWN_DIR)/signoff_*.status \
		$(DERIVATIVE_OWN_DIR)/signoff*.status
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARTS) signoff-checks-derivative signoff-checks-two-lane; status=0; \
	for variant in $(SIGNOFF_VARIANTS); do \
		tail -n 1 $(OWN_DIR)/signoff_$$variant.out; grep -qx 0 $(OWN_DIR)/signoff_$$variant.status || status=1; \
		echo "signoff $$variant: $$(grep '^SIGNOFF ' $(OWN_DIR)/signoff_$$variant.log | tail -n 1)" >> $(SIGNOFF_SUMMARY); \
	done; \
	tail -n 1 $(DERIVATIVE_OWN_DIR)/signoff.out; grep -qx 0 $(DERIVATIVE_OWN_DIR)/signoff.status || status=1; \
	echo "signoff $(DERIVATIVE): $$(grep '^SIGNOFF ' $(DERIVATIVE_OWN_DIR)/signoff.log | tail -n 1)" >> $(SIGNOFF_SUMMARY); \
	for part in $(OWN_DIR)/signoff_checks $(DERIVATIVE_OWN_DIR)/signoff_checks; do \
		grep -qx 0 $$part.status || { status=1; grep -A 15 "FAIL" $$part.log | head -n 40; }; done; \
	cat $(SIGNOFF_SUMMARY).two_lane $(SIGNOFF_SUMMARY).derivative >> $(SIGNOFF_SUMMARY) || status=1; \
	verdict=PASS; grep -q "SIGNOFF OPEN" $(SIGNOFF_SUMMARY) && verdict="OPEN, items on the pending lists"; \
	echo "signoff: $$([ $$status = 0 ] && echo $$verdict || echo FAIL)" >> $(SIGNOFF_SUMMARY); \
	echo; cat $(SIGNOFF_SUMMARY); exit $$status

# Each part keeps its exit status in a file and always succeeds, so that every part runs
.PHONY: signoff-steps signoff-run-derivative signoff-run-base signoff-run-eco signoff-checks-derivative signoff-checks-two-lane signoff-variant
signoff-run-derivative:
	@$(call measured,$(DERIVATIVE): sign-off run,$(DERIVATIVE)_signoff) $(DERIVATIVE_MAKE) signoff-derivative \
		> $(DERIVATIVE_OWN_DIR)/signoff.out 2>&1; echo $$? > $(DERIVATIVE_OWN_DIR)/signoff.status

signoff-run-base signoff-run-eco: signoff-run-%:
	@$(call measured,$(TOP): sign-off run of $*,$(TOP)_signoff_$*) $(MAKE) --no-print-directory signoff-variant VARIANT=$* \
		> $(OWN_DIR)/signoff_$*.out 2>&1; echo $$? > $(OWN_DIR)/signoff_$*.status

signoff-variant:
	@$(call signoff_verdict,run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --out $(SIGNOFF_DIR)/pauridia_spc-$(VARIANT),$(OWN_DIR)/signoff_$(VARIANT).log,"SIGNOFF PASS "*|"SIGNOFF OPEN "*,signoff $(VARIANT))

signoff-checks-derivative: signoff-run-derivative
	@$(DERIVATIVE_MAKE) signoff-checks SIGNOFF_PART=$(SIGNOFF_SUMMARY).derivative > $(DERIVATIVE_OWN_DIR)/signoff_checks.log 2>&1; \
		echo $$? > $(DERIVATIVE_OWN_DIR)/signoff_checks.status

signoff-checks-two-lane: signoff-run-base signoff-run-eco
	@$(MAKE) --no-print-directory signoff-checks SIGNOFF_PART=$(SIGNOFF_SUMMARY).two_lane > $(OWN_DIR)/signoff_checks.log 2>&1; \
		echo $$? > $(OWN_DIR)/signoff_checks.status

# Everything after the sign-off runs, for one product (the two-lane block, or PRODUCT=pauridia_spc3): the
# sign-off on the kit's own cell Liberty, the project's checks of each database, the four-state reset check,
# the views and their load-back, the reports and the bad cases. Each line goes into SIGNOFF_PART
SIGNOFF_PART ?= $(OWN_DIR)/signoff_part.txt
BAD_CASE_JOBS := 4
PRODUCT_REPORTS = $(if $(KIT_DIR),worst-paths "worst-paths LIBERTY=kit" views-compare clock-insertion unit-cells layout-sums,\
	"worst-paths VARIANT=base" "worst-paths VARIANT=eco" "worst-paths VARIANT=base LIBERTY=kit" \
	"worst-paths VARIANT=eco LIBERTY=kit" views-compare clock-insertion unit-cells layout-sums)
PRODUCT_BAD_CASES = $(if $(KIT_DIR),release-bench-bad layout-sums-bad fault-benches-bad,$(BAD_CASES))
signoff-checks:
	@mkdir -p $(OWN_DIR); rm -f $(SIGNOFF_PART); status=0; \
	if $(call measured,$(TOP): runs on Liberty 0.1.4,$(TOP)_lib014) $(MAKE) --no-print-directory signoff-lib014 > $(OWN_DIR)/signoff_lib014.log 2>&1; then :; else status=1; echo "FAIL signoff-lib014"; tail -n 15 $(OWN_DIR)/signoff_lib014.log; fi; \
	for variant in $(PRODUCT_RUNS); do \
		echo "signoff $$variant, Liberty 0.1.4, $(SIGNOFF_LIB014_CHECKS): $$(grep '^SIGNOFF ' $(OWN_DIR)/signoff_lib014_$$variant.log | tail -n 1)" >> $(SIGNOFF_PART); \
	done; \
	for variant in $(PRODUCT_RUNS); do checks="$(LAYOUT_CHECKS) spare-check setup-margin"; [ $$variant = eco ] && checks="$$checks eco-check"; \
		option=$$([ -n "$(KIT_DIR)" ] || echo "VARIANT=$$variant"); dir=$(OWN_DIR)/$$([ -n "$(KIT_DIR)" ] && echo base || echo $$variant); \
		for check in $$checks; do \
		mkdir -p $$dir; echo "signoff: $$check of $$variant"; \
		if $(call measured,$(TOP): $$check of $$variant,$(TOP)_$${check}_$${variant}) $(MAKE) --no-print-directory $$option $$check > $$dir/$$check.log 2>&1; then result=PASS; \
		else result=FAIL; status=1; echo "FAIL $$check of $$variant"; tail -n 15 $$dir/$$check.log; fi; \
		echo "check $$check $$variant: $$result" >> $(SIGNOFF_PART); done; done; \
	if $(call measured,$(TOP): reset-x,$(TOP)_reset_x) $(MAKE) --no-print-directory reset-x > $(OWN_DIR)/reset-x.log 2>&1; then result=PASS; else result=FAIL; status=1; echo "FAIL reset-x"; fi; \
	echo "check reset-x rtl $(TOP): $$result" >> $(SIGNOFF_PART); \
	if $(call measured,$(TOP): fault-benches,$(TOP)_fault_benches) $(MAKE) --no-print-directory fault-benches > $(OWN_DIR)/fault-benches.log 2>&1; then result=PASS; \
	else result=FAIL; status=1; echo "FAIL fault-benches"; tail -n 15 $(OWN_DIR)/fault-benches.log; fi; \
	echo "check fault-benches rtl $(TOP): $$result" >> $(SIGNOFF_PART); \
	if $(call measured,$(TOP): views$(comma) $(VIEW_BUILD_JOBS) side by side,$(TOP)_views) $(MAKE) --no-print-directory -j $(VIEW_BUILD_JOBS) views > $(OWN_DIR)/views.log 2>&1 \
		&& $(call measured,$(TOP): views load-back,$(TOP)_views_check) $(MAKE) --no-print-directory views-check >> $(OWN_DIR)/views.log 2>&1; then result=PASS; \
	else result=FAIL; status=1; echo "FAIL views"; tail -n 15 $(OWN_DIR)/views.log; fi; \
	echo "views $(VIEW_DBS): $$result" >> $(SIGNOFF_PART); \
	for report in $(PRODUCT_REPORTS); do \
		log=$(OWN_DIR)/$$(echo $$report | tr ' =' '__').log; \
		if $(call measured,$(TOP): report $$report,$(TOP)_$$(echo $$report | tr ' =' '__')) $(MAKE) --no-print-directory $$report > $$log 2>&1; then result=PASS; else result=FAIL; status=1; echo "FAIL $$report"; tail -n 15 $$log; fi; \
		echo "report $(TOP) $$report: $$result" >> $(SIGNOFF_PART); done; \
	if $(call measured,$(TOP): bad cases$(comma) $(BAD_CASE_JOBS) side by side,$(TOP)_bad_cases) $(MAKE) --no-print-directory -j $(BAD_CASE_JOBS) BENCH_BUILD_JOBS=1 \
		$(PRODUCT_BAD_CASES) > $(OWN_DIR)/bad_cases.log 2>&1; then result=PASS; \
	else result=FAIL; status=1; echo "FAIL bad cases"; tail -n 15 $(OWN_DIR)/bad_cases.log; fi; \
	echo "bad cases of $(TOP) refused by every check: $$result" >> $(SIGNOFF_PART); \
	exit $$status

# The derivative's one database, signed off with PRODUCT=pauridia_spc3 on a layout that make gds has built
signoff-derivative:
	@test -n "$(KIT_DIR)" || { echo "signoff-derivative: run it with PRODUCT=$(DERIVATIVE)"; exit 1; }
	@mkdir -p $(OWN_DIR)
	@$(call signoff_verdict,run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR)/$(TOP),$(OWN_DIR)/signoff.log,"SIGNOFF PASS "*|"SIGNOFF OPEN "*,signoff $(TOP))

# The databases of the product: the two-lane block's variants, or the derivative's one database. A run of a
# variant names it on the command line, and each run is named as the sign-off configuration names it
PRODUCT_RUNS := $(if $(KIT_DIR),$(TOP),$(SIGNOFF_VARIANTS))
variant_option = $$([ -n "$(KIT_DIR)" ] || echo "-D variant=$(1)")
lib014_run = $(if $(KIT_DIR),$(TOP)_lib014,pauridia_spc_lib014-$(1))

# Release bars of every database of the product, on databases that make signoff has built
signoff-release:
	@mkdir -p $(OWN_DIR); status=0; for variant in $(PRODUCT_RUNS); do \
		{ $(call signoff_verdict,run $(SIGNOFF_CONFIG) $(call variant_option,$$variant) --release --out $(SIGNOFF_DIR)/release-$$variant,$(OWN_DIR)/release_$$variant.log,"SIGNOFF PASS "*,release $$variant) \
			> $(OWN_DIR)/release_$$variant.out 2>&1; echo $$? > $(OWN_DIR)/release_$$variant.status; } & \
	done; wait; \
	for variant in $(PRODUCT_RUNS); do grep -qx 0 $(OWN_DIR)/release_$$variant.status || status=1; \
		echo "release $$variant: $$(grep '^SIGNOFF ' $(OWN_DIR)/release_$$variant.log | tail -n 1)"; done; \
	exit $$status

# Timing and power of every database of the product with the kit's own Liberty (cells of revision 0.1.4, the
# kit's SRAM views), side by side, on databases that make signoff has built. The goals need the area of
# placement and the bench's figures beside the power
SIGNOFF_LIB014_CHECKS := timing,power,placement,bench,goals
signoff-lib014:
	@mkdir -p $(OWN_DIR); status=0; for variant in $(PRODUCT_RUNS); do \
		{ $(call signoff_verdict,run $(SIGNOFF_CONFIG) $(call variant_option,$$variant) -D liberty=kit --only $(SIGNOFF_LIB014_CHECKS) --out $(SIGNOFF_DIR)/$(call lib014_run,$$variant),$(OWN_DIR)/signoff_lib014_$$variant.log,"SIGNOFF PARTIAL "*,signoff lib014 $$variant) \
			> $(OWN_DIR)/signoff_lib014_$$variant.out 2>&1; echo $$? > $(OWN_DIR)/signoff_lib014_$$variant.status; } & \
	done; wait; \
	for variant in $(PRODUCT_RUNS); do grep -qx 0 $(OWN_DIR)/signoff_lib014_$$variant.status || status=1; \
		echo "signoff lib014 $$variant: $$(grep '^SIGNOFF ' $(OWN_DIR)/signoff_lib014_$$variant.log | tail -n 1)"; done; \
	exit $$status

# Both variants' runs side by side, each on part of the cores
SIGNOFF_VARIANT_JOBS ?= 5
signoff signoff-variant signoff-derivative signoff-checks signoff-release signoff-lib014: SIGNOFF_JOBS = $(SIGNOFF_VARIANT_JOBS)

# The kit's extra DRC rules on one database's GDS, split over SIGNOFF_JOBS parts: 43 minutes on six (run d1)
drc-extra: | $(OWN_DIR)
	@$(call signoff_verdict,run $(SIGNOFF_CONFIG) $(call variant_option,$(VARIANT)) -D decks=extra --only drc --out $(SIGNOFF_DIR)/drc-extra-$(VARIANT),$(OWN_DIR)/drc_extra_$(VARIANT).log,"SIGNOFF PARTIAL "*,drc-extra $(VARIANT))

# The project's own checks of one database (VARIANT), all run before any failure counts
LAYOUT_CHECKS := scan-shift scan-enable barred-cells current-density clock-slew
signoff-own:
	@failed=""; for check in $(LAYOUT_CHECKS) reset-x; do \
		echo "signoff-own: $$check of $(VARIANT)"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "signoff-own FAIL:$$failed"; exit 1; fi; echo "signoff-own: PASS"

signoff-own-bad: scan-shift-bad scan-enable-bad setup-margin-bad reset-x-bad barred-cells-bad current-density-bad clock-slew-bad spare-check-bad
	@echo "signoff-own-bad: every check refused its bad case"

$(OWN_DIR) $(CHECK_DIR):
	mkdir -p $@

KIT_LIB_TYP := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x64_c2_bm_bist.v)
KIT_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Scan shift of the routed netlist: chain 0 on pclk, the others on clk_dsp
SCAN_SHIFT = python3 scripts/scan_shift.py --top $(TOP) --liberty $(KIT_LIB_TYP) $(addprefix --model ,$(SRAM_MODELS)) \
	--clock 0=pclk --clock '*=clk_dsp' --hold test_mode=1 --hold rst_dsp_n=1 --hold presetn=1

$(CHECK_DIR)/final.v: $(LAYOUT_DIR)/7_finish.odb scripts/write_netlist.tcl | $(CHECK_DIR)
	$(call write_netlist,$<,$@)

scan-shift: $(CHECK_DIR)/final.v scripts/scan_shift.py scripts/netlist.py
	$(SCAN_SHIFT) $< --work $(CHECK_DIR)/scan_shift

# The broken copy takes one flop's scan data from a flop of another chain
scan-shift-bad: $(CHECK_DIR)/final.v scripts/scan_shift.py scripts/netlist.py scripts/plant_scan_fault.py
	python3 scripts/plant_scan_fault.py $< $(OWN_DIR)/final_bad_scan.v
	@{ $(SCAN_SHIFT) $(OWN_DIR)/final_bad_scan.v --work $(OWN_DIR)/scan_shift_bad; echo "scan-shift exit $$?"; } \
		| tee $(OWN_DIR)/scan_shift_bad.log
	@if grep -q "^scan-shift exit 0$$" $(OWN_DIR)/scan_shift_bad.log; then echo "scan-shift passed the broken chain"; exit 1; fi
	@grep -q "^scan: FAIL chain [0-9]*: .* bits differ" $(OWN_DIR)/scan_shift_bad.log \
		|| { echo "scan-shift did not see the broken chain at its scan output"; exit 1; }
	@echo "scan-shift refused the broken chain"

# Four-state reset check of the RTL
reset-x: | $(OWN_DIR)
	$(call run_reset_x,$(OWN_DIR)/reset_x.log,$(RTL_DEFINES) $(RTL_FILES))

reset-x-bad: tests/cases/reset_x_bad.sv | $(OWN_DIR)
	@if $(call run_reset_x,$(OWN_DIR)/reset_x_bad.log,$<); then echo "reset-x passed the bad design"; exit 1; fi
	@grep -q "saw an X or Z on a control output" $(OWN_DIR)/reset_x_bad.log \
		|| { echo "reset-x failed the bad design for another reason"; exit 1; }
	@echo "reset-x refused the bad design"

# Cells barred by the kit update, and the routed outline
$(CHECK_DIR)/outline.json: $(LAYOUT_DIR)/7_finish.odb scripts/layout_outline.tcl | $(CHECK_DIR)
	$(call write_outline,$<,$@)

barred-cells: $(NETLIST) $(LAYOUT_DIR)/7_finish.odb $(CHECK_DIR)/outline.json scripts/barred_cells.py
	python3 scripts/barred_cells.py --netlist $(NETLIST) --def $(LAYOUT_DIR)/7_finish.def \
		--outline $(CHECK_DIR)/outline.json --json $(CHECK_DIR)/barred_cells.json

barred-cells-bad: scripts/barred_cells.py | $(OWN_DIR)
	@if python3 scripts/barred_cells.py --netlist tests/cases/barred_bad/synth.v --def tests/cases/barred_bad/final.def \
		--outline tests/cases/barred_bad/outline.json > $(OWN_DIR)/barred_cells_bad.log; then \
		echo "barred-cells passed the bad case"; exit 1; fi
	@grep -q "synthesized netlist: .*: FAIL" $(OWN_DIR)/barred_cells_bad.log && grep -q "routed DEF: .*: FAIL" $(OWN_DIR)/barred_cells_bad.log \
		|| { echo "barred-cells missed a planted excess"; exit 1; }
	@echo "barred-cells refused the bad case"

# Current density of the supply grid, from the full sign-off run's drop analysis
IR_DIR ?= $(SIGNOFF_DIR)/$(SIGNOFF_RUN_NAME)/ir
LAYOUT_TECH_LEF = $(if $(UPDATED_KIT),$(KIT_ECO_DIR)/sg13g2_tech.lef,$(TECH_LEF))
CURRENT_DENSITY = python3 scripts/current_density.py --tech-lef $(LAYOUT_TECH_LEF) $(addprefix --lef ,$(KIT_LEFS))

current-density: $(LAYOUT_DIR)/7_finish.odb scripts/current_density.py | $(CHECK_DIR)
	$(CURRENT_DENSITY) --ir $(IR_DIR) --report $(IR_DIR)/../report.json --def $(LAYOUT_DIR)/7_finish.def \
		--net VDD --net VSS --json $(CHECK_DIR)/current_density.json

current-density-bad: scripts/current_density.py | $(OWN_DIR)
	@if $(CURRENT_DENSITY) --ir tests/cases/current_bad --def tests/cases/current_bad/grid.def --net VDD \
		> $(OWN_DIR)/current_density_bad.log; then echo "current-density passed the bad grid"; exit 1; fi
	@grep -q "FAIL VDD Via1 at" $(OWN_DIR)/current_density_bad.log && grep -q "FAIL VDD TopMetal1 at" $(OWN_DIR)/current_density_bad.log \
		|| { echo "current-density missed a planted excess"; exit 1; }
	@if $(CURRENT_DENSITY) --ir tests/cases/current_bad --def tests/cases/current_bad/grid.def --net VSS \
		> $(OWN_DIR)/current_density_missing.log; then echo "current-density passed a missing file"; exit 1; fi
	@grep -q "VSS.current.csv is missing" $(OWN_DIR)/current_density_missing.log \
		|| { echo "current-density failed the missing file for another reason"; exit 1; }
	@echo "current-density refused the bad grid and the missing file"

# Clock-tree slew at every corner and mode, where the constraints bound it
CLOCK_SLEW = python3 scripts/clock_slew.py --db $(LAYOUT_DIR)/7_finish.odb --spef $(LAYOUT_DIR)/7_finish.spef --session "$(PNR_SESSION)"

clock-slew: $(LAYOUT_DIR)/7_finish.odb scripts/clock_slew.py scripts/clock_slew.tcl | $(CHECK_DIR)
	$(CLOCK_SLEW) --mode func=constraints/func.sdc --mode shift=constraints/shift.sdc --work $(CHECK_DIR)/clock_slew

clock-slew-bad: $(LAYOUT_DIR)/7_finish.odb scripts/clock_slew.py scripts/clock_slew.tcl tests/cases/clock_slew_bad.sdc tests/cases/clock_slew_none.sdc | $(OWN_DIR)
	@if $(CLOCK_SLEW) --mode func=tests/cases/clock_slew_bad.sdc --work $(OWN_DIR)/clock_slew_bad \
		> $(OWN_DIR)/clock_slew_bad.log; then echo "clock-slew passed the bad limit"; exit 1; fi
	@grep -q "FAIL func at slow_1p08V_125C: .* over 0.02" $(OWN_DIR)/clock_slew_bad.log \
		|| { echo "clock-slew failed the bad limit for another reason"; exit 1; }
	@if $(CLOCK_SLEW) --mode func=tests/cases/clock_slew_none.sdc --work $(OWN_DIR)/clock_slew_none \
		> $(OWN_DIR)/clock_slew_none.log; then echo "clock-slew passed a mode without a limit"; exit 1; fi
	@grep -q "FAIL func: .* sets no clock-path limit" $(OWN_DIR)/clock_slew_none.log \
		|| { echo "clock-slew failed the missing limit for another reason"; exit 1; }
	@echo "clock-slew refused the bad limit and the missing one"

# Scan-enable tree with scan_en free, at the slow corner: every scan-enable pin settles within SCAN_EN_SETTLE ns of
# the port (the integration notes' budget) with an edge under the cells' 2.5 ns limit
SCAN_EN_SETTLE ?= 10
SCAN_ENABLE = LAYOUT_DB=$(LAYOUT_DIR)/7_finish.odb LAYOUT_SPEF=$(LAYOUT_DIR)/7_finish_max.spef MODE_SDC=constraints/func.sdc \
	CORNER_LIBS="$(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)" \
	SLEW_NS=2.5074 $(PNR_SESSION) scripts/scan_enable.tcl

scan-enable: $(LAYOUT_DIR)/7_finish.odb scripts/scan_enable.tcl | $(CHECK_DIR)
	SETTLE_NS=$(SCAN_EN_SETTLE) $(SCAN_ENABLE) > $(CHECK_DIR)/scan_enable.log 2>&1 || { tail -n 5 $(CHECK_DIR)/scan_enable.log; exit 1; }
	@grep "^scan enable:" $(CHECK_DIR)/scan_enable.log

# The same tree against a settle budget of 0.1 ns must fail on it
scan-enable-bad: $(LAYOUT_DIR)/7_finish.odb scripts/scan_enable.tcl | $(OWN_DIR)
	@if SETTLE_NS=0.1 $(SCAN_ENABLE) > $(OWN_DIR)/scan_enable_bad.log 2>&1; then echo "scan-enable passed a budget of 0.1 ns"; exit 1; fi
	@grep -q "^scan enable: FAIL .* settles .* over 0.100" $(OWN_DIR)/scan_enable_bad.log \
		|| { echo "scan-enable failed the tight budget for another reason"; tail -n 5 $(OWN_DIR)/scan_enable_bad.log; exit 1; }
	@echo "scan-enable refused the tight budget"

# Setup margin of the whole sign-off run of one database: 5% of the period on the base, for the kit update, and
# 0.10 ns on the eco, for a later metal-only change, and on the derivative, for which no kit update is planned
SETUP_MARGIN_MIN = $(if $(UPDATED_KIT),0.10,0.357)

setup-margin: scripts/setup_margin.py
	python3 scripts/setup_margin.py --report $(SIGNOFF_DIR)/$(SIGNOFF_RUN_NAME)/report.json --min $(SETUP_MARGIN_MIN)

setup-margin-bad: scripts/setup_margin.py tests/cases/setup_margin_bad/report.json | $(OWN_DIR)
	@if python3 scripts/setup_margin.py --report tests/cases/setup_margin_bad/report.json --min 0.357 \
		> $(OWN_DIR)/setup_margin_bad.log; then echo "setup-margin passed 0.30 ns"; exit 1; fi
	@grep -q "^setup margin: worst setup slack 0.3000 ns against at least 0.357 ns: FAIL" $(OWN_DIR)/setup_margin_bad.log \
		|| { echo "setup-margin failed the bad report for another reason"; exit 1; }
	@echo "setup-margin refused a report of 0.30 ns"

# Spare groups of the routed layout: mix, ties, open outputs, clock, reset and scan of the flops, and reach
SPARE_CHECK = python3 scripts/spare_check.py $(addprefix --lef ,$(KIT_LEFS)) --settings flow/settings.tcl $(addprefix --settings ,$(FLOW_SETTINGS)) \
	--barred 'sg13g2_dlygate*' $(KIT_UPDATE_BARRED)

spare-check: $(LAYOUT_DIR)/7_finish.odb scripts/spare_check.py | $(CHECK_DIR)
	$(SPARE_CHECK) --def $(LAYOUT_DIR)/7_finish.def --json $(CHECK_DIR)/spares.json

# The broken copy has a gate input off its tie, a gate output with a load, a barred spare, a flop without its
# scan enable and a region without groups
SPARE_FAULTS := "spare_001_nand2_0/A is on .*, not on the group's tie" "spare_002_inv_0/Y drives" \
	"spare_003_nor2_0 is a sg13g2_a22oi_1, which the kit update bars" "spare_004_flop_0 does not take scan_en" \
	"register .* from the nearest spare group, over"

spare-check-bad: $(LAYOUT_DIR)/7_finish.odb scripts/spare_check.py scripts/plant_spare_fault.py | $(OWN_DIR)
	python3 scripts/plant_spare_fault.py $(LAYOUT_DIR)/7_finish.def $(OWN_DIR)/final_bad_spares.def
	@if $(SPARE_CHECK) --def $(OWN_DIR)/final_bad_spares.def > $(OWN_DIR)/spare_check_bad.log; then \
		echo "spare-check passed the broken copy"; exit 1; fi
	@for fault in $(SPARE_FAULTS); do grep -q "^spares: FAIL $$fault" $(OWN_DIR)/spare_check_bad.log \
		|| { echo "spare-check missed: $$fault"; exit 1; }; done
	@echo "spare-check refused the broken copy on each planted fault"

# Kit update, taken by ECO on the signed-off base database
include tools/eco.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_CELL_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_CELL_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_CHECK = python3 scripts/eco_check.py --banned $(KIT_ECO_DIR)/banned_cells.txt --lef $(KIT_CELL_LEF)

.PHONY: kit-eco eco eco-check eco-check-bad

# Updated copies of the technology LEF, extraction rules and layer RC, and the banned cells, which are written last
kit-eco: $(KIT_ECO_DIR)/banned_cells.txt

$(KIT_ECO_DIR)/banned_cells.txt: scripts/kit_update.py $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/IHP_rcx_patterns.rules \
		$(PLATFORM_DIR)/setRC.tcl $(KIT_CELL_LIBERTY)
	python3 scripts/kit_update.py --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --rules $(PLATFORM_DIR)/IHP_rcx_patterns.rules \
		--layer-rc $(PLATFORM_DIR)/setRC.tcl --liberty $(KIT_CELL_LIBERTY) --out $(KIT_ECO_DIR)

# ECO stage on the routed base, then its GDS. The base is taken as it stands and never rebuilt here,
# so the ECO depends on its DEF, which no rule makes
eco: $(ECO_DIR)/7_finish.gds

$(ECO_DIR)/7_finish.odb: $(FLOW_DIR)/7_finish.def flow/eco.tcl $(FLOW_SCRIPTS) $(SDC_FILE) $(PNR_HOOKS) tools/eco.mk \
		$(KIT_ECO_DIR)/banned_cells.txt | $(ECO_DIR)/logs
	DONT_USE_CELLS='$(PNR_DONT_USE)' ECO_DIR=$(ECO_DIR) KIT_ECO_DIR=$(KIT_ECO_DIR) $(run_eco)
	@grep "^eco: " $(ECO_DIR)/logs/eco.log

# KLayout takes a relative LEF path from the DEF's folder and then drops every via with only a warning,
# so the updated LEF goes by its full path and a via warning stops the build
$(ECO_DIR)/7_finish.gds: $(ECO_DIR)/7_finish.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(ECO_DIR)/7_finish.def -rd out=$@ -rd top=$(TOP) \
		-rd layer_map=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
		-rd lefs=$(abspath $(KIT_ECO_DIR))/sg13g2_tech.lef,$(KIT_CELL_LEF),$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
		-rd gds=$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
		> $(ECO_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/gds.log; exit 1; }
	@if grep -m 5 "Invalid via" $(ECO_DIR)/logs/gds.log; then echo "eco: the GDS lost vias"; rm -f $@; exit 1; fi
	@tail -n 1 $(ECO_DIR)/logs/gds.log

$(ECO_DIR)/logs:
	mkdir -p $@

# Banned cells left and base cells kept
eco-check: $(ECO_DIR)/7_finish.odb scripts/eco_check.py
	$(ECO_CHECK) --base $(FLOW_DIR)/7_finish.def --eco $(ECO_DIR)/7_finish.def

# Each bad case must fail, on its planted fault
eco-check-bad: scripts/eco_check.py $(KIT_ECO_DIR)/banned_cells.txt | $(ECO_DIR)/logs
	@for case in eco_bad_banned:"1 banned instances in the ECO" eco_bad_moved:"6 kept, 60.00%"; do \
		name=$${case%%:*}; fault=$${case#*:}; log=$(ECO_DIR)/logs/$$name.log; \
		if $(ECO_CHECK) --base tests/cases/$$name/base.def --eco tests/cases/$$name/eco.def > $$log; then \
			echo "eco-check passed $$name"; exit 1; fi; \
		grep -q "^eco-check: $$fault.*: FAIL" $$log || { echo "eco-check failed $$name for another reason"; cat $$log; exit 1; }; \
		echo "eco-check refused $$name: $$fault"; done

# Metal-only ECO stage for a change of function on the spares of the kit-update database
include meco.mk

# Hand-off views of every database, and reports of paths, size and placement by unit
include views.mk
include reports.mk

# Area and power measurements of the base layout
include measure.mk
include bench.mk
include liberty.mk
include rls.mk
include faults.mk
