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
	$(PIN) python3 scripts/def_splice.py splice $(2)/eco_patched.def $(2)/eco_route.def $(2)/eco_nets.tsv $(2)/eco_diodes.tsv \
		$(2)/eco_spliced.def
	$$(eco_settings) $$(call layout,flow/metal_eco_check.tcl,$(2)/metal_eco_check.log)
	$(PIN) python3 scripts/def_splice.py compare $(1)/final.def $(2)/final.def $(2)/eco_nets.tsv > $(2)/metal_eco.compare \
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
	VIEW_TARGET=eco-views B_VIEW_TARGET=eco-views RESET_STATE_ARGS=-DCOUNTER_SEQUENCE SPARE_USED_LIST=$(ECO_BUILD)/eco_spares.tsv \
	B_SPARE_USED_LIST=$(B_ECO_BUILD)/eco_spares.tsv -o $(ECO_BUILD)/final.def -o $(B_ECO_BUILD)/final.def
.PHONY: eco-views eco-checks eco-views-commit

eco-views: $(ECO_BUILD)/final.def $(B_ECO_BUILD)/final.def
	$(eco_make) gds views $(B_ECO_BUILD)/$(DESIGN).gds b-views

# Each check runs even when one before it failed, and the target fails if any did.
ECO_CHECKS := check-clocks check-trunk check-power scan-shift reset-state views-check \
	check-pins-b check-clocks-b check-trunk-b check-power-b scan-shift-b reset-state-b views-check-b check-spares-match \
	equivalence-b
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

# Both ECO layouts with the used spares and the ECO's nets marked, kept with the run records
.PHONY: picture-eco picture-eco-b
picture-eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/eco_spares.tsv $(ECO_BUILD)/eco_nets.tsv
	PICTURE_DEF=$< PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" PICTURE_SPARES=$(ECO_BUILD)/eco_spares.tsv \
		PICTURE_NETS=$(ECO_BUILD)/eco_nets.tsv PICTURE_PNG=runs/xru_eco.png PICTURE_WIDTH=720 \
		$(PIN) klayout -zz -r flow/eco_picture.py > $(ECO_BUILD)/eco_picture.log 2>&1 || { cat $(ECO_BUILD)/eco_picture.log; exit 1; }
	@tail -1 $(ECO_BUILD)/eco_picture.log

picture-eco-b: $(B_ECO_BUILD)/final.def $(B_ECO_BUILD)/eco_spares.tsv $(B_ECO_BUILD)/eco_nets.tsv
	PICTURE_DEF=$< PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" PICTURE_SPARES=$(B_ECO_BUILD)/eco_spares.tsv \
		PICTURE_NETS=$(B_ECO_BUILD)/eco_nets.tsv PICTURE_PNG=runs/xru_b_eco.png PICTURE_WIDTH=630 \
		$(PIN) klayout -zz -r flow/eco_picture.py > $(B_ECO_BUILD)/eco_picture.log 2>&1 || { cat $(B_ECO_BUILD)/eco_picture.log; exit 1; }
	@tail -1 $(B_ECO_BUILD)/eco_picture.log

# Release 1.3's final DEFs, from which the ECO must start
ECO_BASE_SUMS := eco/base.sha256
.PHONY: eco-base-check eco-base-check-fails
eco-base-check:
	@sha256sum --check $(ECO_BASE_SUMS) || { echo "A base layout differs from release 1.3's: the ECO must not start"; exit 1; }

# The same check must fail on a copy of A's base with one spare moved by a site.
BASE_FAULTS := $(CHECKS)/base_faults
eco-base-check-fails: $(ROUTED_DEF) $(B_ROUTED_DEF)
	@rm -rf $(BASE_FAULTS) && mkdir -p $(BASE_FAULTS)/$(BUILD) $(BASE_FAULTS)/$(B_BUILD)
	awk '$$1 == "-" && $$2 == "spare_band4_flop_0" { $$7 = $$7 + 480 } { print }' $(ROUTED_DEF) > $(BASE_FAULTS)/$(ROUTED_DEF)
	cp $(B_ROUTED_DEF) $(BASE_FAULTS)/$(B_ROUTED_DEF)
	@grep -- '- spare_band4_flop_0 ' $(BASE_FAULTS)/$(ROUTED_DEF)
	@if (cd $(BASE_FAULTS) && sha256sum --check $(CURDIR)/$(ECO_BASE_SUMS)) > $(BASE_FAULTS).log 2>&1; then \
		echo "The base check passed a base with a spare moved"; exit 1; fi
	@cat $(BASE_FAULTS).log
	@echo "The base check rejected the base with a spare moved"

# Release 1.4's ECO layouts, which later work must leave as they are, and the same check on a copy of A's ECO
# layout with one spare moved by a site, which must fail
ECO_RELEASED_SUMS := eco/released.sha256
RELEASED_FAULTS := $(CHECKS)/released_faults
.PHONY: eco-released-check eco-released-check-fails
eco-released-check:
	@sha256sum --check $(ECO_RELEASED_SUMS) || { echo "An ECO layout differs from release 1.4's"; exit 1; }

