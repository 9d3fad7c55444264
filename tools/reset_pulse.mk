# Drain and power input pulse cases (tests/reset_pulse_tb.sv) in Poppy, on a
# part's RTL or on a final netlist. gating/gating.mk includes this file after
# tools/gating.mk, whose kit models, time-out and two-state options it takes,
# so the cases run for the gated part as
#   make gated12-reset-tests
#   make gated12-reset-tests-netlist GATE_NETLIST=build/gated12/route/final.v
# long_pulse holds each input for 20 edges, which the part already meets, and
# shows that the bench's edge counting agrees with the RTL. The late_close
# cases raise iso_en across a switched read, read-modify-write, read of the
# port's own write and corrected read. torn_word, torn_merge, alive_skew and
# late_refusal_reset force clamp outputs of the RTL ahead of iso_en, so a
# netlist run leaves them out and says so. A case list given on the command
# line runs those cases alone, for example RESET_PULSE_CASES=late_close_read.
RESET_PULSE_RTL_CASES := torn_word torn_merge alive_skew late_refusal_reset
RESET_PULSE_CASES := drain_chain drain_time drain_claim start_window pulse_one_edge pulse_between_edges long_pulse \
	late_close_read late_close_rmw late_close_read_own_write late_close_ecc $(RESET_PULSE_RTL_CASES)
RESET_PULSE_LOGS = $(CHECKS_DIR)/reset_pulse
RESET_PULSE_BENCH = tests/reset_pulse_tb.sv --top reset_pulse_tb --seed $(GATESIM_SEED)

# Arguments: log, RTL files, options
reset_pulse_rtl_run = { TIMEFORMAT='run time %1R s'; time timeout $(GATING_TIMEOUT) \
	poppy sim --timescale 1ns/1ps -nospecify --threads $(GATESIM_THREADS) --build-threads $(GATESIM_BUILD_THREADS) \
		$(GATING_KIT)/sg13g2_udp.v $(GATING_KIT)/sg13g2_stdcell.v -f tools/sram_bench.f $(2) \
		$(RESET_PULSE_BENCH) $(3); } > $(1) 2>&1

# A case passes only with exit 0 and the bench's pass line. Arguments: log,
# exit status, label.
reset_pulse_verdict = if [ $(2) -eq 0 ] && grep -q '^RESET PULSE TESTS PASS' $(1); then \
		echo "$(3): $$(grep '^CASE \|^NOT RUN' $(1) | tr '\n' ' ')($$(tail -n 1 $(1)))"; \
	else \
		echo "$(3): failed with exit $(2): $$(grep -m 3 '^FAIL\|^CASE .* FAIL\|RESET PULSE TESTS\|rror' $(1) | tr '\n' ' ')"; \
		status=1; \
	fi

reset-tests: $(RTL_FILES) tests/reset_pulse_tb.sv
	@mkdir -p $(RESET_PULSE_LOGS)
	@status=0; \
	for case in $(RESET_PULSE_CASES); do \
		log=$(RESET_PULSE_LOGS)/rtl_$$case.log; \
		( $(call reset_pulse_rtl_run,$$log,$(RTL_FILES),+case=$$case) ); \
		result=$$?; \
		$(call reset_pulse_verdict,$$log,$$result,reset case $$case on the RTL); \
		log=$(RESET_PULSE_LOGS)/rtl_two_state_$$case.log; \
		( $(call reset_pulse_rtl_run,$$log,$(RTL_FILES),+case=$$case $(GATING_TWO_STATE)) ); \
		result=$$?; \
		$(call reset_pulse_verdict,$$log,$$result,reset case $$case on the RTL in two states); \
	done; \
	exit $$status

# A netlist names no switched reset and none of the clamp outputs, so
# NETLIST leaves out the bench's probe and the RTL cases and the log says so
# in its NOT RUN lines. A list of RTL cases alone fails.
RESET_PULSE_NETLIST_CASES = $(filter-out $(RESET_PULSE_RTL_CASES),$(RESET_PULSE_CASES))

