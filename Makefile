# Debrecen-XRU build

DESIGN := xru
THREADS := 8
BUILD := build/$(DESIGN)
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SDC_INCLUDE_DIR := /opt/signoff

# Kit views, slow corner. Sign-off reads the cells and the technology from the flow platform's copy of the
# kit, so the flow reads the same files. The SRAMs come from the kit, whose 256x64 Liberty gives its outputs a
# capacitance limit in the right unit, and the sign-off configuration names those views.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
STDCELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(STDCELL_LIB) $(MACRO_LIBS)

# Fast corner and extraction rules, for the clock tree and every stage after it
FAST_STDCELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
# Wire values correlated with extraction, from the flow platform
EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
WIRE_RC := $(PLATFORM)/setRC.tcl
LATE_VIEWS := $(KIT_VIEWS) $(FAST_STDCELL_LIB) $(FAST_MACRO_LIBS) $(EXTRACTION_RULES) $(WIRE_RC)

# Synthesis maps every register to a flop that has a scan twin, and leaves scan flops, latches, clock gates
# and three-state cells to the flow and the RTL.
DONT_USE := sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dl* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
CLOCK_GATE_CELL := sg13g2_slgcp_1

export DESIGN THREADS RTL SYNTH_DIR SYNTH_NETLIST DONT_USE CLOCK_GATE_CELL SDC_INCLUDE_DIR
export TECH_LEF CELL_LEF MACRO_LEFS STDCELL_LIB MACRO_LIBS
export FAST_STDCELL_LIB FAST_MACRO_LIBS EXTRACTION_RULES WIRE_RC
export BUILD_DIR := $(BUILD)
export FUNC_SDC
export SHIFT_SDC := constraints/shift.sdc

# Every run on the same cores, so results repeat
CORES ?= 0-$(shell expr $(THREADS) - 1)
PIN := taskset -c $(CORES)
OPENROAD := openroad -exit -no_init -threads $(THREADS)

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: seed-probe state-probe log-probe refusal-probe refusal-probe-fails first-fail-probe
.PHONY: all synth floorplan place detail cts route final gds views views-check views-check-fails views-commit signoff signoff-quick early check-floorplan check-floorplan-fails equivalence picture picture-congestion clean model-test signoff-function ci FORCE
all: gds views

# Content stamps: a stamp is rewritten only when the files or settings that it covers change, so a step
# reruns on content, not on dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)

$(BUILD)/synth.inputs: $(RTL) $(FUNC_SDC) FORCE
	$(call stamp,$(RTL) $(FUNC_SDC) tools/synthesis.tcl,$(DONT_USE) $(THREADS) $(KIT_VIEWS))

$(SYNTH_NETLIST): $(BUILD)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	$(synthesize)

# Layout stages, each from the one before
STAGES := floorplan power_grid scan_swap global_place scan_stitch detail_place
FLOW_COMMON := flow/settings.tcl flow/stage.tcl $(LAYOUT_OPTIONS) $(FUNC_SDC) $(SHIFT_SDC)
floorplan_input := $(SYNTH_NETLIST)
power_grid_input := $(BUILD)/floorplan.def
scan_swap_input := $(BUILD)/power_grid.def
global_place_input := $(BUILD)/scan_swap.def
scan_stitch_input := $(BUILD)/global_place.def
detail_place_input := $(BUILD)/scan_stitch.def

$(foreach stage,$(STAGES),$(eval $(BUILD)/$(stage).inputs: $($(stage)_input) FORCE ; \
	$$(call stamp,flow/$(stage).tcl $(FLOW_COMMON) $($(stage)_input),$(THREADS) $(KIT_VIEWS) $(WIRE_RC))))

$(BUILD)/%.def: $(BUILD)/%.inputs
	$(call layout,flow/$*.tcl,$(BUILD)/$*.log)

floorplan: $(BUILD)/floorplan.def
place: $(BUILD)/scan_stitch.def
detail: $(BUILD)/detail_place.def

# Clock tree, routing and the final database, on the slow and fast corners from the tree on
ROUTE_STAGES := clock_tree clock_repair shift_hold global_route antenna detail_route fill eco final
clock_tree_input := $(BUILD)/detail_place.def
clock_repair_input := $(BUILD)/clock_tree.def
shift_hold_input := $(BUILD)/clock_repair.def
global_route_input := $(BUILD)/shift_hold.def
antenna_input := $(BUILD)/global_route.def
detail_route_input := $(BUILD)/antenna.def
fill_input := $(BUILD)/detail_route.def
eco_input := $(BUILD)/fill.def
final_input := $(BUILD)/eco.def

