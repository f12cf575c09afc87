# Stepping B: stepping A's routed netlist on an outline without the east strip. The Makefile includes this.

B_BUILD := $(BUILD)_b
B_SETTINGS := flow/settings_b.tcl
B_COMMON := $(FLOW_COMMON) $(B_SETTINGS) flow/outline_b.tcl flow/clock_trunk.tcl $(KEEP_LOGIC_SCRIPT)
export STEPPING_A_DIR := $(BUILD)

b: $(B_BUILD)/$(DESIGN).gds b-views $(B_BUILD)/stepping_a.v
b-place: $(B_BUILD)/detail_place.def

# Layout stages. The chains stay as A stitched them, so B has no scan swap or stitching, and the stages that
# would start from those databases are told where to start instead.
B_STAGES := outline_b power_grid global_place detail_place $(ROUTE_STAGES)
b_outline_b_input := $(BUILD)/final.def
b_power_grid_input := $(B_BUILD)/outline_b.def
b_global_place_input := $(B_BUILD)/power_grid.def
b_detail_place_input := $(B_BUILD)/global_place.def
$(foreach stage,$(ROUTE_STAGES),$(eval b_$(stage)_input := $(patsubst $(BUILD)/%,$(B_BUILD)/%,$($(stage)_input))))
b_power_grid_start := outline_b
b_global_place_start := power_grid
b_detail_place_start := global_place

$(foreach stage,$(B_STAGES),$(eval $(B_BUILD)/$(stage).inputs: $(b_$(stage)_input) FORCE ; \
	$$(call stamp,flow/$(stage).tcl $(B_COMMON) $(b_$(stage)_input),$(THREADS) $(LATE_VIEWS))))

$(B_BUILD)/%.def: $(B_BUILD)/%.inputs
	BUILD_DIR=$(B_BUILD) STEPPING_SETTINGS=$(B_SETTINGS) $(if $(b_$*_start),STAGE_INPUT=$(b_$*_start)) \
		$(call layout,flow/$*.tcl,$(B_BUILD)/$*.log)

# A's routed netlist without fill, written by the outline stage as the reference of B's sign-off
$(B_BUILD)/stepping_a.v: $(B_BUILD)/outline_b.def

# GDS and hand-off views
$(B_BUILD)/gds.inputs: $(B_BUILD)/final.def FORCE
	$(call stamp,flow/gds_merge.py $(B_BUILD)/final.def,$(CELL_GDS) $(LAYER_MAP) $(LATE_VIEWS))

$(B_BUILD)/$(DESIGN).gds: $(B_BUILD)/gds.inputs
	MERGE_DEF=$(B_BUILD)/final.def MERGE_GDS=$@ CELL_GDS="$(CELL_GDS)" LAYER_MAP=$(LAYER_MAP) \
		$(PIN) klayout -zz -r flow/gds_merge.py > $(B_BUILD)/gds.log 2>&1 || { tail -20 $(B_BUILD)/gds.log; exit 1; }
	@tail -1 $(B_BUILD)/gds.log

# Layers that a change altered in B's GDS
B_GDS_BASE ?= $(B_BUILD)/$(DESIGN).gds
B_GDS_CHANGED ?= $(B_BUILD)_eco/$(DESIGN).gds
gds-layers-b: $(B_GDS_BASE) $(B_GDS_CHANGED)
	$(PIN) $(PYTHON_EXE) scripts/gds_layers.py --layers $(LAYER_PROPERTIES) $(B_GDS_BASE) $(B_GDS_CHANGED)

B_VIEWS := $(B_BUILD)/views
B_VIEW_TARGET ?= b-views
B_SPARE_USED_LIST ?=
$(eval $(call view_rules,$(B_BUILD),$(DESIGN),$(B_VIEW_TARGET),$(B_SETTINGS),$(B_SPARE_USED_LIST)))
b-views: $(call view_files,$(B_BUILD),$(DESIGN))