reset-tests-netlist: $(LOCAL_NETLIST) $(GATE_CELLS) tests/reset_pulse_tb.sv
	@test -f $(GATE_NETLIST) || { echo "reset cases: no netlist $(GATE_NETLIST)"; exit 1; }
	@test -n "$(RESET_PULSE_NETLIST_CASES)" || { echo "reset cases: none of $(RESET_PULSE_CASES) runs on a netlist"; exit 1; }
	@mkdir -p $(RESET_PULSE_LOGS)
	@for case in $(filter $(RESET_PULSE_RTL_CASES),$(RESET_PULSE_CASES)); do \
		echo "reset case $$case on $(GATE_NETLIST): NOT RUN, it forces clamp outputs that only the RTL names"; \
	done
	@status=0; \
	for case in $(RESET_PULSE_NETLIST_CASES); do \
		log=$(RESET_PULSE_LOGS)/netlist_$$case.log; \
		( $(call gatesim,$$log,$(GATE_NETLIST),-initreg random:$(GATESIM_SEED) -f tools/sram_bench.f \
			+define+NETLIST $(RESET_PULSE_BENCH) +case=$$case) ) > /dev/null; \
		result=$$?; \
		$(call reset_pulse_verdict,$$log,$$result,reset case $$case on $(GATE_NETLIST)); \
	done; \
	exit $$status

.PHONY: reset-tests reset-tests-netlist

# Mutants of the reset logic (tests/cases/reset_mutant.py), each in a fresh
# copy of the gated part's sources. The cases named for a mutant must pass on
# the part's own copy and end on the mutant with exit 1 and the bench's
# failure line for that case, in four or in two states. A crash, a time-out
# or a compile error is no catch. A mutant with no cases is for the
# reset-domain check of its synthesized copy, which must end with exit 1 and
# a crossing or release, since an unmatched entry alone names no fault. A
# mutant that passes all its cases counts as equivalent only with a passing
# proof of scripts/mutant_proof.mk.
RESET_MUTANT_DIR := $(GATED12_DIR)/reset_mutants
RESET_MUTANTS = $(shell python3 tests/cases/reset_mutant.py --list | cut -f 1)
RESET_MUTANT_CASES_front_rstn_raw :=
RESET_MUTANT_CASES_power_good_meta_high := pulse_one_edge pulse_between_edges long_pulse
RESET_MUTANT_CASES_start_window_open := start_window
RESET_MUTANT_ALL_CASES = $(sort $(foreach mutant,$(RESET_MUTANTS),$(RESET_MUTANT_CASES_$(mutant))))

# Runs a case on a copy in four and two states and adds a word per run to
# the shell variable verdict. Arguments: sources, case, log stem.
reset_mutant_case = for mode in four two; do \
		log=$(3).$(2).$$mode.log; \
		( $(call reset_pulse_rtl_run,$$log,$(call gating_files,$(1)),+case=$(2) \
			$$([ $$mode = two ] && echo '$(GATING_TWO_STATE)')) ); \
		result=$$?; \
		if [ $$result -eq 0 ] && grep -q '^RESET PULSE TESTS PASS' $$log; then \
			verdict="$$verdict $(2)/$$mode:pass"; \
		elif [ $$result -eq 1 ] && grep -q '^CASE $(2) FAIL' $$log && grep -q '^RESET PULSE TESTS FAIL' $$log; then \
			verdict="$$verdict $(2)/$$mode:caught"; \
		else \
			verdict="$$verdict $(2)/$$mode:no-verdict(exit-$$result)"; \
		fi; \
	done;

# One mutant: plant, run its cases or the reset-domain check, and print its
# line. Arguments: mutant, cases.
reset_mutant_run = copy=$(RESET_MUTANT_DIR)/$(1); \
	rm -rf $$copy $$copy.*.log; mkdir -p $$copy; cp -r $(GATED12_SRC) $$copy/src; \
	verdict=""; \
	if ! python3 tests/cases/reset_mutant.py $(1) $$copy/src; then \
		verdict=" not-planted"; \
	elif [ -n "$(2)" ]; then \
		: ; $(foreach case,$(2),$(call reset_mutant_case,$$copy/src,$(case),$$copy)) \
	else \
		$(MAKE) --no-print-directory reset-domains-copy RESET_COPY=$$copy > $$copy.domains.log 2>&1; \
		result=$$(cat $$copy/reset_domains.exit 2>/dev/null || echo none); \
		if [ "$$result" = 1 ] && grep -q '^crossing: \|^release: ' $$copy/reset_domains.rpt; then \
			verdict=" reset-domains:caught"; \
		else \
			verdict=" reset-domains:no-verdict(exit-$$result)"; \
		fi; \
	fi; \
	if echo "$$verdict" | grep -q ':caught' && ! echo "$$verdict" | grep -q 'no-verdict\|not-planted'; then \
		first="$$(grep -h -m 1 '^FAIL\|^crossing: \|^release: ' $$copy.*.log $$copy/reset_domains.rpt 2>/dev/null \
			| head -n 1 | cut -c 1-200)"; \
		echo "reset mutant $(1) caught:$$verdict"; \
		echo "  $$first"; \
	else \
		proof=""; \
		if ! echo "$$verdict" | grep -q 'caught\|no-verdict\|not-planted'; then $(call mutant_proof,$(1)); fi; \
		if [ "$${proof%% *}" = equivalent ]; then \
			echo "reset mutant $(1) not caught:$$verdict, $$proof"; \
		else \
			echo "reset mutant $(1) NOT caught:$$verdict (copy $$copy)$${proof:+, $$proof}"; \
			status=1; \
		fi; \
	fi;

