# Pauridia-SPC hand-off views

VIEWS_DIR := $(PRODUCT_DIR)/views
# The two-lane block's base and ECO databases, or the derivative's one database
VIEW_DBS := $(if $(KIT_DIR),spc3,base eco)
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
VIEW_SHIFT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_JOBS ?= 3
# Capacitance factors of the slow and fast corners' extraction, as in the layout flow's settings
VIEW_RC_MAX := $(shell sed -n 's/^set rc_max_cap //p' flow/settings.tcl)
VIEW_RC_MIN := $(shell sed -n 's/^set rc_min_cap //p' flow/settings.tcl)
view_cap_factor = $(if $(filter slow%,$(1)),$(VIEW_RC_MAX),$(if $(filter fast%,$(1)),$(VIEW_RC_MIN),1.0))

# Extraction and plain constraints run in OpenROAD and OpenSTA, the sign-off's own tools, because the layout
# tool's extraction and port-budget arrivals differ from the sign-off's (tools/README.rst)
EXTRACT_SESSION = openroad -threads 1 -no_splash -exit
STA_SESSION = sta -no_splash -exit

# Liberty of every view: the files that the sign-off reads, the platform's where it has the cell, else the kit's
VIEW_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
view_macro_corner = $(if $(filter fast%,$(1)),fast_1p32V_m55C,$(1))
view_macro_lib = $(if $(wildcard $(PLATFORM_DIR)/lib/$(1)_typ_1p20V_25C.lib),$(PLATFORM_DIR)/lib,$(KIT_REF)/sg13g2_sram/lib)/$(1)_$(2).lib
view_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
	$(foreach macro,$(VIEW_MACROS),$(call view_macro_lib,$(macro),$(call view_macro_corner,$(1))))
# The same with the corner left as a pattern, for the load-back and the comparison
VIEW_LIBS_PATTERN = $(PLATFORM_DIR)/lib/sg13g2_stdcell_{corner}.lib \
	$(foreach macro,$(VIEW_MACROS),$(call view_macro_lib,$(macro),{macro_corner}))

# Cell and SRAM LEFs that the sign-off reads, on either database's technology LEF
VIEW_CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(VIEW_MACROS),\
	$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(macro).lef) $(KIT_REF)/sg13g2_sram/lef/$(macro).lef))

# Layout, technology LEF and extraction rules of each database: the base on the kit as shipped, the ECO on the kit update
VIEW_LAYOUT_base := $(FLOW_DIR)
VIEW_TECH_LEF_base := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
VIEW_RULES_base := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
VIEW_RULES_NAME_base := IHP_rcx_patterns.rules of the ihp-sg13g2 platform, as shipped
VIEW_LAYOUT_eco := $(ECO_DIR)
VIEW_TECH_LEF_eco := $(KIT_ECO_DIR)/sg13g2_tech.lef
VIEW_RULES_eco := $(KIT_ECO_DIR)/IHP_rcx_patterns.rules
VIEW_RULES_NAME_eco := IHP_rcx_patterns.rules of the kit update, wire capacitance of Metal1 to TopMetal1 times 1.12
# The ECO's SPEFs must carry the kit update's wire capacitance over the base's, within 3%
VIEW_WIRE_SCALE_eco := 1.12
# The derivative, built on the kit update
VIEW_LAYOUT_spc3 := $(FLOW_DIR)
VIEW_TECH_LEF_spc3 := $(KIT_ECO_DIR)/sg13g2_tech.lef
VIEW_RULES_spc3 := $(KIT_ECO_DIR)/IHP_rcx_patterns.rules
VIEW_RULES_NAME_spc3 := $(VIEW_RULES_NAME_eco)
# Sign-off run of each database, whose worst slacks the plain SDCs must give
VIEW_SIGNOFF_RUN_base := $(TOP)-base
VIEW_SIGNOFF_RUN_eco := $(TOP)-eco
VIEW_SIGNOFF_RUN_spc3 := $(TOP)
# The abstract obstructs Metal1 to Metal5 whole, and on the two top metals only what the layout draws
VIEW_FOLLOW_LAYERS := TopMetal1 TopMetal2