B_ROUTED_DEF := $(B_BUILD)/final.def
B_ROUTED_NETLIST := $(B_VIEWS)/$(DESIGN).v
B_ROUTED_SPEF := $(B_VIEWS)/$(DESIGN)_max.spef
B_TYPICAL_SPEF := $(B_VIEWS)/$(DESIGN)_nom.spef
B_FAST_SPEF := $(B_VIEWS)/$(DESIGN)_min.spef

# B's core width in whole sites for 48% placed utilization, from this build's starting netlist and placement.
# The result goes into flow/settings_b.tcl by hand, with its figures.
b-width: $(B_BUILD)/outline_b.def $(B_BUILD)/detail_place.def
	$(PIN) python3 scripts/stepping_b_width.py --lef $(CELL_LEF) $(MACRO_LEFS) --start $(B_BUILD)/outline_b.def \
		--placed $(B_BUILD)/detail_place.def --core-height 1462.86 --site 0.48 --a-sites 4873

# Project checks on B
B_CHECKS := $(B_BUILD)/checks
B_OWN_CHECKS := check-floorplan-b check-pins-b check-clocks-b check-trunk-b check-power-b scan-shift-b reset-state-b \
	views-check-b check-spares-b check-spares-match check-spares-match-fails
b-checks: $(B_OWN_CHECKS)
b-checks-fail: check-pins-b-fails equivalence-b-fails

# Utilization, macros, pin sides and chains, on B's placement before the tree
B_CHECK_DEF ?= $(B_BUILD)/detail_place.def
check-floorplan-b: $(B_CHECK_DEF)
	STEPPING_SETTINGS=$(B_SETTINGS) CHECK_DEF=$(B_CHECK_DEF) $(OPENROAD) scripts/check_floorplan.tcl

# Every pin against A: north, south and west pins where A has them, east pins at A's offsets and in A's order
PIN_CHECK_DEF ?= $(B_ROUTED_DEF)
PIN_REFERENCE_DEF ?= $(ROUTED_DEF)
check-pins-b: $(PIN_CHECK_DEF) $(PIN_REFERENCE_DEF)
	CHECK_DEF=$(PIN_CHECK_DEF) REFERENCE_DEF=$(PIN_REFERENCE_DEF) $(OPENROAD) scripts/check_pins_b.tcl

check-pins-b-fails:
	@mkdir -p $(B_CHECKS)
	@if CHECK_DEF=tests/cases/pin_shift_faults.def REFERENCE_DEF=tests/cases/pin_shift_reference.def \
		$(OPENROAD) scripts/check_pins_b.tcl > $(B_CHECKS)/pin_faults.log 2>&1; then \
		echo "The pin check passed pins that left A's places"; exit 1; fi
	@grep FAIL $(B_CHECKS)/pin_faults.log

check-clocks-b: $(B_ROUTED_DEF) $(B_ROUTED_SPEF)
	@mkdir -p $(B_CHECKS)
	STEPPING_SETTINGS=$(B_SETTINGS) CHECK_DEF=$(B_ROUTED_DEF) CHECK_SPEF=$(B_ROUTED_SPEF) \
		$(OPENROAD) scripts/check_clocks.tcl > $(B_CHECKS)/check_clocks.log 2>&1 \
		|| { grep -E '^(FAIL|pass)|skew' $(B_CHECKS)/check_clocks.log; tail -3 $(B_CHECKS)/check_clocks.log; exit 1; }
	@grep -E '^(FAIL|pass)|skew|Clock check' $(B_CHECKS)/check_clocks.log

# Trunk of clk against the plan of B's floorplan, at both corners
check-trunk-b: $(B_ROUTED_DEF) $(B_ROUTED_SPEF) $(B_FAST_SPEF)
	@mkdir -p $(B_CHECKS)
	@rm -f $(B_CHECKS)/check_trunk.failed
	$(call check_trunk_corner,slow,$(B_ROUTED_DEF),$(B_ROUTED_SPEF),$(B_CHECKS)/check_trunk_slow.log,$(B_CHECKS)/check_trunk.failed,$(B_SETTINGS))
	$(call check_trunk_corner,fast,$(B_ROUTED_DEF),$(B_FAST_SPEF),$(B_CHECKS)/check_trunk_fast.log,$(B_CHECKS)/check_trunk.failed,$(B_SETTINGS))
	@! test -e $(B_CHECKS)/check_trunk.failed || { rm $(B_CHECKS)/check_trunk.failed; echo "The trunk check of stepping B failed"; exit 1; }

