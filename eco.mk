# ECO 1: counter record tags, as patches on copies of the RTL, model and testbench, included by the Makefile

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_ORIGINALS = $(sort $(wildcard rtl/* model/* tb/*))
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL))
.PHONY: eco-sources eco-function eco-function-ci eco-probes eco-synth

# Patched sources
# The copy is made anew whenever a patch or an original changes. A hunk that needs an offset or fuzz
# fails as well, since it may have landed on the wrong lines.
eco-sources: $(ECO_DIR)/sources.done

$(ECO_DIR)/sources.inputs: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_ORIGINALS),eco)

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.inputs
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -d $(ECO_SOURCE) --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch \
			> $(ECO_DIR)/patch.log 2>&1 && ! grep -q -E 'offset|fuzz|FAILED|ignored' $(ECO_DIR)/patch.log \
			|| { cat $(ECO_DIR)/patch.log; echo "$$patch does not apply cleanly to the release sources"; exit 1; }; \
		echo "applied $$patch"; \
	done
	touch $@

# Design description of the patched design, written from design.json and committed
eco/design.json: design.json
	python3 -c 'import json; d = json.load(open("design.json")); p = lambda f: "$(ECO_SOURCE)/" + f; \
		d["files"] = [p(f) for f in d["files"]]; d["bench"]["files"] = [p(f) for f in d["bench"]["files"]]; \
		d["model"] = p(d["model"]); print(json.dumps(d, indent=2))' > $@.new
	mv $@.new $@

# Sign-off of the patched RTL and bench, and the landing subset of it
eco-function: $(ECO_DIR)/sources.done eco/design.json
	$(PIN) signoff run signoff/xru_eco.toml --only lock,design,bench,coverage,mutants --out build/eco-function

eco-function-ci: $(ECO_DIR)/sources.done eco/design.json
	$(PIN) signoff run signoff/xru_eco.toml --only lock,design,bench --out build/eco-function-ci

# The RTL probes and the model self-test on the patched sources, with their logs in build/eco
ECO_PROBES := seed-probe state-probe log-probe refusal-probe first-fail-probe model-test
eco-probes: $(ECO_DIR)/sources.done
	$(MAKE) --no-print-directory $(ECO_PROBES) RTL="$(ECO_RTL)" MODEL_DIR=$(ECO_SOURCE)/model \
		BENCH_DIR=$(ECO_SOURCE)/tb PROBE_OUT=$(ECO_DIR)

# The project's synthesis of the patched RTL, the reference of the ECO layout's equivalence check
ECO_SYNTH := $(ECO_DIR)/synth/$(DESIGN).v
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
