# Metal-only ECO on the routed layouts of both steppings. The Makefile includes this.

ECO_PATCH ?= eco/counter_tag.tsv
ECO_SCRIPTS := flow/metal_eco.tcl flow/metal_eco_route.tcl flow/metal_eco_check.tcl scripts/def_splice.py
.PHONY: metal-eco metal-eco-b

# $(call metal_eco_rules,BASE,FOLDER,SETTINGS): FOLDER/final.def from BASE/final.def and the patch table, where
# SETTINGS names the stepping's own settings file, if it has one. Each step writes its files into FOLDER and
# the next reads them there, and the last compares the spliced layout with the base.
define metal_eco_rules
$(2)/metal_eco.inputs: $(1)/final.def $(ECO_PATCH) FORCE
	$$(call stamp,$(ECO_SCRIPTS) $(FLOW_COMMON) $(3) $(ECO_PATCH) $(1)/final.def,$(THREADS) $(LATE_VIEWS))

$(2)/final.def: eco_settings = BUILD_DIR=$(2) ECO_BASE=$(1) ECO_PATCH=$(ECO_PATCH) $(if $(3),STEPPING_SETTINGS=$(3))
$(2)/final.def: $(2)/metal_eco.inputs
	$$(eco_settings) $$(call layout,flow/metal_eco.tcl,$(2)/metal_eco_patch.log)
	@tail -n 1 $(2)/metal_eco_patch.log
	$$(eco_settings) $$(call layout,flow/metal_eco_route.tcl,$(2)/metal_eco_route.log)
	@grep -E '^Metal ECO' $(2)/metal_eco_route.log
	python3 scripts/def_splice.py splice $(2)/eco_patched.def $(2)/eco_route.def $(2)/eco_nets.tsv $(2)/eco_diodes.tsv \
		$(2)/eco_spliced.def
	$$(eco_settings) $$(call layout,flow/metal_eco_check.tcl,$(2)/metal_eco_check.log)
	python3 scripts/def_splice.py compare $(1)/final.def $(2)/final.def $(2)/eco_nets.tsv > $(2)/metal_eco.compare \
		|| { cat $(2)/metal_eco.compare; exit 1; }
	cat $(2)/metal_eco.compare >> $(2)/metal_eco.rpt
	@cat $(2)/metal_eco.rpt
endef

$(eval $(call metal_eco_rules,$(BUILD),$(BUILD)_eco,))
$(eval $(call metal_eco_rules,$(B_BUILD),$(B_BUILD)_eco,$(B_SETTINGS)))

metal-eco: $(BUILD)_eco/final.def
metal-eco-b: $(B_BUILD)_eco/final.def

# GDS, hand-off views and the project's checks of the ECO layouts. They are the release's own targets, run on
# the ECO's folders with the patched testbench and the ECO's lists of the spares taken into use.
ECO_BUILD := $(BUILD)_eco
B_ECO_BUILD := $(B_BUILD)_eco
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) B_BUILD=$(B_ECO_BUILD) DESIGN_FILE=eco/design.json \
	VIEW_TARGET=eco-views B_VIEW_TARGET=eco-views SPARE_USED_LIST=$(ECO_BUILD)/eco_spares.tsv \
	B_SPARE_USED_LIST=$(B_ECO_BUILD)/eco_spares.tsv -o $(ECO_BUILD)/final.def -o $(B_ECO_BUILD)/final.def
.PHONY: eco-views eco-checks eco-views-commit

eco-views: $(ECO_BUILD)/final.def $(B_ECO_BUILD)/final.def
	$(eco_make) gds views $(B_ECO_BUILD)/$(DESIGN).gds b-views

# Each check runs even when one before it failed, and the target fails if any did.
ECO_CHECKS := check-clocks check-trunk check-power scan-shift reset-state views-check \
	check-pins-b check-clocks-b check-trunk-b check-power-b scan-shift-b reset-state-b views-check-b
eco-checks: eco-views $(ECO_DIR)/sources.done
	@rm -f $(ECO_BUILD)/checks.failed
	@for check in $(ECO_CHECKS); do $(eco_make) $$check || touch $(ECO_BUILD)/checks.failed; done
	@for check in check-spares-eco gds-layers; do $(MAKE) --no-print-directory $$check -o $(ECO_BUILD)/final.def \
		|| touch $(ECO_BUILD)/checks.failed; done
	@$(MAKE) --no-print-directory check-spares-eco SPARE_USED_DEF=$(B_ECO_BUILD)/final.def SPARE_USED=$(B_ECO_BUILD)/eco_spares.tsv \
		-o $(B_ECO_BUILD)/final.def || touch $(ECO_BUILD)/checks.failed
	@$(MAKE) --no-print-directory gds-layers GDS_BASE=$(B_BUILD)/$(DESIGN).gds GDS_CHANGED=$(B_ECO_BUILD)/$(DESIGN).gds \
		|| touch $(ECO_BUILD)/checks.failed
	@if [ -e $(ECO_BUILD)/checks.failed ]; then echo "A project check of the ECO layouts failed"; exit 1; fi

# Committed views of both ECO layouts, compared by the ECO configurations' rebuilt checks
eco-views-commit: eco-views
	$(call check_tool_names,$(call committed_views,$(ECO_BUILD),$(DESIGN)) $(call committed_views,$(B_ECO_BUILD),$(DESIGN)))
	rm -rf $(HAND_OFF)/$(DESIGN)_eco $(HAND_OFF)/$(DESIGN)_b_eco
	mkdir -p $(HAND_OFF)/$(DESIGN)_eco $(HAND_OFF)/$(DESIGN)_b_eco
	cp $(call committed_views,$(ECO_BUILD),$(DESIGN)) $(HAND_OFF)/$(DESIGN)_eco/
	cp $(call committed_views,$(B_ECO_BUILD),$(DESIGN)) $(HAND_OFF)/$(DESIGN)_b_eco/