$(foreach stage,$(ROUTE_STAGES),$(eval $(BUILD)/$(stage).inputs: $($(stage)_input) FORCE ; \
	$$(call stamp,flow/$(stage).tcl $(FLOW_COMMON) $($(stage)_input),$(THREADS) $(LATE_VIEWS))))

cts: $(BUILD)/clock_repair.def
route: $(BUILD)/detail_route.def
final: $(BUILD)/final.def

# GDS: the final DEF with the layouts of the kit's cells and SRAMs
GDS := $(BUILD)/$(DESIGN).gds
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP := $(PLATFORM)/sg13g2.map
gds: $(GDS)

$(BUILD)/gds.inputs: $(BUILD)/final.def FORCE
	$(call stamp,flow/gds_merge.py $(BUILD)/final.def,$(CELL_GDS) $(LAYER_MAP) $(LATE_VIEWS))

$(GDS): $(BUILD)/gds.inputs
	MERGE_DEF=$(BUILD)/final.def MERGE_GDS=$@ CELL_GDS="$(CELL_GDS)" LAYER_MAP=$(LAYER_MAP) \
		$(PIN) klayout -zz -r flow/gds_merge.py > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@tail -1 $(BUILD)/gds.log

# Hand-off views
# A stepping's make include gets the views of its routed folder FOLDER (FOLDER/final.odb, FOLDER/DESIGN.gds)
# with $(eval $(call view_rules,FOLDER,DESIGN,TARGET)), where TARGET is the make target that builds them.
# $(call view_files,FOLDER,DESIGN) names the views in FOLDER/views, and $(call check_views,FOLDER,DESIGN)
# is the recipe that reads them back.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
slow_view_libs := $(STDCELL_LIB) $(MACRO_LIBS)
typical_view_libs := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
fast_view_libs := $(FAST_STDCELL_LIB) $(FAST_MACRO_LIBS)
func_view_sdc := $(FUNC_SDC)
shift_view_sdc := $(SHIFT_SDC)

# RC corner of each view
# The kit's reference rules are nominal. Sign-off forms the maximum and minimum corners by scaling their
# capacitance by 1.12 and 0.88, the spread of the kit's max and min rule sets, and the views do the same.
# Those rule sets are not read directly, because on this layout they give 2.6 times the capacitance of
# the reference rules.
slow_view_rc := max
typical_view_rc := nom
fast_view_rc := min
max_capacitance_scale := 1.12
nom_capacitance_scale := 1
min_capacitance_scale := 0.88

view_files = $(addprefix $(1)/views/$(2),.gds .lef .v \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$($(corner)_view_rc).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
# The views that are committed to hand_off/ and compared there with each new build
committed_views = $(addprefix $(1)/views/$(2),.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc))

# View headers
# The layout tool stamps the first line of each text view with its name and version. The rules put the
# project's header in its place as they write the view, so the committed copy is the same file as the
# built one. The parasitics name the tool in their PROGRAM and VERSION fields instead, which get the make
# target and nothing. A view that still names a tool on any line fails its rule.
hash := \#
view_note = Generated by make $(1) from the routed layout; do not edit

# $(1) the view, $(2) its header line
define view_header
	sed -i -e '1i $(2)' -e '1{/$(VIEW_STAMP)/d}' $(1)
	$(call check_tool_names,$(1))
endef

define check_tool_names
	@! grep -H -n -i -m 3 -E '$(TOOL_NAMES)' $(1) || { echo "A view names a tool of the flow"; exit 1; }
endef

define view_rules
$(1)/views/$(2).gds: $(1)/$(2).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/views/$(2).v $(1)/views/$(2).lef &: $(1)/final.def flow/views.tcl
	@mkdir -p $(1)/views $(1)/view_work
	VIEW_DATABASE=$(1)/final.odb VIEW_NETLIST=$(1)/views/$(2).v VIEW_LEF=$(1)/views/$(2).lef \
		$$(call layout,flow/views.tcl,$(1)/view_work/views.log)
	$$(call view_header,$(1)/views/$(2).lef,$(hash) $(call view_note,$(3)))
	$$(call check_tool_names,$(1)/views/$(2).v)

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_rules,$(1),$(2),$(corner),$(3))))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode_rules,$(1),$(2),$(mode),$(3))))
endef