view_sdcs = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP).$(mode).$(corner).sdc))
view_files = $(addprefix $(VIEWS_DIR)/$(1)/,$(addprefix $(TOP),.gds .lef .v .pg.v .pins.txt) $(view_sdcs) \
	$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
	$(foreach corner,$(VIEW_SHIFT_CORNERS),$(TOP)_shift_$(corner).lib))

.PHONY: views views-check views-check-bad views-compare clock-insertion

views: $(foreach db,$(VIEW_DBS),$(VIEWS_DIR)/$(db)/manifest.txt)

# Each database's views depend on its DEF, which no rule makes, so that no view target rebuilds a layout
define view_rules
$(VIEWS_DIR)/$(1)/work:
	mkdir -p $$@

$(VIEWS_DIR)/$(1)/$(TOP).gds: $$(VIEW_LAYOUT_$(1))/7_finish.def | $(VIEWS_DIR)/$(1)/work
	@test $$(VIEW_LAYOUT_$(1))/7_finish.gds -nt $$< \
		|| { echo "views: $$(VIEW_LAYOUT_$(1))/7_finish.gds is older than its DEF, so stream it out first"; exit 1; }
	cp $$(VIEW_LAYOUT_$(1))/7_finish.gds $$@

$(VIEWS_DIR)/$(1)/$(TOP).pins.txt: $$(VIEW_LAYOUT_$(1))/7_finish.def scripts/pin_order.py | $(VIEWS_DIR)/$(1)/work
	python3 scripts/pin_order.py $$< > $$@

$(VIEWS_DIR)/$(1)/work/$(TOP).whole.lef $(VIEWS_DIR)/$(1)/$(TOP).v $(VIEWS_DIR)/$(1)/$(TOP).pg.v &: \
		$$(VIEW_LAYOUT_$(1))/7_finish.def flow/views.tcl | $(VIEWS_DIR)/$(1)/work
	VIEW_STEP=abstract VIEW_LAYOUT=$$(VIEW_LAYOUT_$(1))/7_finish.odb \
		$$(call run_view,$(VIEWS_DIR)/$(1),$(VIEWS_DIR)/$(1)/work/abstract.log)

# Obstruct the top metals only where the layout draws, so that the chip can strap between the block's straps
$(VIEWS_DIR)/$(1)/$(TOP).lef: $(VIEWS_DIR)/$(1)/work/$(TOP).whole.lef $(VIEWS_DIR)/$(1)/$(TOP).gds \
		$$(VIEW_TECH_LEF_$(1)) scripts/view_obstruction.py scripts/view_cover.py
	$(or $(PYTHON_EXE),python3) scripts/view_obstruction.py --lef $$< --gds $(VIEWS_DIR)/$(1)/$(TOP).gds \
		--tech-lef $$(VIEW_TECH_LEF_$(1)) --follow $(VIEW_FOLLOW_LAYERS) --out $$@.part > $(VIEWS_DIR)/$(1)/work/obstruction.log \
		|| { cat $(VIEWS_DIR)/$(1)/work/obstruction.log; exit 1; }
	mv $$@.part $$@

# Extract once, in the sign-off's extraction tool
$(VIEWS_DIR)/$(1)/work/nominal.spef: $$(VIEW_LAYOUT_$(1))/7_finish.def $$(VIEW_RULES_$(1)) $$(VIEW_TECH_LEF_$(1)) \
		flow/views.tcl flow/via_resistance.tcl | $(VIEWS_DIR)/$(1)/work
	VIEW_STEP=extract VIEW_DEF=$$(VIEW_LAYOUT_$(1))/7_finish.def VIEW_RULES=$$(VIEW_RULES_$(1)) \
		VIEW_LEFS='$$(VIEW_TECH_LEF_$(1)) $(VIEW_CELL_LEFS)' VIEW_TECH_LEF=$$(VIEW_TECH_LEF_$(1)) \
		VIEW_SPEF=$$@.part VIEW_OUT=$(VIEWS_DIR)/$(1) \
		$(EXTRACT_SESSION) -log $(VIEWS_DIR)/$(1)/work/extract.log flow/views.tcl > /dev/null \
		|| { tail -n 30 $(VIEWS_DIR)/$(1)/work/extract.log; exit 1; }
	mv $$@.part $$@

