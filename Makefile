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

# Synthesis maps every register to a flop that has a scan twin, and leaves scan flops, latches, clock gates
# and three-state cells to the flow and the RTL.
DONT_USE := sg13g2_sdf* sg13g2_dfrbp_* sg13g2_dl* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
CLOCK_GATE_CELL := sg13g2_slgcp_1

export DESIGN THREADS RTL SYNTH_DIR SYNTH_NETLIST DONT_USE CLOCK_GATE_CELL SDC_INCLUDE_DIR
export TECH_LEF CELL_LEF MACRO_LEFS STDCELL_LIB MACRO_LIBS
export BUILD_DIR := $(BUILD)
export FUNC_SDC

# Every run on the same cores, so results repeat
PIN := taskset -c 0-$(shell expr $(THREADS) - 1)
OPENROAD := openroad -exit -no_init -threads $(THREADS)

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place detail early check-floorplan check-floorplan-fails eqcheck picture clean FORCE
all: detail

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
FLOW_COMMON := flow/settings.tcl flow/stage.tcl $(FUNC_SDC)
floorplan_input := $(SYNTH_NETLIST)
power_grid_input := $(BUILD)/floorplan.def
scan_swap_input := $(BUILD)/power_grid.def
global_place_input := $(BUILD)/scan_swap.def
scan_stitch_input := $(BUILD)/global_place.def
detail_place_input := $(BUILD)/scan_stitch.def

$(foreach stage,$(STAGES),$(eval $(BUILD)/$(stage).inputs: $($(stage)_input) FORCE ; \
	$$(call stamp,flow/$(stage).tcl $(FLOW_COMMON) $($(stage)_input),$(THREADS) $(KIT_VIEWS))))

$(BUILD)/%.def: $(BUILD)/%.inputs
	$(call layout,flow/$*.tcl,$(BUILD)/$*.log)

floorplan: $(BUILD)/floorplan.def
place: $(BUILD)/scan_stitch.def
detail: $(BUILD)/detail_place.def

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
eqcheck: $(BUILD)/scan_stitch.def $(SYNTH_NETLIST)
	$(call prove_equivalence,$(EQUIVALENCE_DIR))

# Constraints and taps before routing
early: $(BUILD)/detail_place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/detail_place.def

# Picture of the placed layout
picture: $(BUILD)/detail_place.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/detail_place.png \
		$(OPENROAD) flow/picture.tcl > $(BUILD)/picture.log 2>&1
	@echo "wrote $(BUILD)/detail_place.png"

clean:
	rm -rf $(BUILD)

FORCE:
