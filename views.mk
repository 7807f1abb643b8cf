# Pauridia-SPC hand-off views

VIEWS_DIR := $(BUILD)/views
VIEW_DBS := base eco
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_JOBS ?= 3
# Capacitance factors of the slow and fast corners' extraction, as in the layout flow's settings
VIEW_RC_MAX := $(shell sed -n 's/^set rc_max_cap //p' flow/settings.tcl)
VIEW_RC_MIN := $(shell sed -n 's/^set rc_min_cap //p' flow/settings.tcl)

# Layout, technology LEF and extraction rules of each database: the base on the kit as shipped, the ECO on the kit update
VIEW_LAYOUT_base := $(FLOW_DIR)
VIEW_TECH_LEF_base := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
VIEW_RULES_base := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
VIEW_RULES_NAME_base := IHP_rcx_patterns.rules of the ihp-sg13g2 platform, as shipped
VIEW_LAYOUT_eco := $(ECO_DIR)
VIEW_TECH_LEF_eco := $(KIT_ECO_DIR)/sg13g2_tech.lef
VIEW_RULES_eco := $(KIT_ECO_DIR)/IHP_rcx_patterns.rules
VIEW_RULES_NAME_eco := IHP_rcx_patterns.rules of the kit update, wire capacitance of Metal1 to TopMetal1 times 1.12
# The ECO's SPEF must carry the kit update's wire capacitance over the base's, within 3%
VIEW_WIRE_SCALE_eco := 1.12

view_files = $(addprefix $(VIEWS_DIR)/$(1)/$(TOP),.gds .lef .v .pg.v .func.sdc .shift.sdc .pins.txt \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: views views-check views-check-bad views-compare clock-insertion

views: $(foreach db,$(VIEW_DBS),$(VIEWS_DIR)/$(db)/manifest.txt)

# Each database's views depend on its DEF, which no rule makes, so that no view target rebuilds a layout
define view_rules
$(VIEWS_DIR)/$(1)/work:
	mkdir -p $$@

$(VIEWS_DIR)/$(1)/$(TOP).%.sdc: constraints/%.sdc | $(VIEWS_DIR)/$(1)/work
	cp $$< $$@

# Drop the port drivers, which the timing models would otherwise count into every arc
$(VIEWS_DIR)/$(1)/work/model.sdc: constraints/func.sdc | $(VIEWS_DIR)/$(1)/work
	grep -v set_driving_cell $$< > $$@

$(VIEWS_DIR)/$(1)/$(TOP).gds: $$(VIEW_LAYOUT_$(1))/7_finish.def | $(VIEWS_DIR)/$(1)/work
	@test $$(VIEW_LAYOUT_$(1))/7_finish.gds -nt $$< \
		|| { echo "views: $$(VIEW_LAYOUT_$(1))/7_finish.gds is older than its DEF, so stream it out first"; exit 1; }
	cp $$(VIEW_LAYOUT_$(1))/7_finish.gds $$@

$(VIEWS_DIR)/$(1)/$(TOP).pins.txt: $$(VIEW_LAYOUT_$(1))/7_finish.def scripts/pin_order.py | $(VIEWS_DIR)/$(1)/work
	python3 scripts/pin_order.py $$< > $$@

$(VIEWS_DIR)/$(1)/$(TOP).lef $(VIEWS_DIR)/$(1)/$(TOP).v $(VIEWS_DIR)/$(1)/$(TOP).pg.v &: $$(VIEW_LAYOUT_$(1))/7_finish.def \
		flow/views.tcl | $(VIEWS_DIR)/$(1)/work
	VIEW_STEP=abstract VIEW_LAYOUT=$$(VIEW_LAYOUT_$(1))/7_finish.odb \
		$$(call run_view,$(VIEWS_DIR)/$(1),$(VIEWS_DIR)/$(1)/work/abstract.log)

$(VIEWS_DIR)/$(1)/manifest.txt: $(call view_files,$(1)) $$(VIEW_RULES_$(1))
	{ echo "# $(TOP) hand-off views of the $(1) layout, $$(VIEW_LAYOUT_$(1))/7_finish.odb"; \
		echo "# Extraction rules of every SPEF: $$(VIEW_RULES_NAME_$(1)), sha256 $$$$(sha256sum < $$(VIEW_RULES_$(1)) | cut -c1-64)"; \
		cd $(VIEWS_DIR)/$(1) && sha256sum $$(notdir $(call view_files,$(1))); } > $$@.part
	mv $$@.part $$@
	@echo "views: $(1) written to $(VIEWS_DIR)/$(1)"
endef

# A timing model and SPEF of one database at one corner, from one session that loads that corner alone
define view_corner_rules
$(VIEWS_DIR)/$(1)/$(TOP)_$(2).lib $(VIEWS_DIR)/$(1)/$(TOP)_$(2).spef &: $$(VIEW_LAYOUT_$(1))/7_finish.def $$(VIEW_RULES_$(1)) \
		$(VIEWS_DIR)/$(1)/work/model.sdc flow/views.tcl flow/via_resistance.tcl scripts/scale_spef.py | $(VIEWS_DIR)/$(1)/work
	VIEW_STEP=$(2) VIEW_LAYOUT=$$(VIEW_LAYOUT_$(1))/7_finish.odb VIEW_RULES=$$(VIEW_RULES_$(1)) VIEW_TECH_LEF=$$(VIEW_TECH_LEF_$(1)) \
		VIEW_RC_MAX=$(VIEW_RC_MAX) VIEW_RC_MIN=$(VIEW_RC_MIN) \
		VIEW_RULES_NAME='$$(VIEW_RULES_NAME_$(1))' VIEW_SDC=$(VIEWS_DIR)/$(1)/work/model.sdc \
		$$(call run_view,$(VIEWS_DIR)/$(1),$(VIEWS_DIR)/$(1)/work/$(2).log)
endef

$(foreach db,$(VIEW_DBS),$(eval $(call view_rules,$(db))))
$(foreach db,$(VIEW_DBS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_rules,$(db),$(corner)))))

