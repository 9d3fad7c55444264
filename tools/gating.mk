# Clock-gating cases (tests/gating_tb.sv) in Poppy, on a part's RTL or on a
# final netlist. gating/gating.mk includes this file, so the cases run for
# the gated part as
#   make gated12-gating-tests
#   make gated12-gating-tests-netlist GATE_NETLIST=build/gated12/route/final.v
GATING_CASES := posted_write_other_read first_cycle_after_idle bist_stop_then_reads tap_element_store \
	standby_with_buffered_write
GATING_LOGS = $(CHECKS_DIR)/gating
GATING_TIMEOUT := 1800
GATING_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATING_BENCH = +incdir+tb tests/gating_tb.sv --top gating_tb --seed $(GATESIM_SEED)

# The RTL's clock gates and clamps are kit cells, so the RTL takes the kit's
# models as they are. Arguments: log, RTL files, options.
gating_rtl_run = { TIMEFORMAT='run time %1R s'; time timeout $(GATING_TIMEOUT) \
	poppy sim --timescale 1ns/1ps -nospecify --threads $(GATESIM_THREADS) --build-threads $(GATESIM_BUILD_THREADS) \
		$(GATING_KIT)/sg13g2_udp.v $(GATING_KIT)/sg13g2_stdcell.v -f tools/sram_bench.f $(2) \
		$(GATING_BENCH) $(3); } > $(1) 2>&1

# The sign-off's bench runs in two states, where a flop whose reset is held
# from time zero sees no edge, so each case also runs from a random
# two-state start of the design
GATING_TWO_STATE = --two-state=random:$(GATESIM_SEED) --two-state-module sram_subsystem

# A case passes only with exit 0 and the bench's pass line. Arguments: log,
# exit status, label.
gating_verdict = if [ $(2) -eq 0 ] && grep -q '^GATING TESTS PASS' $(1); then \
		echo "$(3): $$(grep '^CASE ' $(1) | tr '\n' ' ')($$(tail -n 1 $(1)))"; \
	else \
		echo "$(3): failed with exit $(2): $$(grep -m 3 '^FAIL\|^CASE .* FAIL\|GATING TESTS\|rror' $(1) | tr '\n' ' ')"; \
		status=1; \
	fi

gating-tests: $(RTL_FILES) tests/gating_tb.sv
	@mkdir -p $(GATING_LOGS)
	@status=0; \
	for case in $(GATING_CASES); do \
		log=$(GATING_LOGS)/rtl_$$case.log; \
		( $(call gating_rtl_run,$$log,$(RTL_FILES),+case=$$case) ); \
		result=$$?; \
		$(call gating_verdict,$$log,$$result,gating case $$case on the RTL); \
		log=$(GATING_LOGS)/rtl_two_state_$$case.log; \
		( $(call gating_rtl_run,$$log,$(RTL_FILES),+case=$$case $(GATING_TWO_STATE)) ); \
		result=$$?; \
		$(call gating_verdict,$$log,$$result,gating case $$case on the RTL in two states); \
	done; \
	exit $$status

