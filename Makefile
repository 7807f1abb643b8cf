# Pauridia-SPC build

TOP := pauridia_spc
BUILD ?= build
DESIGN_JSON ?= design.json
SYNTH_DIR := $(BUILD)/synth$(if $(LANES),_lanes$(LANES))
FLOW_DIR := $(BUILD)/flow$(if $(LANES),_lanes$(LANES))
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
PNR_DONT_USE := sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfrbpq_* \
	sg13g2_sdfbbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_ebufn_* sg13g2_einvn_* \
	$(KIT_UPDATE_BARRED)

include tools/tools.mk

export TOP SYNTH_DIR FLOW_DIR RTL_FILE_LIST SDC_FILE NETLIST LANES SYNTH_THREADS
export FLOW_HOOKS := $(PNR_HOOKS)

RTL_FILES := $(shell python3 scripts/design_files.py $(DESIGN_JSON) 2>/dev/null | grep -v '^+incdir')
FLOW_SCRIPTS := flow/common.tcl flow/settings.tcl
STAGES := floorplan pins pdn place cts route finish

.PHONY: FORCE all synth equiv-synth count-cells $(STAGES) gds ci-flow check-floorplan check-floorplan-bad clean-flow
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

$(NETLIST): $(RTL_FILE_LIST) $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(SYNTH_DIR)/dont_use.txt tools/tools.mk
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

# Stream out with the kit's cell and macro layouts
gds: $(FLOW_DIR)/7_finish.gds

$(FLOW_DIR)/7_finish.gds: $(FLOW_DIR)/7_finish.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(FLOW_DIR)/7_finish.def -rd out=$@ -rd top=$(TOP) \
		-rd layer_map=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
		-rd lefs=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef,$(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
		-rd gds=$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

$(SYNTH_DIR) $(FLOW_DIR)/logs:
	mkdir -p $@

# Checks of the placed floorplan
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py --settings flow/settings.tcl \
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

ci-flow: check-floorplan check-floorplan-bad

clean-flow:
	rm -rf $(FLOW_DIR)
