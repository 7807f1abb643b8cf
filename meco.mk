# Metal-only ECO on the kit-update database

# Change script that maps the new function onto spare cells (MECO_CHANGE=flow/meco_<change>.tcl); once given,
# it is kept in the build folder, so that make masks need not name it again
MECO_CHANGE ?= $(shell cat $(MECO_DIR)/change.txt 2>/dev/null)

.PHONY: meco masks masks-bad

meco: $(MECO_DIR)/7_finish.gds

$(MECO_DIR)/logs:
	mkdir -p $@

# Record the change's name in a file that changes only with it, so that naming another change reruns the stage
$(MECO_DIR)/change.txt: FORCE | $(MECO_DIR)/logs
	@test -n "$(MECO_CHANGE)" || { echo "meco: no change script, so run make meco MECO_CHANGE=flow/meco_<change>.tcl"; exit 1; }
	@test -f "$(MECO_CHANGE)" || { echo "meco: the change script $(MECO_CHANGE) does not exist"; exit 1; }
	@echo '$(MECO_CHANGE)' | cmp -s - $@ || echo '$(MECO_CHANGE)' > $@

# The stage on the routed kit-update database, then its GDS with the update's LEF. The kit-update database is
# taken as it stands and never rebuilt here, so the stage depends on its DEF, which no rule makes
$(MECO_DIR)/7_finish.odb: $(ECO_DIR)/7_finish.def $(MECO_DIR)/change.txt $(MECO_CHANGE) flow/meco.tcl $(FLOW_SCRIPTS) \
		$(SDC_FILE) $(PNR_HOOKS) tools/eco.mk | $(MECO_DIR)/logs
	DONT_USE_CELLS='$(PNR_DONT_USE)' ECO_DIR=$(ECO_DIR) MECO_DIR=$(MECO_DIR) KIT_ECO_DIR=$(KIT_ECO_DIR) \
		MECO_CHANGE=$(MECO_CHANGE) $(run_meco)
	@grep "^meco: " $(MECO_DIR)/logs/meco.log

$(MECO_DIR)/7_finish.gds: $(MECO_DIR)/7_finish.odb scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd def_file=$(MECO_DIR)/7_finish.def -rd out=$@ -rd top=$(TOP) \
		-rd layer_map=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map \
		-rd lefs=$(abspath $(KIT_ECO_DIR))/sg13g2_tech.lef,$(KIT_CELL_LEF),$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef,$(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
		-rd gds=$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
		> $(MECO_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(MECO_DIR)/logs/gds.log; exit 1; }
	@if grep -m 5 "Invalid via" $(MECO_DIR)/logs/gds.log; then echo "meco: the GDS lost vias"; rm -f $@; exit 1; fi
	@tail -n 1 $(MECO_DIR)/logs/gds.log

# Masks that a change may redraw, against the kit-update database's; every other layer must hold.
# Release 1.3 redrew Metal4 and Metal5 too, because the nets it tapped ran there and are rerouted whole
MECO_MASKS ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
MASK_DIFF = $(or $(PYTHON_EXE),python3) scripts/mask_diff.py --top $(TOP) \
	--layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --may-change $(MECO_MASKS)

masks: $(MECO_DIR)/7_finish.gds $(ECO_DIR)/7_finish.gds scripts/mask_diff.py
	$(MASK_DIFF) --before $(ECO_DIR)/7_finish.gds --after $(MECO_DIR)/7_finish.gds --json $(MECO_DIR)/masks.json

# The kit-update ECO swapped and added cells, so its masks against the base's must fail on the base layers
masks-bad: $(FLOW_DIR)/7_finish.gds $(ECO_DIR)/7_finish.gds scripts/mask_diff.py | $(MECO_DIR)/logs
	@if $(MASK_DIFF) --before $(FLOW_DIR)/7_finish.gds --after $(ECO_DIR)/7_finish.gds > $(MECO_DIR)/logs/masks_bad.log; then \
		echo "masks passed a change of cells"; exit 1; fi
	@grep -q "^masks: FAIL layers that must hold changed: .*Activ" $(MECO_DIR)/logs/masks_bad.log \
		|| { tail -n 5 $(MECO_DIR)/logs/masks_bad.log; echo "masks failed the change of cells for another reason"; exit 1; }
	@echo "masks refused the kit-update ECO's change of cells"