$(VIEWS_DIR)/$(1)/manifest.txt: $(call view_files,$(1)) $$(VIEW_RULES_$(1))
	{ echo "# $(TOP) hand-off views of the $(1) layout, $$(VIEW_LAYOUT_$(1))/7_finish.odb"; \
		echo "# Extraction rules of every SPEF: $$(VIEW_RULES_NAME_$(1)), sha256 $$$$(sha256sum < $$(VIEW_RULES_$(1)) | cut -c1-64)"; \
		echo "# Liberty of the cells and SRAMs under every model and SDC: $(notdir $(call view_libs,typ_1p20V_25C)) and their other corners"; \
		cd $(VIEWS_DIR)/$(1) && sha256sum $$(notdir $(call view_files,$(1))); } > $$@.part
	mv $$@.part $$@
	@echo "views: $(1) written to $(VIEWS_DIR)/$(1)"
endef

# Parasitics of one database at one corner: the nominal extraction, its capacitance scaled to the corner
define view_corner_rules
$(VIEWS_DIR)/$(1)/$(TOP)_$(2).spef: $(VIEWS_DIR)/$(1)/work/nominal.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py $$< $$@.part --cap $(call view_cap_factor,$(2))
	sed -i -e 's/^\*DATE .*/*DATE ""/' -e '1a // Extraction rules: $$(VIEW_RULES_NAME_$(1))' \
		-e '1a // Corner: $(2), capacitance times $(call view_cap_factor,$(2))' $$@.part
	mv $$@.part $$@
endef

# Plain SDC of one database, mode and corner: the project's constraints with the budgets' clock arrival written out
define view_sdc_rules
$(VIEWS_DIR)/$(1)/work/$(2).$(3).arrivals: $(VIEWS_DIR)/$(1)/$(TOP).v $(VIEWS_DIR)/$(1)/$(TOP)_$(3).spef constraints/$(2).sdc \
		scripts/plain_sdc.tcl
	TOP=$(TOP) VIEW_LIBS='$(call view_libs,$(3))' VIEW_NETLIST=$(VIEWS_DIR)/$(1)/$(TOP).v \
		VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(TOP)_$(3).spef VIEW_SDC=constraints/$(2).sdc VIEW_CLOCKS='clk_dsp pclk' \
		VIEW_OUT=$$@.part $(STA_SESSION) scripts/plain_sdc.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
	mv $$@.part $$@

$(VIEWS_DIR)/$(1)/$(TOP).$(2).$(3).sdc: $(VIEWS_DIR)/$(1)/work/$(2).$(3).arrivals scripts/plain_sdc.py
	python3 scripts/plain_sdc.py --sdc constraints/$(2).sdc --arrivals $$< --mode $(2) --corner $(3) --layout $(1) --out $$@

$(VIEWS_DIR)/$(1)/work/model.$(2).$(3).sdc: $(VIEWS_DIR)/$(1)/work/$(2).$(3).arrivals scripts/plain_sdc.py
	python3 scripts/plain_sdc.py --sdc constraints/$(2).sdc --arrivals $$< --mode $(2) --corner $(3) --layout $(1) \
		--no-drivers --out $$@
endef