# Parasitics and Liberty at one corner, each corner in a session of its own. With several corners loaded,
# the fast view would get the slow corner's delays and hide hold misses at the chip's level.
define view_corner_rules
$(1)/views/$(2)_$(3).lib $(1)/views/$(2)_$($(3)_view_rc).spef &: $(1)/final.def $(FUNC_SDC) flow/liberty.tcl
	@mkdir -p $(1)/views $(1)/view_work
	VIEW_DATABASE=$(1)/final.odb VIEW_DESIGN=$(2) VIEW_CORNER=$(3) VIEW_LIBS="$($(3)_view_libs)" \
		VIEW_RULES=$(EXTRACTION_RULES) VIEW_CAPACITANCE_SCALE=$($($(3)_view_rc)_capacitance_scale) \
		VIEW_SPEF=$(1)/views/$(2)_$($(3)_view_rc).spef VIEW_SDC=$(FUNC_SDC) VIEW_WORK=$(1)/view_work \
		VIEW_LIBERTY=$(1)/views/$(2)_$(3).lib $$(call layout,flow/liberty.tcl,$(1)/view_work/$(3).log)
	$$(call view_header,$(1)/views/$(2)_$(3).lib,/* $(call view_note,$(4)) */)
	sed -i -e '1,10s/^\*PROGRAM .*/*PROGRAM "make $(4)"/' -e '1,10s/^\*VERSION .*/*VERSION ""/' $(1)/views/$(2)_$($(3)_view_rc).spef
	$$(call check_tool_names,$(1)/views/$(2)_$($(3)_view_rc).spef)
endef

# Constraints of one mode, with the port delays tied to registers of the routed tree
define view_mode_rules
$(1)/views/$(2)_$(3).sdc: $(1)/final.def $($(3)_view_sdc) flow/view_sdc.tcl $(1)/views/$(2)_max.spef $(1)/views/$(2)_min.spef
	VIEW_DATABASE=$(1)/final.odb VIEW_MODE_SDC=$($(3)_view_sdc) VIEW_SDC=$$@ \
		SLOW_VIEW_LIBS="$(slow_view_libs)" FAST_VIEW_LIBS="$(fast_view_libs)" \
		SLOW_VIEW_SPEF=$(1)/views/$(2)_max.spef FAST_VIEW_SPEF=$(1)/views/$(2)_min.spef \
		$$(call layout,flow/view_sdc.tcl,$(1)/view_work/$(3)_sdc.log)
	$$(call view_header,$$@,$(hash) $(call view_note,$(4)))
endef

# Read-back of views named PREFIX.lef, PREFIX_slow.lib and so on: $(call view_check_settings,PREFIX,DESIGN,
# DEF,RECORD_FOLDER) sets the check's inputs, and the record goes to RECORD_FOLDER/views.rpt.
define view_check_settings
CHECK_DESIGN=$(2) CHECK_DEF=$(3) CHECK_OUT=$(4) CHECK_LIMITS=signoff/$(DESIGN).limits.toml \
	CHECK_LEF=$(1).lef CHECK_NETLIST=$(1).v CHECK_MAX_SPEF=$(1)_max.spef CHECK_MIN_SPEF=$(1)_min.spef \
	CHECK_FUNC_SDC=$(1)_func.sdc CHECK_SHIFT_SDC=$(1)_shift.sdc CHECK_SOURCE_SDC=$(FUNC_SDC) \
	CHECK_SLOW_LIB=$(1)_slow.lib CHECK_TYPICAL_LIB=$(1)_typical.lib CHECK_FAST_LIB=$(1)_fast.lib \
	CHECK_SLOW_LIBS="$(slow_view_libs)" CHECK_FAST_LIBS="$(fast_view_libs)" OPENROAD="$(PIN) $(OPENROAD)"
endef
check_views = $(call view_check_settings,$(1)/views/$(2),$(2),$(1)/final.def,$(1)/checks) scripts/check_views.sh

# Stepping A
VIEWS := $(BUILD)/views
$(eval $(call view_rules,$(BUILD),$(DESIGN),views))
views: $(call view_files,$(BUILD),$(DESIGN))

views-check: $(call view_files,$(BUILD),$(DESIGN))
	$(call check_views,$(BUILD),$(DESIGN))