# On a netlist with the kit's models of 100 ps clock to Q, from random flop
# states. A netlist keeps no hierarchy for the bench's probes of internal
# nets, so NETLIST leaves them out and the log and the verdict name each one
# in a NOT RUN line.
gating-tests-netlist: $(LOCAL_NETLIST) $(GATE_CELLS) tests/gating_tb.sv
	@test -f $(GATE_NETLIST) || { echo "gating cases: no netlist $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(GATING_LOGS)
	@status=0; \
	for case in $(GATING_CASES); do \
		log=$(GATING_LOGS)/netlist_$$case.log; \
		( $(call gatesim,$$log,$(GATE_NETLIST),-initreg random:$(GATESIM_SEED) -f tools/sram_bench.f \
			+define+NETLIST $(GATING_BENCH) +case=$$case) ) > /dev/null; \
		result=$$?; \
		$(call gating_verdict,$$log,$$result,gating case $$case on $(GATE_NETLIST)); \
		grep '^NOT RUN' $$log | sed 's/^/  /'; \
	done; \
	exit $$status

.PHONY: gating-tests gating-tests-netlist

# Mutants of the gates (tests/cases/gating_mutant.py), each in a fresh copy of
# the gated part's sources. The cases must pass on the part's own copy and
# fail on every mutant with the bench's failure line. A crash, a time-out or
# a failure without that line is no catch. Each mutant's log names the cases
# that caught it. A mutant that passes the cases in both states counts as
# equivalent only with a passing proof of scripts/mutant_proof.mk.
GATING_MUTANT_DIR := $(GATED12_DIR)/mutants
GATING_MUTANTS = $(shell python3 tests/cases/gating_mutant.py --list | cut -f 1)
gating_files = $$(python3 -c 'import json, sys; print(" ".join(f.replace(sys.argv[2], sys.argv[3], 1) \
	for f in json.load(open(sys.argv[1]))["files"]))' $(GATED12_DIR)/design.json $(GATED12_SRC) $(1))

gated12-gating-mutants: $(GATED12_DIR)/design.json tests/gating_tb.sv tests/cases/gating_mutant.py \
		tests/cases/mutant_text.py scripts/mutant_proof.py
	@mkdir -p $(GATING_MUTANT_DIR)
	@for mode in four two; do \
		log=$(GATING_MUTANT_DIR)/design_$$mode.log; \
		( $(call gating_rtl_run,$$log,$(call gating_files,$(GATED12_SRC)),$$([ $$mode = two ] && echo '$(GATING_TWO_STATE)')) ); \
		result=$$?; \
		if [ $$result -ne 0 ] || ! grep -q '^GATING TESTS PASS' $$log; then \
			echo "gating mutants: the part's own copy fails the cases in $$mode states (exit $$result, $$log)"; exit 1; \
		fi; \
		echo "gating mutants: the part's own copy passes in $$mode states: $$(grep '^GATING TESTS' $$log)"; \
	done
	@status=0; \
	for mutant in $(GATING_MUTANTS); do \
		copy=$(GATING_MUTANT_DIR)/$$mutant; \
		rm -rf $$copy; mkdir -p $$copy; \
		cp -r $(GATED12_SRC) $$copy/src; \
		python3 tests/cases/gating_mutant.py $$mutant $$copy/src || { status=1; continue; }; \
		verdict=""; \
		for mode in four two; do \
			log=$$copy.$$mode.log; \
			( $(call gating_rtl_run,$$log,$(call gating_files,$$copy/src),$$([ $$mode = two ] && echo '$(GATING_TWO_STATE)')) ); \
			result=$$?; \
			if [ $$result -eq 1 ] && grep -q '^GATING TESTS FAIL' $$log; then \
				verdict="$$verdict $$mode states: $$(grep '^CASE .* FAIL' $$log | cut -d ' ' -f 2 | tr '\n' ' ')"; \
			elif [ $$result -ne 0 ] || ! grep -q '^GATING TESTS PASS' $$log; then \
				verdict="$$verdict $$mode states: no verdict (exit $$result)"; \
			fi; \
		done; \
		if echo "$$verdict" | grep -q 'states: [a-z]' && ! echo "$$verdict" | grep -q 'no verdict'; then \
			echo "gating mutant $$mutant caught in$$verdict"; \
			echo "  $$(grep -h -m 1 '^FAIL' $$copy.four.log $$copy.two.log | head -n 1 | cut -c 1-200)"; \
			rm -rf $$copy; \
		else \
			proof=""; \
			if [ -z "$$verdict" ]; then $(call mutant_proof,$$mutant); fi; \
			if [ "$${proof%% *}" = equivalent ]; then \
				echo "gating mutant $$mutant not caught, $$proof"; \
			else \
				echo "gating mutant $$mutant NOT caught:$$verdict (logs $$copy.four.log, $$copy.two.log)$${proof:+, $$proof}"; \
				status=1; \
			fi; \
		fi; \
	done; \
	exit $$status

.PHONY: gated12-gating-mutants
