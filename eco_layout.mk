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
