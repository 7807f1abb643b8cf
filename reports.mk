# Pauridia-SPC reports: worst paths, cells by unit and the placement picture by unit

REPORTS_DIR := $(PRODUCT_DIR)/reports
REPORTS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VARIANT ?= base
REPORT_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
REPORT_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(REPORT_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
REPORT_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(REPORT_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

.PHONY: reports worst-paths worst-paths-bad unit-cells unit-cells-bad unit-picture unit-picture-bad layout-picture layout-sums layout-sums-bad \
	layout-sums-record

reports: unit-cells unit-picture
	$(MAKE) --no-print-directory worst-paths VARIANT=base
	$(MAKE) --no-print-directory worst-paths VARIANT=eco

$(REPORTS_DIR)/bad:
	mkdir -p $@

# Worst setup paths at the slow corner and hold paths at the fast one, of one database (VARIANT), from the
# sign-off run's parasitics. The databases are read as they stand and never rebuilt here
WORST_PATHS_DB ?= $(LAYOUT_DIR)/7_finish.odb
WORST_PATHS_LAYER_RC = $(if $(UPDATED_KIT),$(KIT_ECO_DIR),$(PLATFORM_DIR))/setRC.tcl
# Read only where WORST_PATHS_DB names a DEF
WORST_PATHS_LEFS = $(if $(UPDATED_KIT),$(KIT_ECO_DIR),$(PLATFORM_DIR)/lef)/sg13g2_tech.lef $(REPORT_LEFS)
# Liberty of the sign-off run read: the platform's (platform) or the kit's own (kit)
LIBERTY ?= platform
SIGNOFF_RUN = $(if $(filter kit,$(LIBERTY)),$(TOP)_lib014,$(TOP))$(if $(KIT_DIR),,-$(VARIANT))
SIGNOFF_PARASITICS ?= $(SIGNOFF_DIR)/$(SIGNOFF_RUN)/parasitics
SPEF_SLOW ?= $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
SPEF_FAST ?= $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
# Left empty, the worst slack is not compared with a sign-off report
SIGNOFF_REPORT ?= $(SIGNOFF_DIR)/$(SIGNOFF_RUN)/report.json
# Read the Liberty that sign-off reads: the platform's cells, and the kit's SRAMs where the platform has none;
# with LIBERTY=kit, the kit's cells and SRAMs
WORST_PATHS_CELL_LIBS ?= $(if $(filter kit,$(LIBERTY)),$(KIT_REF)/sg13g2_stdcell/lib,$(PLATFORM_DIR)/lib)
WORST_PATHS_OUT = $(REPORTS_DIR)/$(VARIANT)$(if $(filter kit,$(LIBERTY)),_lib014)
WORST_PATHS = python3 scripts/worst_paths.py --session "$(PNR_SESSION)" --sdc constraints/func.sdc \
	--cell-libs $(WORST_PATHS_CELL_LIBS) --macro-libs $(KIT_REF)/sg13g2_sram/lib --variant $(VARIANT) --db $(WORST_PATHS_DB) \
	$(addprefix --lef ,$(WORST_PATHS_LEFS))

worst-paths: scripts/worst_paths.py scripts/worst_paths.tcl
	$(WORST_PATHS) --layer-rc $(WORST_PATHS_LAYER_RC) --spef-slow $(SPEF_SLOW) --spef-fast $(SPEF_FAST) \
		--signoff-report "$(SIGNOFF_REPORT)" --out $(WORST_PATHS_OUT)

worst-paths-bad: scripts/worst_paths.py scripts/worst_paths.tcl | $(REPORTS_DIR)/bad
	@if $(WORST_PATHS) --spef-slow $(REPORTS_DIR)/bad/missing.spef --spef-fast $(SPEF_FAST) --out $(REPORTS_DIR)/bad/worst_paths \
		> $(REPORTS_DIR)/bad/worst_paths.log; then echo "worst-paths passed a missing SPEF"; exit 1; fi
	@grep -q "^worst paths: FAIL .*/missing.spef does not exist" $(REPORTS_DIR)/bad/worst_paths.log \
		|| { cat $(REPORTS_DIR)/bad/worst_paths.log; echo "worst-paths failed the missing SPEF for another reason"; exit 1; }
	@echo "worst-paths refused the missing SPEF"

# Cells by unit, from a second synthesis that keeps the hierarchy, against the flat netlist
UNIT_SYNTH_DIR := $(REPORTS_DIR)/synth_units
UNIT_CELLS = python3 scripts/unit_cells.py $(addprefix --liberty ,$(REPORT_LIBERTY)) $(addprefix --macro ,$(REPORT_MACROS))

$(UNIT_SYNTH_DIR)/synth.v: $(RTL_FILES) $(DESIGN_JSON) $(SDC_FILE) $(SYNTH_SCRIPT) tools/tools.mk scripts/design_files.py
	mkdir -p $(UNIT_SYNTH_DIR)
	python3 scripts/design_files.py $(DESIGN_JSON) > $(UNIT_SYNTH_DIR)/files.f
	DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(call run_synth_units,$(UNIT_SYNTH_DIR))

unit-cells: $(UNIT_SYNTH_DIR)/synth.v scripts/unit_cells.py
	$(UNIT_CELLS) --hierarchical $< --flat $(NETLIST) --part 'u_rls.g_recip[0]' --part 'u_rls.g_recip[1]' --out $(REPORTS_DIR)

# The flat netlist in place of the hierarchical one, and a part that matches no register, must be refused
unit-cells-bad: scripts/unit_cells.py $(UNIT_SYNTH_DIR)/synth.v | $(REPORTS_DIR)/bad
	@if $(UNIT_CELLS) --hierarchical $(NETLIST) --flat $(NETLIST) --out $(REPORTS_DIR)/bad > $(REPORTS_DIR)/bad/unit_cells.log; then \
		echo "unit-cells passed a flat netlist as the hierarchical one"; exit 1; fi
	@grep -q "^unit cells: FAIL .* so the netlist keeps no hierarchy" $(REPORTS_DIR)/bad/unit_cells.log \
		|| { cat $(REPORTS_DIR)/bad/unit_cells.log; echo "unit-cells failed the flat netlist for another reason"; exit 1; }
	@echo "unit-cells refused the flat netlist"
	@if $(UNIT_CELLS) --hierarchical $(UNIT_SYNTH_DIR)/synth.v --flat $(NETLIST) --part 'u_rls.g_recip[2]' --out $(REPORTS_DIR)/bad \
		> $(REPORTS_DIR)/bad/unit_cells_part.log; then echo "unit-cells passed a part that matches no register"; exit 1; fi
	@grep -q "^unit cells: FAIL part u_rls.g_recip\[2\] matches no register" $(REPORTS_DIR)/bad/unit_cells_part.log \
		|| { cat $(REPORTS_DIR)/bad/unit_cells_part.log; echo "unit-cells failed the missing part for another reason"; exit 1; }
	@echo "unit-cells refused a part that matches no register"

# Placement picture of the base database by unit, committed in doc/
UNIT_PICTURE = $(REPORTS_PYTHON) scripts/unit_picture.py --def $(FLOW_DIR)/7_finish.def $(addprefix --liberty ,$(REPORT_LIBERTY)) \
	--title "Pauridia-SPC base layout, cells by unit"

unit-picture: scripts/unit_picture.py scripts/unit_cells.py
	$(UNIT_PICTURE) $(addprefix --lef ,$(REPORT_LEFS)) --out doc/floorplan_units.png

# Without the SRAM LEFs the macros have no size, which must stop the picture
unit-picture-bad: scripts/unit_picture.py scripts/unit_cells.py | $(REPORTS_DIR)/bad
	@if $(UNIT_PICTURE) --lef $(firstword $(REPORT_LEFS)) --out $(REPORTS_DIR)/bad/floorplan_units.png \
		> $(REPORTS_DIR)/bad/unit_picture.log; then echo "unit-picture passed a layout whose macros have no LEF"; exit 1; fi
	@grep -q "^unit picture: FAIL no LEF size for RM_IHPSG13_1P_256x32_c2_bm_bist" $(REPORTS_DIR)/bad/unit_picture.log \
		|| { cat $(REPORTS_DIR)/bad/unit_picture.log; echo "unit-picture failed the missing LEF for another reason"; exit 1; }
	@echo "unit-picture refused the layout without macro LEFs"

# Layout picture of the routed base database, committed in runs/. OpenROAD draws it, since the layout tool's
# own save_image draws nothing (see the tools' notes)
LAYOUT_PICTURE_DEF ?= $(FLOW_DIR)/7_finish.def
LAYOUT_PICTURE ?= runs/layout$(if $(KIT_DIR),_spc3).png

layout-picture: scripts/layout_image.tcl
	@test -f $(LAYOUT_PICTURE_DEF) || { echo "layout-picture: FAIL $(LAYOUT_PICTURE_DEF) does not exist"; exit 1; }
	rm -f $(LAYOUT_PICTURE)
	mkdir -p $(REPORTS_DIR)
	LAYOUT_DEF=$(LAYOUT_PICTURE_DEF) LAYOUT_PNG=$(LAYOUT_PICTURE) QT_QPA_PLATFORM=offscreen \
		openroad -threads 4 -no_splash -exit scripts/layout_image.tcl > $(REPORTS_DIR)/layout_picture.log 2>&1 \
		|| { tail -n 20 $(REPORTS_DIR)/layout_picture.log; exit 1; }
	@test -s $(LAYOUT_PICTURE) || { echo "layout-picture: FAIL no picture was written"; exit 1; }
	@echo "layout-picture: $(LAYOUT_PICTURE) from $(LAYOUT_PICTURE_DEF)"

# SHA-256 of the synthesized netlist and each database's DEF, and of its GDS with the write times cleared,
# since the GDS writer stamps each library and cell with the time of the run
# Both products hold release 3.1's layout, each product's files in its own sums file
ifdef KIT_DIR
LAYOUT_SUMS_FILES = $(NETLIST) $(FLOW_DIR)/7_finish.def
LAYOUT_SUMS_GDS = $(FLOW_DIR)/7_finish.gds
LAYOUT_SUMS_RELEASE := runs/release_3.1_spc3.sums
LAYOUT_SUMS_OF := release 3.1
else
LAYOUT_SUMS_FILES = $(NETLIST) $(FLOW_DIR)/7_finish.def $(ECO_DIR)/7_finish.def
LAYOUT_SUMS_GDS = $(FLOW_DIR)/7_finish.gds $(ECO_DIR)/7_finish.gds
LAYOUT_SUMS_RELEASE := runs/release_3.1.sums
LAYOUT_SUMS_OF := release 3.1
endif
# The routed DEF's name in a sums file, where the build folder is always called build
LAYOUT_SUMS_DEF := build/$(patsubst $(BUILD)/%,%,$(FLOW_DIR))/7_finish.def

layout-sums: scripts/gds_digest.py
	@mkdir -p $(REPORTS_DIR); for file in $(LAYOUT_SUMS_FILES) $(LAYOUT_SUMS_GDS); do test -f $$file || { echo "layout sums: FAIL $$file does not exist"; exit 1; }; done
	@{ sha256sum $(LAYOUT_SUMS_FILES) && python3 scripts/gds_digest.py $(LAYOUT_SUMS_GDS); } > $(REPORTS_DIR)/layout_sums.txt \
		|| { cat $(REPORTS_DIR)/layout_sums.txt; exit 1; }
	@cat $(REPORTS_DIR)/layout_sums.txt
	python3 scripts/layout_sums_check.py --reference $(LAYOUT_SUMS_RELEASE) --sums $(REPORTS_DIR)/layout_sums.txt --build $(BUILD)

# Write the product's release sums file from the layout of this build, which run SUMS_RUN made
layout-sums-record: scripts/gds_digest.py
	@test -n "$(SUMS_RUN)" || { echo "layout-sums-record: name the run that built the layout with SUMS_RUN"; exit 1; }
	@for file in $(LAYOUT_SUMS_FILES) $(LAYOUT_SUMS_GDS); do test -f $$file || { echo "layout-sums-record: $$file does not exist"; exit 1; }; done
	@{ echo "# Generated by make$(if $(KIT_DIR), PRODUCT=$(PRODUCT)) layout-sums-record SUMS_RUN=$(SUMS_RUN); not edited by hand."; \
		echo "# $(TOP), $(LAYOUT_SUMS_OF): SHA-256 of the synthesized netlist and routed DEF$(if $(KIT_DIR),,s), and the GDS digest$(if $(KIT_DIR),,s)"; \
		echo "# with write times cleared, of the layout that run $(SUMS_RUN) built"; \
		sha256sum $(LAYOUT_SUMS_FILES) && python3 scripts/gds_digest.py $(LAYOUT_SUMS_GDS); } \
		| sed 's|  $(BUILD)/|  build/|' > $(LAYOUT_SUMS_RELEASE).new || { rm -f $(LAYOUT_SUMS_RELEASE).new; exit 1; }
	@mv $(LAYOUT_SUMS_RELEASE).new $(LAYOUT_SUMS_RELEASE); cat $(LAYOUT_SUMS_RELEASE)

# A GDS cut short must be refused
layout-sums-bad: scripts/gds_digest.py | $(REPORTS_DIR)/bad
	@test -f $(FLOW_DIR)/7_finish.gds || { echo "layout-sums-bad: $(FLOW_DIR)/7_finish.gds does not exist"; exit 1; }
	@head -c 100000 $(FLOW_DIR)/7_finish.gds > $(REPORTS_DIR)/bad/cut.gds
	@if python3 scripts/gds_digest.py $(REPORTS_DIR)/bad/cut.gds > $(REPORTS_DIR)/bad/gds_digest.log; then \
		echo "layout-sums passed a GDS cut short"; exit 1; fi
	@grep -q "^gds digest: FAIL .* runs past the end" $(REPORTS_DIR)/bad/gds_digest.log \
		|| { cat $(REPORTS_DIR)/bad/gds_digest.log; echo "layout-sums failed the cut GDS for another reason"; exit 1; }
	@echo "layout-sums refused the GDS cut short"
	@test -f $(FLOW_DIR)/7_finish.def || { echo "layout-sums-bad: $(FLOW_DIR)/7_finish.def does not exist"; exit 1; }
	@{ cat $(FLOW_DIR)/7_finish.def; echo "# one line more"; } > $(REPORTS_DIR)/bad/7_finish.def
	@digest=$$(sha256sum < $(REPORTS_DIR)/bad/7_finish.def | cut -c1-64); \
		sed "s|^[0-9a-f]*  \($(LAYOUT_SUMS_DEF)\)$$|$$digest  \1|" $(LAYOUT_SUMS_RELEASE) > $(REPORTS_DIR)/bad/changed.sums; \
		grep -q "^$$digest  $(LAYOUT_SUMS_DEF)$$" $(REPORTS_DIR)/bad/changed.sums || { echo "layout-sums-bad: no DEF sum to change"; exit 1; }
	@if python3 scripts/layout_sums_check.py --reference $(LAYOUT_SUMS_RELEASE) --sums $(REPORTS_DIR)/bad/changed.sums \
		> $(REPORTS_DIR)/bad/layout_sums_check.log; then echo "layout-sums passed a changed DEF of $(TOP)"; exit 1; fi
	@grep -q "^layout sums: FAIL $(LAYOUT_SUMS_DEF) is " $(REPORTS_DIR)/bad/layout_sums_check.log \
		|| { cat $(REPORTS_DIR)/bad/layout_sums_check.log; echo "layout-sums failed the changed DEF for another reason"; exit 1; }
	@echo "layout-sums refused a DEF of $(TOP) changed by one line, whose sum differs from $(LAYOUT_SUMS_OF)'s"