# The same check on views with faults must fail in every part. One Liberty file stands for all three
# corners, so the fast view is no faster than the slow one.
VIEW_FAULTS := tests/cases/view_faults
VIEW_FAULTS_RECORD := $(BUILD)/checks/view_faults
views-check-fails:
	@if $(call view_check_settings,$(VIEW_FAULTS),view_faults,$(VIEW_FAULTS).def,$(VIEW_FAULTS_RECORD)) \
		CHECK_MAX_SPEF=$(VIEW_FAULTS).spef CHECK_MIN_SPEF=$(VIEW_FAULTS).spef CHECK_FUNC_SDC=$(VIEW_FAULTS).sdc \
		CHECK_SHIFT_SDC=$(VIEW_FAULTS).sdc CHECK_SOURCE_SDC=$(VIEW_FAULTS).sdc CHECK_SLOW_LIB=$(VIEW_FAULTS).lib \
		CHECK_TYPICAL_LIB=$(VIEW_FAULTS).lib CHECK_FAST_LIB=$(VIEW_FAULTS).lib scripts/check_views.sh > /dev/null 2>&1; then \
		echo "The view check passed views with faults"; exit 1; fi
	@grep FAIL $(VIEW_FAULTS_RECORD)/views.rpt
	@for part in abstract slow fast shift liberty; do \
		grep -q "^FAIL $$part " $(VIEW_FAULTS_RECORD)/views.rpt || { echo "The view check passed the faulty $$part part"; exit 1; }; \
	done
	@! grep -H -m 1 -E 'Traceback|\[ERROR' $(VIEW_FAULTS_RECORD)/views_*.log || { echo "A part of the view check stopped on the faulty views"; exit 1; }
	@echo "The view check rejected every faulty view"

# Project checks on the routed design
CHECKS := $(BUILD)/checks
ROUTED_DEF := $(BUILD)/final.def
ROUTED_NETLIST := $(VIEWS)/$(DESIGN).v
ROUTED_SPEF := $(VIEWS)/$(DESIGN)_max.spef
TYPICAL_SPEF := $(VIEWS)/$(DESIGN)_nom.spef
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# The testbench with the packages that it imports, the RTL's among them, since the netlist has none
BENCH_SOURCES := $(shell python3 -c 'import json, glob; d = json.load(open("design.json")); b = d["bench"]["files"]; \
	packages = [f for f in d["files"] if f.endswith("_pkg.sv")] + [f for f in b if f.endswith("_pkg.sv")]; \
	packages += [f for f in sorted(glob.glob("tb/*_pkg.sv")) if f not in packages]; \
	print(" ".join(packages + [f for f in b if not f.endswith("_pkg.sv")]))')
TYPICAL_LIBS := $(typical_view_libs)
OWN_CHECKS := check-floorplan check-clocks check-power scan-shift reset-state views-check
.PHONY: $(OWN_CHECKS) $(addsuffix -fails,$(OWN_CHECKS)) checks checks-fail picture-routed power-sources power-split power-stage

checks: $(OWN_CHECKS)
checks-fail: $(addsuffix -fails,$(OWN_CHECKS))

# Insertion delay and skew at the slow corner, gated flops, gates in series
check-clocks: $(ROUTED_DEF) $(ROUTED_SPEF)
	CHECK_DEF=$(ROUTED_DEF) CHECK_SPEF=$(ROUTED_SPEF) $(OPENROAD) scripts/check_clocks.tcl > $(BUILD)/check_clocks.log 2>&1 \
		|| { grep -E '^(FAIL|pass)|skew' $(BUILD)/check_clocks.log; tail -3 $(BUILD)/check_clocks.log; exit 1; }
	@grep -E '^(FAIL|pass)|skew|Clock check' $(BUILD)/check_clocks.log

check-clocks-fails:
	@mkdir -p $(CHECKS)
	@if CHECK_DEF=tests/cases/clock_faults.def CHECK_SDC=tests/cases/clock_faults.sdc $(OPENROAD) scripts/check_clocks.tcl \
		> $(CHECKS)/clock_faults.log 2>&1; then echo "The clock check passed a tree with faults"; exit 1; fi
	@grep FAIL $(CHECKS)/clock_faults.log

# Scan shift through all 16 chains of the routed netlist
scan-shift: $(ROUTED_NETLIST)
	@mkdir -p $(CHECKS)
	$(call simulate,scan_shift_tb,scripts/scan_shift_tb.sv $(ROUTED_NETLIST) $(SIM_MODELS),$(CHECKS)/scan_shift.log,SCAN PASS)

scan-shift-fails:
	@mkdir -p $(CHECKS)
	$(call simulate_fails,scan_shift_tb,scripts/scan_shift_tb.sv tests/cases/scan_faults.v $(SIM_MODELS),$(CHECKS)/scan_faults.log)