# Timing model of one database, mode and corner, from one session that loads that corner alone
define view_model_rules
$(VIEWS_DIR)/$(1)/$(TOP)_$(if $(filter shift,$(2)),shift_)$(3).lib: $(VIEWS_DIR)/$(1)/work/model.$(2).$(3).sdc \
		$(VIEWS_DIR)/$(1)/$(TOP)_$(3).spef flow/views.tcl
	VIEW_STEP=model VIEW_LAYOUT=$$(VIEW_LAYOUT_$(1))/7_finish.odb VIEW_CORNER=$(3) VIEW_LIBS='$(call view_libs,$(3))' \
		VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(TOP)_$(3).spef VIEW_SDC=$$< VIEW_MODEL=$$@ \
		VIEW_LIBRARY=$(TOP)_$(if $(filter shift,$(2)),shift_)$(3) \
		$$(call run_view,$(VIEWS_DIR)/$(1),$(VIEWS_DIR)/$(1)/work/model_$(2)_$(3).log)
endef

$(foreach db,$(VIEW_DBS),$(eval $(call view_rules,$(db))))
$(foreach db,$(VIEW_DBS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_rules,$(db),$(corner)))))
$(foreach db,$(VIEW_DBS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call view_sdc_rules,$(db),$(mode),$(corner))))))
$(foreach db,$(VIEW_DBS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model_rules,$(db),func,$(corner)))))
$(foreach db,$(VIEW_DBS),$(foreach corner,$(VIEW_SHIFT_CORNERS),$(eval $(call view_model_rules,$(db),shift,$(corner)))))

# Load-back of each database's views in a fresh session of the tool that reads it, and in the sign-off's timer
# for the plain SDCs, whose worst slacks must equal the sign-off's
VIEW_CHECK = python3 scripts/view_check.py --top $(TOP) --corners "$(VIEW_CORNERS)" --session "$(VIEW_SESSION)" \
	--timing-session "$(STA_SESSION)" --shift-corners "$(VIEW_SHIFT_CORNERS)" --libs '$(VIEW_LIBS_PATTERN)' \
	--klayout-python $(or $(PYTHON_EXE),python3) --timing-warnings "$(VIEW_TIMING_WARNINGS)" --jobs $(VIEW_JOBS)
view_check = $(VIEW_CHECK) --views $(2) --tech-lef $(VIEW_TECH_LEF_$(1)) --signoff-report $(SIGNOFF_DIR)/$(VIEW_SIGNOFF_RUN_$(1))/report.json \
	$(if $(VIEW_WIRE_SCALE_$(1)),--against $(VIEWS_DIR)/base --wire-scale $(VIEW_WIRE_SCALE_$(1)))

VIEW_CHECK_SCRIPTS := scripts/view_check.py scripts/plain_sdc.py scripts/view_abstract.tcl scripts/view_timing.tcl \
	scripts/view_netlist.tcl scripts/view_gds.py scripts/view_cover.py

views-check: views $(VIEW_CHECK_SCRIPTS)
	@status=0; $(foreach db,$(VIEW_DBS),$(call view_check,$(db),$(VIEWS_DIR)/$(db)) --kit-libs || status=1;) exit $$status

# The bad case: the base's views with a timing model that lacks a pin, a GDS whose top cell is renamed and
# that holds one TopMetal2 shape outside the LEF, one plain SDC missing, and another replaced by the project's
# own constraints, which source the sign-off's procedures. The check must fail on each
VIEW_BAD_DIR := $(VIEWS_DIR)/bad
VIEW_BAD_LIB := $(TOP)_$(word 2,$(VIEW_CORNERS)).lib
VIEW_BAD_MISSING := $(TOP).shift.$(word 2,$(VIEW_CORNERS)).sdc
VIEW_BAD_SDC := $(TOP).func.$(firstword $(VIEW_CORNERS)).sdc
VIEW_BAD_FAULTS := "pin l1_in_valid of the LEF is missing from the Liberty" "the top cell must be $(TOP) alone" \
	"TopMetal2: .* outside the LEF's pins and obstructions" "$(VIEW_BAD_MISSING) is missing" \
	"the SDC calls .*source.* so it sources or calls something outside itself"