scan-shift-b: $(B_ROUTED_NETLIST)
	@mkdir -p $(B_CHECKS)
	$(call simulate,scan_shift_tb,scripts/scan_shift_tb.sv $(B_ROUTED_NETLIST) $(SIM_MODELS),$(B_CHECKS)/scan_shift.log,SCAN PASS)

reset-state-b: $(B_ROUTED_NETLIST)
	@mkdir -p $(B_CHECKS)
	$(call simulate,reset_state_tb,scripts/reset_state_tb.sv $(B_ROUTED_NETLIST) $(SIM_MODELS) $(RESET_STATE_ARGS),$(B_CHECKS)/reset_state.log,RESET STATE PASS)

check-power-b: $(B_ROUTED_NETLIST) $(B_TYPICAL_SPEF) $(B_ROUTED_DEF)
	@mkdir -p $(B_CHECKS)
	$(call simulate_dump,xru_tb,$(BENCH_SOURCES) $(B_ROUTED_NETLIST) $(SIM_MODELS) +test=workload +period_ns=7.14,$(B_CHECKS)/workload.log,BENCH PASS,$(B_CHECKS)/workload.vcd)
	$(PIN) python3 scripts/vcd_window.py $(B_CHECKS)/workload.vcd $(B_CHECKS)/full.vcd xru_tb.dut \
		$$(awk '/^FIGURE full_start_ns/ {print $$3}' $(B_CHECKS)/workload.log) $$(awk '/^FIGURE full_end_ns/ {print $$3}' $(B_CHECKS)/workload.log)
	$(PIN) python3 scripts/vcd_window.py $(B_CHECKS)/workload.vcd $(B_CHECKS)/idle.vcd xru_tb.dut \
		$$(awk '/^FIGURE idle_start_ns/ {print $$3}' $(B_CHECKS)/workload.log) $$(awk '/^FIGURE idle_end_ns/ {print $$3}' $(B_CHECKS)/workload.log)
	rm -f $(B_CHECKS)/workload.vcd
	STEPPING_SETTINGS=$(B_SETTINGS) POWER_LIBS="$(TYPICAL_LIBS)" CHECK_DEF=$(B_ROUTED_DEF) CHECK_SPEF=$(B_TYPICAL_SPEF) VCD_SCOPE=xru_tb/dut \
		FULL_VCD=$(B_CHECKS)/full.vcd IDLE_VCD=$(B_CHECKS)/idle.vcd $(OPENROAD) scripts/check_idle_power.tcl > $(B_CHECKS)/power.log 2>&1 \
		|| { grep -E '^(FAIL|pass|note)' $(B_CHECKS)/power.log; tail -3 $(B_CHECKS)/power.log; exit 1; }
	@grep -E '^(pass|note)|Power check' $(B_CHECKS)/power.log

power-split-b: $(B_ROUTED_DEF) $(B_TYPICAL_SPEF)
	@test -e $(B_CHECKS)/full.vcd -a -e $(B_CHECKS)/idle.vcd || { echo "power-split-b needs make check-power-b first"; exit 1; }
	STEPPING_SETTINGS=$(B_SETTINGS) POWER_LIBS="$(TYPICAL_LIBS)" CHECK_DEF=$(B_ROUTED_DEF) CHECK_SPEF=$(B_TYPICAL_SPEF) VCD_SCOPE=xru_tb/dut \
		FULL_VCD=$(B_CHECKS)/full.vcd IDLE_VCD=$(B_CHECKS)/idle.vcd SPLIT_TABLE=$(B_CHECKS)/power_split.tsv \
		$(OPENROAD) scripts/power_split.tcl > $(B_CHECKS)/power_split.log 2>&1 || { tail -5 $(B_CHECKS)/power_split.log; exit 1; }
	$(PIN) python3 scripts/power_split.py $(B_CHECKS)/power_split.tsv | tee $(B_CHECKS)/power_split.txt

