# Synthesis, layout and equivalence tools, included by the Makefile

# Synthesis from $(LAYOUT_RTL) to $(SYNTH_NETLIST), with the environment that the Makefile exports
define synthesize
	$(PIN) gatesyn --run-record $(SYNTH_DIR)/record.json tools/synthesis.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.rpt
endef

# Layout setting that keeps a netlist's logic through later repairs, for a stepping that must keep another's
export KEEP_LOGIC_SCRIPT := tools/keep_logic.tcl

# The layout tool's own options, which flow/settings.tcl reads
export LAYOUT_OPTIONS := tools/layout_options.tcl

# One layout script: $(1) the script, $(2) its log. A constraint that matches nothing is only a timer
# warning, so the step fails on any such warning in its log.
define layout
	$(PIN) laypnr -exit -no_init -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || { tail -20 $(2); exit 1; }
	@! grep -H '\[WARNING STA-' $(2)
endef

# Equivalence of the stitched placement with the RTL in $(1). The checker refuses inputs behind a
# link or in its own folder, so it runs in the real folder with its inputs one level down. The job
# file gets the thread count of the run appended.
define prove_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(STDCELL_LIB) $(MACRO_LIBS) $(1)/in/
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	{ cat tools/eqcheck.yaml; echo 'threads: $(THREADS)'; } > $(1)/in/eqcheck.yaml
	$(PIN) gatesyn ref --threads $(THREADS) --top $(DESIGN) $(foreach lib,$(STDCELL_LIB) $(MACRO_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(1)/in/reference.v $(LAYOUT_RTL) > $(1)/reference.log 2>&1
	$(call layout,tools/eqcheck_netlist.tcl,$(1)/netlist.log)
	cd $$(realpath $(1)) && $(PIN) eqcheck --config in/eqcheck.yaml
endef

# Four-state simulation of a netlist with the kit's cell and SRAM models, timing paths off.
# $(1) top, $(2) sources and plusargs, $(3) log, $(4) the line with which the bench passes.
define simulate
	$(PIN) poppy sim --top $(1) --timescale 1ns/1ps -nospecify --threads $(THREADS) $(2) > $(3) 2>&1 \
		|| { grep -m 10 -E 'ERROR|FAIL' $(3); tail -5 $(3); exit 1; }
	@grep -q '$(4)' $(3) || { tail -20 $(3); echo "$(3) has no line '$(4)'"; exit 1; }
	@grep -E 'FIGURE|$(4)' $(3) | tail -20
endef

# The same, with every signal dumped to the VCD file $(5)
define simulate_dump
	$(PIN) poppy sim --top $(1) --timescale 1ns/1ps -nospecify --threads $(THREADS) -vcd $(5) $(2) > $(3) 2>&1 \
		|| { grep -m 10 -E 'ERROR|FAIL' $(3); tail -5 $(3); exit 1; }
	@grep -q '$(4)' $(3) || { tail -20 $(3); echo "$(3) has no line '$(4)'"; exit 1; }
endef

# The simulator's message for a failed concurrent assertion
ASSERTION_FAILED := assertion failed

# A simulation that must fail: $(1) top, $(2) sources, $(3) log
define simulate_fails
	@if $(PIN) poppy sim --top $(1) --timescale 1ns/1ps -nospecify $(2) > $(3) 2>&1; then \
		echo "$(1) passed a netlist with faults ($(3))"; exit 1; fi
	@grep -m 5 -E 'ERROR|FAIL' $(3)
endef

# Equivalence of stepping B's routed netlist $(3) with stepping A's $(2), in $(1). Both hold the same scan
# chains, so nothing is held or left out, and the job file gets the thread count of the run appended.
# Antenna diodes have no logic, and each stepping's antenna repair places its own, so they are taken out of
# both copies: eqcheck ends INCONCLUSIVE (golden-only-sink-cell) on a diode that has no partner. A diode
# instance that is not on one line stops the job.
define equivalence_b_job
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(STDCELL_LIB) $(MACRO_LIBS) $(1)/in/
	grep -v '^ *$(ANTENNA_DIODE) [^ ]* (.*);$$' $(2) > $(1)/in/golden.v
	grep -v '^ *$(ANTENNA_DIODE) [^ ]* (.*);$$' $(3) > $(1)/in/candidate.v
	! grep -n '$(ANTENNA_DIODE)' $(1)/in/golden.v $(1)/in/candidate.v
	@echo "equivalence: $$(grep -c '$(ANTENNA_DIODE)' $(2)) and $$(grep -c '$(ANTENNA_DIODE)' $(3)) antenna diodes taken out of the golden and candidate netlists"
	{ cat tools/eqcheck_b.yaml; echo 'threads: $(THREADS)'; } > $(1)/in/eqcheck.yaml
endef

define prove_equivalence_b
	$(call equivalence_b_job,$(1),$(2),$(3))
	cd $$(realpath $(1)) && $(PIN) eqcheck --config in/eqcheck.yaml
endef

# The same job on a faulty candidate must end with a difference found (exit 1); no answer (2) is no catch.
define disprove_equivalence_b
	$(call equivalence_b_job,$(1),$(2),$(3))
	@cd $$(realpath $(1)) && { $(PIN) eqcheck --config in/eqcheck.yaml > run.log 2>&1; status=$$?; \
		grep -h 'Verdict' run.log; [ $$status -eq 1 ] || { echo "The proof did not find the fault (exit $$status)"; exit 1; }; }
endef

# The layout tool's stamp on the first line of each view it writes, which the view rules replace with the
# project's header, and the names that no view may hold
VIEW_STAMP := generated-by: laypnr
TOOL_NAMES := gatesyn|laypnr|poppy|eqcheck
