# ECO 1: counter record tags, as patches on copies of the RTL, model and testbench, included by the Makefile

ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_ORIGINALS = $(sort $(wildcard rtl/* model/* tb/*))
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL))
.PHONY: eco-sources eco-probes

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

# The RTL probes and the model self-test on the patched sources, with their logs in build/eco
ECO_PROBES := seed-probe state-probe log-probe refusal-probe first-fail-probe corner-probe model-test
eco-probes: $(ECO_DIR)/sources.done
	$(MAKE) --no-print-directory $(ECO_PROBES) RTL="$(ECO_RTL)" MODEL_DIR=$(ECO_SOURCE)/model \
		BENCH_DIR=$(ECO_SOURCE)/tb PROBE_OUT=$(ECO_DIR) CORNER_PROBE_ARGS=+tagged=1