# Supply sources for the [power] table of B's sign-off configuration
power-sources-b: $(B_ROUTED_DEF)
	@STEPPING_SETTINGS=$(B_SETTINGS) CHECK_DEF=$(B_ROUTED_DEF) $(OPENROAD) scripts/power_sources.tcl 2>&1 | sed -n '/^sources/,/^\]/p'

# B's routed netlist against A's, register by register, with no value of A's left open
export EQUIVALENCE_B_DIR := $(B_BUILD)/equivalence
equivalence-b: $(B_ROUTED_NETLIST) $(ROUTED_NETLIST)
	$(call prove_equivalence_b,$(EQUIVALENCE_B_DIR),$(ROUTED_NETLIST),$(B_ROUTED_NETLIST))

# The same proof with one NAND of B's netlist turned into a NOR must fail.
equivalence-b-fails: $(B_ROUTED_NETLIST) $(ROUTED_NETLIST)
	@mkdir -p $(B_CHECKS)
	sed -f tests/cases/equivalence_fault.sed $(B_ROUTED_NETLIST) > $(B_CHECKS)/equivalence_fault.v
	@! cmp -s $(B_ROUTED_NETLIST) $(B_CHECKS)/equivalence_fault.v
	$(call disprove_equivalence_b,$(B_BUILD)/equivalence_fault,$(ROUTED_NETLIST),$(B_CHECKS)/equivalence_fault.v)

# Sign-off of B, and B's constraints and taps before routing
signoff-b-quick: $(B_BUILD)/$(DESIGN).gds
	signoff run signoff/$(DESIGN)_b.toml --only slack,electrical --out build/signoff-b-quick

early-b: $(B_BUILD)/detail_place.def
	signoff run signoff/$(DESIGN)_b.toml --early $(B_BUILD)/detail_place.def

B_SIGNED_LAYOUT := $(B_BUILD)/detail_place.def $(B_ROUTED_DEF) $(B_ROUTED_NETLIST) $(B_ROUTED_SPEF) $(B_TYPICAL_SPEF) $(B_FAST_SPEF) \
	$(B_BUILD)/stepping_a.v $(ROUTED_DEF) $(ROUTED_NETLIST) $(call view_files,$(B_BUILD),$(DESIGN))
signoff-b:
	@rm -f $(B_BUILD)/signoff.failed
	$(PIN) signoff run signoff/$(DESIGN)_b.toml $(SIGNOFF_ARGS) || touch $(B_BUILD)/signoff.failed
	@for check in $(B_OWN_CHECKS) spare-access-b equivalence-b; do \
		$(MAKE) --no-print-directory $$check $(addprefix -o ,$(B_SIGNED_LAYOUT)) || touch $(B_BUILD)/signoff.failed; \
	done
	@if [ -e $(B_BUILD)/signoff.failed ]; then echo "Sign-off of stepping B or one of its checks failed"; exit 1; fi

# Read-back of B's views
views-check-b: $(call view_files,$(B_BUILD),$(DESIGN))
	$(call check_views,$(B_BUILD),$(DESIGN))

# Picture of B's routed layout, beside A's in the run records
picture-spares-b: $(B_ROUTED_DEF) $(B_VIEWS)/$(DESIGN)_spares.tsv
	PICTURE_DEF=$(B_ROUTED_DEF) PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" PICTURE_SPARES=$(B_VIEWS)/$(DESIGN)_spares.tsv \
		PICTURE_PNG=runs/xru_b_spares.png PICTURE_WIDTH=630 klayout -zz -r flow/spare_picture.py > $(B_BUILD)/spare_picture.log 2>&1
	@tail -1 $(B_BUILD)/spare_picture.log

picture-trunk-b: $(B_ROUTED_DEF)
	PICTURE_DEF=$(B_ROUTED_DEF) PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
		PICTURE_PNG=runs/xru_b_trunk.png PICTURE_WIDTH=630 klayout -zz -r flow/trunk_picture.py > $(B_BUILD)/trunk_picture.log 2>&1
	@tail -1 $(B_BUILD)/trunk_picture.log

