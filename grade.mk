# 150 MHz grade: release 1.4's function on stepping B's outline, laid out from its own synthesis. The
# Makefile includes this.

GRADE_BUILD := $(BUILD)_150
GRADE_SETTINGS := flow/settings_150.tcl
GRADE_SDC := constraints/func_150.sdc
GRADE_DESIGN := eco/design_150.json
GRADE_LIMITS := signoff/$(DESIGN)_150.limits.toml
GRADE_PERIOD := 6.66

# The grade runs stepping A's stage and check rules on its own folder, sources, constraints and settings:
# make grade-TARGET runs make TARGET there, for example make grade-place or make grade-check-clocks.
# GRADE_HOLD passes -o options to that run.
GRADE_HOLD ?=
grade_make = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) FUNC_SDC=$(GRADE_SDC) SPARE_ACCESS_REQUIRED=1 \
	STEPPING_SETTINGS=$(GRADE_SETTINGS) DESIGN_FILE=$(GRADE_DESIGN) PERIOD_NS=$(GRADE_PERIOD) LIMITS=$(GRADE_LIMITS) \
	VIEW_TARGET=grade-views $(GRADE_HOLD)

.PHONY: grade grade-views grade-views-commit grade-checks grade-probes grade-check-pins signoff-150 signoff-150-quick early-150 \
	signoff-150-function-ci early-150-netlist grade-path-classes-routed
grade: $(ECO_DIR)/sources.done $(GRADE_DESIGN)
	$(grade_make) gds views

grade-views: grade

grade-%: $(ECO_DIR)/sources.done $(GRADE_DESIGN) FORCE
	$(grade_make) $*

# Design description of the grade: the patched design with its tests at 6.66 ns, written from eco/design.json
# and committed
$(GRADE_DESIGN): eco/design.json
	python3 -c 'import json; d = json.load(open("eco/design.json")); \
		d["clocks"] = [dict(c, period_ns=$(GRADE_PERIOD), target_ns=$(GRADE_PERIOD)) if c["port"] == "clk" else c for c in d["clocks"]]; \
		d["bench"]["plusargs"] = [p + " +period_ns=$(GRADE_PERIOD)" for p in d["bench"]["plusargs"]]; \
		d["flow"] = {"config": "$(GRADE_SETTINGS)", "sdc": ["$(GRADE_SDC)"]}; print(json.dumps(d, indent=2))' > $@.new
	mv $@.new $@

# The RTL probes that run both clocks, on the patched sources at the grade's period
GRADE_PROBES := state-probe log-probe first-fail-probe corner-probe
grade-probes: $(ECO_DIR)/sources.done
	$(MAKE) --no-print-directory $(GRADE_PROBES) RTL="$(ECO_RTL)" MODEL_DIR=$(ECO_SOURCE)/model \
		BENCH_DIR=$(ECO_SOURCE)/tb PROBE_OUT=$(GRADE_BUILD)/probes PERIOD_NS=$(GRADE_PERIOD) CORNER_PROBE_ARGS=+tagged=1

# Pins against stepping B's routed layout: the same places on the north, south and west edges, and the
# east pins at B's offsets and in B's order
GRADE_PIN_DEF ?= $(GRADE_BUILD)/final.def
grade-check-pins: $(B_ROUTED_DEF)
	$(MAKE) --no-print-directory check-pins-b PIN_CHECK_DEF=$(GRADE_PIN_DEF) PIN_REFERENCE_DEF=$(B_ROUTED_DEF) \
		-o $(GRADE_PIN_DEF) -o $(B_ROUTED_DEF)

# Worst path of each path class on the routed grade, with its slow parasitics
grade-path-classes-routed: $(ECO_DIR)/sources.done $(GRADE_DESIGN)
	$(grade_make) path-classes CHECK_DEF=$(GRADE_BUILD)/final.def CHECK_SPEF=$(GRADE_BUILD)/views/$(DESIGN)_max.spef