# Four states from power-up: no handshake output unknown after reset
reset-state: $(ROUTED_NETLIST)
	@mkdir -p $(CHECKS)
	$(call simulate,reset_state_tb,scripts/reset_state_tb.sv $(ROUTED_NETLIST) $(SIM_MODELS),$(CHECKS)/reset_state.log,RESET STATE PASS)

reset-state-fails:
	@mkdir -p $(CHECKS)
	$(call simulate_fails,reset_state_tb,scripts/reset_state_tb.sv tests/cases/reset_state_faults.v $(SIM_MODELS),$(CHECKS)/reset_state_faults.log)

# Idle against full-load power: the workload on the routed netlist, cut into its two windows at the typical corner
check-power: $(ROUTED_NETLIST) $(TYPICAL_SPEF) $(ROUTED_DEF)
	@mkdir -p $(CHECKS)
	$(call simulate_dump,xru_tb,$(BENCH_SOURCES) $(ROUTED_NETLIST) $(SIM_MODELS) +test=workload +period_ns=7.14,$(CHECKS)/workload.log,BENCH PASS,$(CHECKS)/workload.vcd)
	python3 scripts/vcd_window.py $(CHECKS)/workload.vcd $(CHECKS)/full.vcd xru_tb.dut \
		$$(awk '/^FIGURE full_start_ns/ {print $$3}' $(CHECKS)/workload.log) $$(awk '/^FIGURE full_end_ns/ {print $$3}' $(CHECKS)/workload.log)
	python3 scripts/vcd_window.py $(CHECKS)/workload.vcd $(CHECKS)/idle.vcd xru_tb.dut \
		$$(awk '/^FIGURE idle_start_ns/ {print $$3}' $(CHECKS)/workload.log) $$(awk '/^FIGURE idle_end_ns/ {print $$3}' $(CHECKS)/workload.log)
	rm -f $(CHECKS)/workload.vcd
	POWER_LIBS="$(TYPICAL_LIBS)" CHECK_DEF=$(ROUTED_DEF) CHECK_SPEF=$(TYPICAL_SPEF) VCD_SCOPE=xru_tb/dut \
		FULL_VCD=$(CHECKS)/full.vcd IDLE_VCD=$(CHECKS)/idle.vcd $(OPENROAD) scripts/check_idle_power.tcl > $(CHECKS)/power.log 2>&1 \
		|| { grep -E '^(FAIL|pass|note)' $(CHECKS)/power.log; tail -3 $(CHECKS)/power.log; exit 1; }
	@grep -E '^(pass|note)|Power check' $(CHECKS)/power.log

check-power-fails:
	@mkdir -p $(CHECKS)
	@if POWER_LIBS="$(TYPICAL_LIBS)" CHECK_DEF=tests/cases/power_faults.def CHECK_SDC=tests/cases/power_faults.sdc VCD_SCOPE=xru_tb/dut \
		FULL_VCD=tests/cases/power_faults_full.vcd IDLE_VCD=tests/cases/power_faults_idle.vcd \
		$(OPENROAD) scripts/check_idle_power.tcl > $(CHECKS)/power_faults.log 2>&1; then \
		echo "The power check passed an idle window as busy as full load"; exit 1; fi
	@grep FAIL $(CHECKS)/power_faults.log

# Power by unit, register group and clock branch, from the two windows that check-power leaves
power-split: $(ROUTED_DEF) $(TYPICAL_SPEF)
	@test -e $(CHECKS)/full.vcd -a -e $(CHECKS)/idle.vcd || { echo "power-split needs make check-power first"; exit 1; }
	POWER_LIBS="$(TYPICAL_LIBS)" CHECK_DEF=$(ROUTED_DEF) CHECK_SPEF=$(TYPICAL_SPEF) VCD_SCOPE=xru_tb/dut \
		FULL_VCD=$(CHECKS)/full.vcd IDLE_VCD=$(CHECKS)/idle.vcd SPLIT_TABLE=$(CHECKS)/power_split.tsv \
		$(OPENROAD) scripts/power_split.tcl > $(CHECKS)/power_split.log 2>&1 || { tail -5 $(CHECKS)/power_split.log; exit 1; }
	python3 scripts/power_split.py $(CHECKS)/power_split.tsv | tee $(CHECKS)/power_split.txt