# Load-back of each database's views in a fresh session of the tool that reads it
VIEW_CHECK = python3 scripts/view_check.py --top $(TOP) --corners "$(VIEW_CORNERS)" --session "$(VIEW_SESSION)" \
	--klayout-python $(or $(PYTHON_EXE),python3) --timing-warnings "$(VIEW_TIMING_WARNINGS)" --jobs $(VIEW_JOBS)
view_check = $(VIEW_CHECK) --views $(2) --tech-lef $(VIEW_TECH_LEF_$(1)) \
	$(if $(VIEW_WIRE_SCALE_$(1)),--against $(VIEWS_DIR)/base --wire-scale $(VIEW_WIRE_SCALE_$(1)))

views-check: views scripts/view_check.py scripts/view_abstract.tcl scripts/view_timing.tcl scripts/view_netlist.tcl scripts/view_gds.py
	@status=0; $(foreach db,$(VIEW_DBS),$(call view_check,$(db),$(VIEWS_DIR)/$(db)) || status=1;) exit $$status

# The bad case: the base's views with a timing model that lacks a pin, a GDS whose top cell is renamed
# and no shift SDC. The check must fail on each
VIEW_BAD_DIR := $(VIEWS_DIR)/bad
VIEW_BAD_LIB := $(TOP)_$(word 2,$(VIEW_CORNERS)).lib
VIEW_BAD_FAULTS := "pin l1_in_valid of the LEF is missing from the Liberty" "the top cell must be $(TOP) alone" \
	"$(TOP).shift.sdc is missing"

$(VIEW_BAD_DIR)/$(VIEW_BAD_LIB): $(VIEWS_DIR)/base/$(VIEW_BAD_LIB) scripts/view_break.py
	mkdir -p $(@D)
	python3 scripts/view_break.py --liberty $< $@ --drop-pin l1_in_valid

$(VIEW_BAD_DIR)/$(TOP).gds: $(VIEWS_DIR)/base/$(TOP).gds scripts/view_break.py
	mkdir -p $(@D)
	$(or $(PYTHON_EXE),python3) scripts/view_break.py --gds $< $@ --top-name $(TOP)_renamed

views-check-bad: $(call view_files,base) $(VIEW_BAD_DIR)/$(VIEW_BAD_LIB) $(VIEW_BAD_DIR)/$(TOP).gds \
		scripts/view_check.py scripts/view_abstract.tcl scripts/view_timing.tcl scripts/view_netlist.tcl scripts/view_gds.py
	@rm -f $(VIEW_BAD_DIR)/$(TOP).shift.sdc $(VIEW_BAD_DIR)/loadback.txt
	@for file in $(filter-out $(VIEW_BAD_LIB) $(TOP).gds $(TOP).shift.sdc,$(notdir $(call view_files,base))); do \
		ln -sfn ../base/$$file $(VIEW_BAD_DIR)/$$file; done
	@if $(call view_check,base,$(VIEW_BAD_DIR)) > $(VIEW_BAD_DIR)/check.log; then \
		echo "views-check passed the broken views"; exit 1; fi
	@for fault in $(VIEW_BAD_FAULTS); do grep -q "FAIL .*$$fault" $(VIEW_BAD_DIR)/loadback.txt \
		|| { echo "views-check missed: $$fault"; cat $(VIEW_BAD_DIR)/check.log; exit 1; }; done
	@echo "views-check refused the broken views: a Liberty pin removed, the GDS top cell renamed, the shift SDC missing"

# Timing model against the routed layout, and clock insertion at the registers and SRAMs
views-compare: views scripts/view_compare.py scripts/view_ports.tcl
	python3 scripts/view_compare.py --views $(VIEWS_DIR) --dbs "$(VIEW_DBS)" --corners "$(VIEW_CORNERS)" --top $(TOP) \
		--session "$(VIEW_SESSION)" --jobs $(VIEW_JOBS)

clock-insertion: views scripts/view_clock_insertion.py scripts/view_clock_insertion.tcl
	python3 scripts/view_clock_insertion.py $(foreach db,$(VIEW_DBS),--layout $(db)=$(VIEW_LAYOUT_$(db))/7_finish.odb) \
		--views $(VIEWS_DIR) --corners "$(VIEW_CORNERS)" --clocks "clk_dsp pclk" --sdc constraints/func.sdc --top $(TOP) \
		--session "$(VIEW_SESSION)" --jobs $(VIEW_JOBS)