$(VIEW_BAD_DIR)/$(VIEW_BAD_LIB): $(VIEWS_DIR)/base/$(VIEW_BAD_LIB) scripts/view_break.py
	mkdir -p $(@D)
	python3 scripts/view_break.py --liberty $< $@ --drop-pin l1_in_valid

# Plant the shape between two supply straps, where the new abstract leaves TopMetal2 free
$(VIEW_BAD_DIR)/$(TOP).gds: $(VIEWS_DIR)/base/$(TOP).gds scripts/view_break.py scripts/view_plant_shape.py
	mkdir -p $(@D)
	$(or $(PYTHON_EXE),python3) scripts/view_break.py --gds $< $(@:.gds=.renamed.gds) --top-name $(TOP)_renamed
	$(or $(PYTHON_EXE),python3) scripts/view_plant_shape.py --gds $(@:.gds=.renamed.gds) --out $@ --add-shape TopMetal2 1000 1110 1010 1120
	rm -f $(@:.gds=.renamed.gds)

$(VIEW_BAD_DIR)/$(VIEW_BAD_SDC): constraints/func.sdc
	mkdir -p $(@D)
	cp $< $@

views-check-bad: $(call view_files,base) $(VIEW_BAD_DIR)/$(VIEW_BAD_LIB) $(VIEW_BAD_DIR)/$(TOP).gds \
		$(VIEW_BAD_DIR)/$(VIEW_BAD_SDC) $(VIEW_CHECK_SCRIPTS)
	@rm -f $(VIEW_BAD_DIR)/$(VIEW_BAD_MISSING) $(VIEW_BAD_DIR)/loadback.txt
	@for file in $(filter-out $(VIEW_BAD_LIB) $(TOP).gds $(VIEW_BAD_MISSING) $(VIEW_BAD_SDC),$(notdir $(call view_files,base))); do \
		ln -sfn ../base/$$file $(VIEW_BAD_DIR)/$$file; done
	@if $(call view_check,base,$(VIEW_BAD_DIR)) > $(VIEW_BAD_DIR)/check.log; then \
		echo "views-check passed the broken views"; exit 1; fi
	@for fault in $(VIEW_BAD_FAULTS); do grep -q "FAIL .*$$fault" $(VIEW_BAD_DIR)/loadback.txt \
		|| { echo "views-check missed: $$fault"; cat $(VIEW_BAD_DIR)/check.log; exit 1; }; done
	@echo "views-check refused the broken views: a Liberty pin removed, the GDS top cell renamed and a TopMetal2 shape" \
		"planted outside the LEF, a plain SDC missing, and an SDC that sources the sign-off's procedures"

# Timing model against the routed layout, and clock insertion at the registers and SRAMs
views-compare: views scripts/view_compare.py scripts/view_ports.tcl
	python3 scripts/view_compare.py --views $(VIEWS_DIR) --dbs "$(VIEW_DBS)" --corners "$(VIEW_CORNERS)" --top $(TOP) \
		--shift-corners "$(VIEW_SHIFT_CORNERS)" --libs '$(VIEW_LIBS_PATTERN)' --session "$(VIEW_SESSION)" \
		--jobs $(VIEW_JOBS)

clock-insertion: views scripts/view_clock_insertion.py scripts/view_clock_insertion.tcl
	python3 scripts/view_clock_insertion.py $(foreach db,$(VIEW_DBS),--layout $(db)=$(VIEW_LAYOUT_$(db))/7_finish.odb) \
		--views $(VIEWS_DIR) --corners "$(VIEW_CORNERS)" --clocks "clk_dsp pclk" --libs '$(VIEW_LIBS_PATTERN)' \
		--sdc '$(VIEWS_DIR)/{layout}/$(TOP).func.{corner}.sdc' --top $(TOP) \
		--session "$(VIEW_SESSION)" --jobs $(VIEW_JOBS)