# Power at an earlier stage, to judge a change before routing: the stage's own netlist on the workload, with
# the router's parasitic estimate (from the global route once it exists, else from placement)
POWER_STAGE ?= global_route
POWER_STAGE_DIR = $(BUILD)/power_$(POWER_STAGE)
power-stage: $(BUILD)/$(POWER_STAGE).def
	@mkdir -p $(POWER_STAGE_DIR)
	STAGE_DB=$(BUILD)/$(POWER_STAGE).odb STAGE_NETLIST=$(POWER_STAGE_DIR)/$(DESIGN).v STAGE_SPEF=$(POWER_STAGE_DIR)/$(DESIGN).spef \
		STAGE_PARASITICS=$(if $(filter global_route detail_route,$(POWER_STAGE)),-global_routing,-placement) \
		$(call layout,scripts/stage_estimate.tcl,$(POWER_STAGE_DIR)/estimate.log)
	$(call simulate_dump,xru_tb,$(BENCH_SOURCES) $(POWER_STAGE_DIR)/$(DESIGN).v $(SIM_MODELS) +test=workload +period_ns=7.14,$(POWER_STAGE_DIR)/workload.log,BENCH PASS,$(POWER_STAGE_DIR)/workload.vcd)
	python3 scripts/vcd_window.py $(POWER_STAGE_DIR)/workload.vcd $(POWER_STAGE_DIR)/full.vcd xru_tb.dut \
		$$(awk '/^FIGURE full_start_ns/ {print $$3}' $(POWER_STAGE_DIR)/workload.log) $$(awk '/^FIGURE full_end_ns/ {print $$3}' $(POWER_STAGE_DIR)/workload.log)
	python3 scripts/vcd_window.py $(POWER_STAGE_DIR)/workload.vcd $(POWER_STAGE_DIR)/idle.vcd xru_tb.dut \
		$$(awk '/^FIGURE idle_start_ns/ {print $$3}' $(POWER_STAGE_DIR)/workload.log) $$(awk '/^FIGURE idle_end_ns/ {print $$3}' $(POWER_STAGE_DIR)/workload.log)
	rm -f $(POWER_STAGE_DIR)/workload.vcd
	POWER_LIBS="$(TYPICAL_LIBS)" CHECK_DEF=$(BUILD)/$(POWER_STAGE).def CHECK_SPEF=$(POWER_STAGE_DIR)/$(DESIGN).spef VCD_SCOPE=xru_tb/dut \
		FULL_VCD=$(POWER_STAGE_DIR)/full.vcd IDLE_VCD=$(POWER_STAGE_DIR)/idle.vcd SPLIT_TABLE=$(POWER_STAGE_DIR)/power_split.tsv \
		$(OPENROAD) scripts/power_split.tcl > $(POWER_STAGE_DIR)/power_split.log 2>&1 || { tail -5 $(POWER_STAGE_DIR)/power_split.log; exit 1; }
	python3 scripts/power_split.py $(POWER_STAGE_DIR)/power_split.tsv > $(POWER_STAGE_DIR)/power_split.txt
	@sed -n '/^Standard cells by class/,/^all standard cells/p' $(POWER_STAGE_DIR)/power_split.txt

# Supply sources for the [power] table of the sign-off configuration, printed from the final DEF
power-sources: $(ROUTED_DEF)
	@CHECK_DEF=$(ROUTED_DEF) $(OPENROAD) scripts/power_sources.tcl 2>&1 | sed -n '/^sources/,/^\]/p'

# Picture of the routed layout, small enough to keep with the run records
picture-routed: $(ROUTED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROUTED_DEF) PICTURE_PNG=runs/xru_routed.png PICTURE_WIDTH=720 \
		$(OPENROAD) flow/routed_picture.tcl > $(BUILD)/routed_picture.log 2>&1
	@echo "wrote runs/xru_routed.png"

# Sign-off: a quick look at slack and limits between layouts, and the whole run with the project's own checks
signoff-quick: $(GDS)
	signoff run signoff/$(DESIGN).toml --only slack,electrical --out build/signoff-quick

# SIGNOFF_ARGS=--record renews runs/signoff.csv. The project's checks read the layout that sign-off judged,
# so nothing is rebuilt between the two even if sources change during the run.
SIGNED_LAYOUT := $(BUILD)/detail_place.def $(ROUTED_DEF) $(ROUTED_NETLIST) $(ROUTED_SPEF) $(TYPICAL_SPEF)
signoff: $(GDS) views
	@rm -f $(BUILD)/signoff.failed
	$(PIN) signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || touch $(BUILD)/signoff.failed
	@for check in $(OWN_CHECKS) seed-probe state-probe log-probe refusal-probe first-fail-probe; do \
		$(MAKE) --no-print-directory $$check CHECK_DEF=$(BUILD)/detail_place.def $(addprefix -o ,$(SIGNED_LAYOUT)) \
			|| touch $(BUILD)/signoff.failed; \
	done
	@$(MAKE) --no-print-directory signoff-b $(addprefix -o ,$(SIGNED_LAYOUT)) || touch $(BUILD)/signoff.failed
	@if [ -e $(BUILD)/signoff.failed ]; then echo "Sign-off or a project check failed"; exit 1; fi

