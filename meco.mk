# Release 1.3 merge flag, on a patched copy

MECO_SRC := $(MECO_DIR)/src
MECO_PATCH := eco/retune_merged.patch
MECO_COPY := rtl model tb tests design.json

.PHONY: meco-src

meco-src: $(MECO_DIR)/src.stamp

$(MECO_DIR):
	mkdir -p $@

# Hash files $(2) under folder $(1) into $(3), rewritten only when the content changes, so that stages rerun on content
meco_sum = (cd $(1) && find $(2) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum) > $(3).new; \
	if cmp -s $(3).new $(3); then rm $(3).new; else mv $(3).new $(3); fi

$(MECO_DIR)/inputs.sum: FORCE | $(MECO_DIR)
	@$(call meco_sum,.,$(MECO_COPY) $(MECO_PATCH) meco.mk,$@)

# Copy the sources and apply the patch, refusing any hunk that fails or needs fuzz
$(MECO_DIR)/src.stamp: $(MECO_DIR)/inputs.sum
	@echo "meco: patching a copy in $(MECO_SRC)"
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)
	cp -r rtl model tb tests design.json $(MECO_SRC)/
	@cd $(MECO_SRC) && patch -p1 --no-backup-if-mismatch -F0 < $(abspath $(MECO_PATCH)) > $(abspath $(MECO_DIR))/patch.log 2>&1; \
	status=$$?; cat $(abspath $(MECO_DIR))/patch.log; \
	if [ $$status -ne 0 ] || [ -n "$$(find . -name '*.rej')" ]; then echo "meco: $(MECO_PATCH) does not apply cleanly"; exit 1; fi
	touch $@

# Synthesis of the patched copy: the netlist that the metal-only ECO must equal
MECO_SYNTH_DIR := $(MECO_DIR)/synth
MECO_NETLIST := $(MECO_SYNTH_DIR)/synth.v

.PHONY: meco-synth meco meco-equiv

meco-synth: $(MECO_NETLIST)

$(MECO_NETLIST): SYNTH_DIR := $(MECO_SYNTH_DIR)
$(MECO_NETLIST): RTL_FILE_LIST := $(MECO_SYNTH_DIR)/files.f
$(MECO_DIR)/rtl.sum: $(MECO_DIR)/src.stamp
	@$(call meco_sum,$(MECO_SRC),rtl design.json,$(abspath $@))

# Synthesize again only when the copy's RTL changes, not its bench
$(MECO_NETLIST): $(MECO_DIR)/rtl.sum $(SDC_FILE) $(SYNTH_SCRIPT) $(SYNTH_DIR)/dont_use.txt tools/tools.mk
	mkdir -p $(MECO_SYNTH_DIR)
	python3 scripts/design_files.py $(MECO_SRC)/design.json | sed 's|^|$(MECO_SRC)/|' > $(MECO_SYNTH_DIR)/files.f
	rm -f $(MECO_SYNTH_DIR)/run.json
	DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(run_synth)
	@grep -h "FLOW-040" $(MECO_SYNTH_DIR)/synth.log

# The metal-only ECO on the routed kit-update database, then its GDS with the update's LEF
MECO_CHANGE := flow/meco_retune_merged.tcl

meco: $(MECO_DIR)/7_finish.gds $(MECO_DIR)/design.json

$(MECO_DIR)/7_finish.odb: $(ECO_DIR)/7_finish.odb flow/meco.tcl $(MECO_CHANGE) $(FLOW_SCRIPTS) $(SDC_FILE) $(PNR_HOOKS) \
		tools/eco.mk $(MECO_NETLIST) | $(MECO_DIR)/logs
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

$(MECO_DIR)/logs:
	mkdir -p $@

# Proof of the ECO's netlist against the patched copy's synthesis, with scan held off
meco-equiv: $(MECO_DIR)/7_finish.odb $(MECO_NETLIST) scripts/write_netlist.tcl scripts/drop_ports.py
	$(call write_netlist,$(MECO_DIR)/7_finish.odb,$(MECO_DIR)/final.v)
	tools/eqcheck/place_check.sh $(MECO_DIR)/final.v $(MECO_NETLIST) $(MECO_DIR)/equiv

# The copy's design description for the sign-off, with its paths from the project's root
$(MECO_DIR)/design.json: $(MECO_DIR)/src.stamp scripts/design_copy.py
	python3 scripts/design_copy.py $(MECO_SRC)/design.json --prefix $(MECO_SRC) --out $@

# Masks that the change redrew, layer by layer, against the kit-update database; every other layer must hold
MECO_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
MASK_DIFF = $(or $(PYTHON_EXE),python3) scripts/mask_diff.py --top $(TOP) \
	--layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --may-change $(MECO_MASKS)

.PHONY: masks masks-bad

masks: $(MECO_DIR)/7_finish.gds $(ECO_DIR)/7_finish.gds scripts/mask_diff.py
	$(MASK_DIFF) --before $(ECO_DIR)/7_finish.gds --after $(MECO_DIR)/7_finish.gds --json $(MECO_DIR)/masks.json

# The kit-update ECO swapped and added cells, so its masks against the base's must fail on the base layers
masks-bad: $(FLOW_DIR)/7_finish.gds $(ECO_DIR)/7_finish.gds scripts/mask_diff.py | $(MECO_DIR)/logs
	@if $(MASK_DIFF) --before $(FLOW_DIR)/7_finish.gds --after $(ECO_DIR)/7_finish.gds > $(MECO_DIR)/logs/masks_bad.log; then \
		echo "masks passed a change of cells"; exit 1; fi
	@grep -q "^masks: FAIL layers that must hold changed: .*Activ" $(MECO_DIR)/logs/masks_bad.log \
		|| { tail -n 5 $(MECO_DIR)/logs/masks_bad.log; echo "masks failed the change of cells for another reason"; exit 1; }
	@echo "masks refused the kit-update ECO's change of cells"