picture-routed-b: $(B_ROUTED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B_ROUTED_DEF) PICTURE_PNG=runs/xru_b_routed.png PICTURE_WIDTH=630 \
		$(OPENROAD) flow/routed_picture.tcl > $(B_BUILD)/routed_picture.log 2>&1
	@echo "wrote runs/xru_b_routed.png"

picture-congestion-b: $(B_BUILD)/global_route.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=runs/xru_b_congestion.png PICTURE_WIDTH=630 \
		PICTURE_REPORT=$(B_BUILD)/congestion_picture.rpt $(OPENROAD) flow/congestion_picture.tcl > $(B_BUILD)/congestion_picture.log 2>&1
	@echo "wrote runs/xru_b_congestion.png"

b-clean:
	rm -rf $(B_BUILD)

.PHONY: spare-access-b gds-layers-b check-spares-eco-b check-spares-match-fails picture-spares-b picture-trunk-b views-check-b b b-place b-views b-checks b-checks-fail signoff-b signoff-b-quick early-b equivalence-b power-sources-b picture-routed-b picture-congestion-b b-clean $(B_OWN_CHECKS) check-pins-b-fails equivalence-b-fails

# Reach of the pool on B, and B's pool against A's: the same cells at the same places
check-spares-b: $(B_ROUTED_DEF)
	$(PIN) python3 scripts/spares.py reach --def $(B_ROUTED_DEF) --pool $(SPARE_POOL) $(CELL_LEF) $(MACRO_LEFS)

# Router access to B's spare pins, as for A
spare-access-b: $(B_ROUTED_DEF)
	@mkdir -p $(B_CHECKS)
	STEPPING_SETTINGS=$(B_SETTINGS) SPARE_ACCESS_DEF=$(B_ROUTED_DEF) SPARE_ACCESS_TABLE=$(B_CHECKS)/spare_access.tsv \
		$(OPENROAD) scripts/spare_access.tcl > $(B_CHECKS)/spare_access.log 2>&1 \
		|| { tail -20 $(B_CHECKS)/spare_access.log; exit 1; }
	@grep '^Spare access: not usable' $(B_CHECKS)/spare_access.log || true
	@tail -n 1 $(B_CHECKS)/spare_access.tsv

# Reach of the pool that a change leaves on B
B_SPARE_USED_DEF ?= $(B_BUILD)_eco/final.def
B_SPARE_USED ?= $(B_BUILD)_eco/eco_spares.tsv
check-spares-eco-b: $(B_SPARE_USED_DEF) $(B_SPARE_USED)
	$(PIN) python3 scripts/spares.py reach --def $(B_SPARE_USED_DEF) --pool $(SPARE_POOL) --used $(B_SPARE_USED) $(CELL_LEF) $(MACRO_LEFS)

check-spares-match: $(B_VIEWS)/$(DESIGN)_spares.tsv $(VIEWS)/$(DESIGN)_spares.tsv
	$(PIN) python3 scripts/spares.py match $(VIEWS)/$(DESIGN)_spares.tsv $(B_VIEWS)/$(DESIGN)_spares.tsv

# The same comparison with one of B's spares moved and another missing must fail.
check-spares-match-fails: $(B_VIEWS)/$(DESIGN)_spares.tsv $(VIEWS)/$(DESIGN)_spares.tsv
	awk -F'\t' 'BEGIN { OFS = "\t" } /^spare_/ && !moved { $$4 = $$4 + 0.48; moved = 1 } { print }' \
		$(B_VIEWS)/$(DESIGN)_spares.tsv | sed '$$d' > $(B_BUILD)/spares_faulty.tsv
	@if $(PIN) python3 scripts/spares.py match $(VIEWS)/$(DESIGN)_spares.tsv $(B_BUILD)/spares_faulty.tsv > $(B_BUILD)/spares_match_fails.log; then \
		echo "The spare match passed a list with a moved and a missing spare"; exit 1; fi
	@grep FAIL $(B_BUILD)/spares_match_fails.log
	@echo "The spare match rejected a list with a moved and a missing spare"