# Floorplan and scan targets
CHECK_DEF ?= $(BUILD)/detail_place.def
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a floorplan that breaks every rule must fail.
check-floorplan-fails:
	@mkdir -p $(BUILD)
	@if CHECK_DEF=tests/cases/floorplan_faults.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/floorplan_faults.log 2>&1; then \
		echo "The floorplan check passed a floorplan with faults"; exit 1; fi
	@grep FAIL $(BUILD)/floorplan_faults.log
	@echo "The floorplan check rejected the faulty floorplan"

# Equivalence of the stitched placement with the RTL, scan outputs left out and scan enable held low
export EQUIVALENCE_DIR := $(BUILD)/equivalence
equivalence: $(BUILD)/scan_stitch.def $(SYNTH_NETLIST)
	$(call prove_equivalence,$(EQUIVALENCE_DIR))

# Constraints and taps before routing
early: $(BUILD)/detail_place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/detail_place.def

# Picture of the placed layout
# Congestion map of the placed design after the repairs at global route, kept with the run records
picture-congestion: $(BUILD)/global_route.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=runs/xru_congestion.png PICTURE_WIDTH=720 \
		PICTURE_REPORT=$(BUILD)/congestion_picture.rpt $(OPENROAD) flow/congestion_picture.tcl > $(BUILD)/congestion_picture.log 2>&1
	@echo "wrote runs/xru_congestion.png"

picture: $(BUILD)/detail_place.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/detail_place.png \
		$(OPENROAD) flow/picture.tcl > $(BUILD)/picture.log 2>&1
	@echo "wrote $(BUILD)/detail_place.png"

clean:
	rm -rf $(BUILD)

FORCE:

# Reference model self-test
model-test:
	@mkdir -p build/model
	$(call simulate,xru_model_test,model/xru_model_pkg.sv model/xru_model_test.sv,build/model/self_test.log,MODEL PASS)

# Seed write check on the RTL: a bench of its own, since its probe is bound to the seed memories' wrappers
# inside the design, which the sign-off command's benches may not reach and its netlists no longer have
SEED_PROBE_SOURCES = $(RTL) $(SIM_MODELS) model/xru_model_pkg.sv tb/xru_tb_pkg.sv tb/xru_tb.sv tb/xru_seed_probe.sv
seed-probe:
	@mkdir -p build/checks
	$(call simulate,xru_tb,$(SEED_PROBE_SOURCES) +test=seed +seed_probe +period_ns=7.14,build/checks/seed_probe.log,BENCH PASS)

# Reset state and unreachable states on the RTL, a bench of its own for the same reason. Every run of the
# bench takes the probes, and the reset runs also assert resets with the clocks stopped, where each
# register group must hold its reset value before any clock edge.
STATE_PROBE_SOURCES = $(RTL) $(SIM_MODELS) model/xru_model_pkg.sv tb/xru_tb_pkg.sv tb/xru_tb.sv tb/xru_state_probe.sv
STATE_PROBE_RUNS := workload dense drain backpressure reset resetsweep async_reset commit dump seed restart malformed \
	random.1 random.2
state-probe: $(addprefix state-probe-,$(STATE_PROBE_RUNS))
	@grep 'SUMMARY state probe' $(addprefix build/checks/state_probe/,$(addsuffix .log,$(STATE_PROBE_RUNS)))

state-probe-%:
	@mkdir -p build/checks/state_probe
	$(call simulate,xru_tb,$(STATE_PROBE_SOURCES) +test=$(basename $*) $(if $(suffix $*),+seed=$(subst .,,$(suffix $*))) \
		+state_probe +period_ns=7.14,build/checks/state_probe/$*.log,BENCH PASS)

# Record deadline check on the RTL: the bench's tests again, each with a probe on the log memory's write
# port that times every failure record's chain word against the take of its beat
LOG_PROBE_SOURCES = $(RTL) $(SIM_MODELS) model/xru_model_pkg.sv tb/xru_tb_pkg.sv tb/xru_tb.sv tb/xru_log_probe.sv
LOG_PROBE_TESTS := workload dense drain backpressure reset commit dump seed restart malformed random
log-probe: $(addprefix log-probe-,$(LOG_PROBE_TESTS))