# Sign-off of the grade, and its project checks on the layout that sign-off judged
GRADE_SIGNED := $(GRADE_BUILD)/detail_place.def $(GRADE_BUILD)/final.def $(GRADE_BUILD)/views/$(DESIGN).v \
	$(GRADE_BUILD)/views/$(DESIGN)_max.spef $(GRADE_BUILD)/views/$(DESIGN)_nom.spef $(GRADE_BUILD)/views/$(DESIGN)_min.spef \
	$(call view_files,$(GRADE_BUILD),$(DESIGN))
GRADE_CHECKS := grade-check-floorplan grade-check-pins grade-check-clocks grade-check-trunk grade-check-power \
	grade-scan-shift grade-reset-state grade-views-check grade-check-spares grade-spare-access grade-equivalence grade-probes \
	grade-path-classes-routed check-clocks-fails check-power-fails check-floorplan-fails spare-access-fails path-classes-fails
signoff-150:
	@rm -f $(GRADE_BUILD)/signoff.failed
	$(PIN) signoff run signoff/$(DESIGN)_150.toml $(SIGNOFF_ARGS) || touch $(GRADE_BUILD)/signoff.failed
	@for check in $(GRADE_CHECKS); do \
		$(MAKE) --no-print-directory $$check CHECK_DEF=$(GRADE_BUILD)/detail_place.def \
			GRADE_HOLD="$(addprefix -o ,$(GRADE_SIGNED))" || touch $(GRADE_BUILD)/signoff.failed; \
	done
	@if [ -e $(GRADE_BUILD)/signoff.failed ]; then rm $(GRADE_BUILD)/signoff.failed; \
		echo "Sign-off of the 150 MHz grade or one of its checks failed"; exit 1; fi

# Landing checks of the grade: its configuration's lock and design, and the early checks on its netlist
signoff-150-function-ci: $(ECO_DIR)/sources.done $(GRADE_DESIGN)
	$(PIN) signoff run signoff/$(DESIGN)_150.toml --only lock,design --out build/signoff-150-function-ci

early-150-netlist: $(ECO_DIR)/sources.done
	$(grade_make) synth
	$(PIN) signoff run signoff/$(DESIGN)_150.toml --early $(GRADE_BUILD)/synth/$(DESIGN).v

signoff-150-quick:
	signoff run signoff/$(DESIGN)_150.toml --only slack,electrical --out build/signoff-150-quick

early-150:
	signoff run signoff/$(DESIGN)_150.toml --early $(GRADE_BUILD)/detail_place.def

# Committed views of the grade, which the sign-off command's rebuilt check compares with each new build
grade-views-commit: grade
	$(call check_tool_names,$(call committed_views,$(GRADE_BUILD),$(DESIGN)))
	rm -rf $(HAND_OFF)/$(DESIGN)_150
	mkdir -p $(HAND_OFF)/$(DESIGN)_150
	cp $(call committed_views,$(GRADE_BUILD),$(DESIGN)) $(HAND_OFF)/$(DESIGN)_150/
	@ls -l $(HAND_OFF)/$(DESIGN)_150

# Pictures of the routed grade, its congestion after global route and its clock trunk, kept with the run records
.PHONY: picture-routed-150 picture-congestion-150 picture-trunk-150
picture-routed-150: $(GRADE_BUILD)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=runs/xru_150_routed.png PICTURE_WIDTH=630 \
		$(OPENROAD) flow/routed_picture.tcl > $(GRADE_BUILD)/routed_picture.log 2>&1
	@echo "wrote runs/xru_150_routed.png"

picture-congestion-150: $(GRADE_BUILD)/global_route.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=runs/xru_150_congestion.png PICTURE_WIDTH=630 \
		PICTURE_REPORT=$(GRADE_BUILD)/congestion_picture.rpt $(OPENROAD) flow/congestion_picture.tcl > $(GRADE_BUILD)/congestion_picture.log 2>&1
	@echo "wrote runs/xru_150_congestion.png"

picture-trunk-150: $(GRADE_BUILD)/final.def
	STEPPING_SETTINGS=$(GRADE_SETTINGS) PICTURE_DEF=$< PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
		PICTURE_PNG=runs/xru_150_trunk.png PICTURE_WIDTH=630 klayout -zz -r flow/trunk_picture.py > $(GRADE_BUILD)/trunk_picture.log 2>&1
	@tail -1 $(GRADE_BUILD)/trunk_picture.log