gated12-reset-mutants: $(GATED12_DIR)/design.json tests/reset_pulse_tb.sv tests/cases/reset_mutant.py \
		tests/cases/mutant_text.py scripts/reset_domains.py scripts/reset_crossings.toml scripts/mutant_proof.py
	@mkdir -p $(RESET_MUTANT_DIR)
	@verdict=""; \
	$(foreach case,$(RESET_MUTANT_ALL_CASES),$(call reset_mutant_case,$(GATED12_SRC),$(case),$(RESET_MUTANT_DIR)/own)) \
	echo "reset mutants: the part's own copy:$$verdict"; \
	if echo "$$verdict" | grep -q ':caught\|no-verdict'; then exit 1; fi
	@copy=$(RESET_MUTANT_DIR)/own; rm -rf $$copy; mkdir -p $$copy; cp -r $(GATED12_SRC) $$copy/src; \
	$(MAKE) --no-print-directory reset-domains-copy RESET_COPY=$$copy > $$copy.domains.log 2>&1; \
	if [ "$$(cat $$copy/reset_domains.exit 2>/dev/null)" != 0 ]; then \
		echo "reset mutants: the part's own copy fails the reset-domain check ($$copy/reset_domains.log)"; exit 1; \
	fi; \
	echo "reset mutants: the part's own copy: $$(tail -n 1 $$copy/reset_domains.log)"
	@status=0; \
	$(foreach mutant,$(RESET_MUTANTS),$(call reset_mutant_run,$(mutant),$(RESET_MUTANT_CASES_$(mutant)))) \
	exit $$status

.PHONY: gated12-reset-mutants

# Mutants of the port's refusal of a switched word at an early iso_en
# (tests/cases/late_close_mutant.py), each in a fresh copy of the gated
# part's sources, on every late_close case and every case that forces clamp
# outputs, in four and two states. The cases must pass on the part's own
# copy, and a run catches a mutant with exit 1 and the bench's failure line
# for its case. A crash, a time-out or a compile error is no catch, and
# every mutant must be caught in at least one run.
LATE_CLOSE_MUTANT_DIR := $(GATED12_DIR)/late_close_mutants
LATE_CLOSE_MUTANTS = $(shell python3 tests/cases/late_close_mutant.py --list | cut -f 1)
LATE_CLOSE_CASES := late_close_read late_close_rmw late_close_read_own_write late_close_ecc $(RESET_PULSE_RTL_CASES)

gated12-late-close-mutants: $(GATED12_DIR)/design.json tests/reset_pulse_tb.sv tests/cases/late_close_mutant.py \
		tests/cases/mutant_text.py
	@mkdir -p $(LATE_CLOSE_MUTANT_DIR)
	@verdict=""; \
	$(foreach case,$(LATE_CLOSE_CASES),$(call reset_mutant_case,$(GATED12_SRC),$(case),$(LATE_CLOSE_MUTANT_DIR)/own)) \
	echo "late-close mutants: the part's own copy:$$verdict"; \
	if echo "$$verdict" | grep -q ':caught\|no-verdict'; then exit 1; fi
	@status=0; \
	for mutant in $(LATE_CLOSE_MUTANTS); do \
		copy=$(LATE_CLOSE_MUTANT_DIR)/$$mutant; \
		rm -rf $$copy $$copy.*; mkdir -p $$copy; cp -r $(GATED12_SRC) $$copy/src; \
		verdict=""; \
		if ! python3 tests/cases/late_close_mutant.py $$mutant $$copy/src; then \
			verdict=" not-planted"; \
		else \
			: ; $(foreach case,$(LATE_CLOSE_CASES),$(call reset_mutant_case,$$copy/src,$(case),$$copy)) \
		fi; \
		if echo "$$verdict" | grep -q ':caught' && ! echo "$$verdict" | grep -q 'no-verdict\|not-planted'; then \
			echo "late-close mutant $$mutant caught:$$verdict"; \
			echo "  $$(grep -h -m 1 '^FAIL' $$copy.*.log | head -n 1 | cut -c 1-300)"; \
		else \
			echo "late-close mutant $$mutant NOT caught:$$verdict (copy $$copy)"; \
			status=1; \
		fi; \
	done; \
	exit $$status

.PHONY: gated12-late-close-mutants