log-probe-%:
	@mkdir -p build/checks/log_probe
	$(call simulate,xru_tb,$(LOG_PROBE_SOURCES) +test=$* +period_ns=7.14,build/checks/log_probe/$*.log,BENCH PASS)

# Refused pattern starts at their longest: a bench of its own that drives the ports with the worst case
# of each bound in the interface document, checks that the take keeps the bound and lands exactly on it
REFUSAL_PROBE_SOURCES = $(RTL) $(SIM_MODELS) tb/xru_tb_pkg.sv tb/xru_refusal_probe.sv
REFUSAL_FAULTS := build/checks/refusal_faults
refusal-probe:
	@mkdir -p build/checks
	$(call simulate,xru_refusal_probe,$(REFUSAL_PROBE_SOURCES) $(REFUSAL_PROBE_ARGS),build/checks/refusal_probe.log,REFUSAL PROBE PASS)

# The probe must fail on a sequencer that refuses longer, in every bound, and with every bound and exact
# figure one edge tighter, in every case that must land exactly
refusal-probe-fails:
	@mkdir -p $(REFUSAL_FAULTS)
	sed -f tests/cases/refusal_faults.sed rtl/xru_sequencer.sv > $(REFUSAL_FAULTS)/xru_sequencer.sv
	@test $$(grep -c 'seed_late\|/ 2 + 4;' $(REFUSAL_FAULTS)/xru_sequencer.sv) -eq 5 || { echo "The sequencer's faults were not all applied"; exit 1; }
	$(call simulate_fails,xru_refusal_probe,$(subst rtl/xru_sequencer.sv,$(REFUSAL_FAULTS)/xru_sequencer.sv,$(REFUSAL_PROBE_SOURCES)),$(REFUSAL_FAULTS)/slow.log)
	$(call simulate_fails,xru_refusal_probe,$(REFUSAL_PROBE_SOURCES) +tighten=1,$(REFUSAL_FAULTS)/tighten.log)
	@for family in 'commit during a refusal' 'switch with a commit waiting' 'cap_last with a commit waiting' 'full bank' 'short skip'; do \
		grep -q "$$family.*over its bound" $(REFUSAL_FAULTS)/slow.log || { echo "The slow sequencer kept '$$family' within its bounds"; exit 1; }; \
		grep -q "$$family.*expected exactly" $(REFUSAL_FAULTS)/tighten.log || { echo "'$$family' met every figure one edge tighter"; exit 1; }; \
	done
	@echo "The refusal probe rejected the slow sequencer and the tightened figures in every family of cases"

# Registers clocked only on failing beats, on the RTL: a bench of its own, since the sign-off command runs only
# the testbench. Its patterns fail at the first shift, the last or at two shifts far apart, and it compares
# every map, failure record and counter dump with the model.
FIRST_FAIL_PROBE_SOURCES = $(RTL) $(SIM_MODELS) model/xru_model_pkg.sv tb/xru_tb_pkg.sv tb/xru_first_fail_probe.sv
first-fail-probe:
	@mkdir -p build/checks
	$(call simulate,xru_first_fail_tb,$(FIRST_FAIL_PROBE_SOURCES) +period_ns=7.14,build/checks/first_fail_probe.log,FIRST FAIL PASS)

# Sign-off of the RTL and bench: lock, design, bench, coverage and mutants
signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff-function

# Landing checks, the README's test command
ci:
	scripts/ci.sh

# Stepping B
include stepping_b.mk

# Committed views of both steppings
# The sign-off command's rebuilt check compares these copies with the views of each new build.
HAND_OFF := hand_off
views-commit: $(call committed_views,$(BUILD),$(DESIGN)) $(call committed_views,$(B_BUILD),$(DESIGN))
	$(call check_tool_names,$^)
	rm -rf $(HAND_OFF)/$(DESIGN) $(HAND_OFF)/$(DESIGN)_b
	mkdir -p $(HAND_OFF)/$(DESIGN) $(HAND_OFF)/$(DESIGN)_b
	cp $(call committed_views,$(BUILD),$(DESIGN)) $(HAND_OFF)/$(DESIGN)/
	cp $(call committed_views,$(B_BUILD),$(DESIGN)) $(HAND_OFF)/$(DESIGN)_b/
	@ls -l $(HAND_OFF)/$(DESIGN) $(HAND_OFF)/$(DESIGN)_b