eco-released-check-fails: $(ECO_BUILD)/final.def $(B_ECO_BUILD)/final.def
	@rm -rf $(RELEASED_FAULTS) && mkdir -p $(RELEASED_FAULTS)/$(ECO_BUILD) $(RELEASED_FAULTS)/$(B_ECO_BUILD)
	awk '$$1 == "-" && $$2 == "spare_band4_flop_0" { $$7 = $$7 + 480 } { print }' $(ECO_BUILD)/final.def > $(RELEASED_FAULTS)/$(ECO_BUILD)/final.def
	cp $(B_ECO_BUILD)/final.def $(RELEASED_FAULTS)/$(B_ECO_BUILD)/final.def
	@grep -- '- spare_band4_flop_0 ' $(RELEASED_FAULTS)/$(ECO_BUILD)/final.def
	@if (cd $(RELEASED_FAULTS) && sha256sum --check $(CURDIR)/$(ECO_RELEASED_SUMS)) > $(RELEASED_FAULTS).log 2>&1; then \
		echo "The release check passed an ECO layout with a spare moved"; exit 1; fi
	@cat $(RELEASED_FAULTS).log
	@echo "The release check rejected the ECO layout with a spare moved"

# Sign-off of the ECO layouts, each with the checks that read it
signoff-eco:
	@rm -f $(ECO_BUILD)/signoff.failed
	$(PIN) signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_ARGS) || touch $(ECO_BUILD)/signoff.failed
	$(MAKE) --no-print-directory eco-probes eco-base-check-fails eco-released-check-fails reset-state-eco-fails -o $(ROUTED_DEF) -o $(B_ROUTED_DEF) \
		-o $(ECO_BUILD)/final.def -o $(B_ECO_BUILD)/final.def || touch $(ECO_BUILD)/signoff.failed
	$(MAKE) --no-print-directory eco-checks -o $(ECO_BUILD)/final.def -o $(B_ECO_BUILD)/final.def \
		$(addprefix -o ,$(SIGNED_LAYOUT) $(B_ROUTED_DEF)) || touch $(ECO_BUILD)/signoff.failed
	@if [ -e $(ECO_BUILD)/signoff.failed ]; then rm $(ECO_BUILD)/signoff.failed; echo "Sign-off of A's ECO layout or a check of the ECO failed"; exit 1; fi

signoff-eco-b:
	$(PIN) signoff run signoff/$(DESIGN)_b_eco.toml $(SIGNOFF_ARGS)

# The frozen check alone, on A's ECO layout against the routed base that the same build made
.PHONY: eco-frozen-ci
eco-frozen-ci: $(ECO_BUILD)/final.def
	$(PIN) signoff run signoff/$(DESIGN)_eco.toml --only frozen --out build/eco-frozen-ci

# The reset check must fail on A's ECO netlist with the first sequence register's reset pin held high, since
# the register then powers up unknown.
.PHONY: reset-state-eco-fails
reset-state-eco-fails: $(ECO_BUILD)/views/$(DESIGN).v
	@mkdir -p $(ECO_BUILD)/checks
	awk '/ spare_band11_flop_0 \(/ { flop = 1 } flop && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); flop = 0 } { print }' \
		$< > $(ECO_BUILD)/checks/reset_faults.v
	@test $$(grep -c "RESET_B(1'b1)" $(ECO_BUILD)/checks/reset_faults.v) -eq 1 || { echo "The reset fault was not planted"; exit 1; }
	$(call simulate_fails,reset_state_tb,scripts/reset_state_tb.sv $(ECO_BUILD)/checks/reset_faults.v $(SIM_MODELS) -DCOUNTER_SEQUENCE,$(ECO_BUILD)/checks/reset_faults.log)

# The project's synthesis of the patched RTL, the reference of the ECO layout's equivalence check
ECO_SYNTH := $(ECO_DIR)/synth/$(DESIGN).v
.PHONY: eco-synth
eco-synth: $(ECO_DIR)/sources.done
	$(MAKE) --no-print-directory synth BUILD=$(ECO_DIR) RTL="$(ECO_RTL)"

# Reference of the ECO layouts' equivalence check: release 1.3's synthesized netlist with the cones of every
# compare point that ECO 1 changes copied in from the synthesis of the patched RTL. A fresh synthesis alone
# restructures the slices' s3_count logic, whose next states the proof then leaves undecided.
ECO_REFERENCE := $(ECO_DIR)/reference/$(DESIGN).v
ECO_POINTS := '\u_record.counter_sequence[0]$$_DFFE_PN0P_' '\u_record.counter_sequence[1]$$_DFFE_PN0P_' \
	$(foreach bit,0 1 24 25 26 27 28,'\u_log_fifo.u_memory.u_macro/A_DIN[$(bit)]')
.PHONY: eco-reference
eco-reference: $(ECO_REFERENCE)

$(ECO_REFERENCE): $(SYNTH_NETLIST) eco-synth scripts/eco_reference.py
	@mkdir -p $(@D)
	$(PIN) python3 scripts/eco_reference.py --released $(SYNTH_NETLIST) --changed $(ECO_DIR)/synth/$(DESIGN).v \
		$(addprefix --point ,$(ECO_POINTS)) --out $@
