# Drain and power input pulse cases (tests/reset_pulse_tb.sv) in Poppy, on a
# part's RTL or on a final netlist. gating/gating.mk includes this file after
# tools/gating.mk, whose kit models, time-out and two-state options it takes,
# so the cases run for the gated part as
#   make gated12-reset-tests
#   make gated12-reset-tests-netlist GATE_NETLIST=build/gated12/route/final.v
# long_pulse holds each input for 20 edges, which the part already meets, and
# shows that the bench's edge counting agrees with the RTL.
RESET_PULSE_CASES := drain_chain drain_time drain_claim pulse_one_edge pulse_between_edges long_pulse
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

# A netlist names no switched reset, so NETLIST leaves out the bench's probe
# of it and the log says so in its NOT RUN line
reset-tests-netlist: $(LOCAL_NETLIST) $(GATE_CELLS) tests/reset_pulse_tb.sv
	@test -f $(GATE_NETLIST) || { echo "reset cases: no netlist $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(RESET_PULSE_LOGS)
	@status=0; \
	for case in $(RESET_PULSE_CASES); do \
		log=$(RESET_PULSE_LOGS)/netlist_$$case.log; \
		( $(call gatesim,$$log,$(GATE_NETLIST),-initreg random:$(GATESIM_SEED) -f tools/sram_bench.f \
			+define+NETLIST $(RESET_PULSE_BENCH) +case=$$case) ) > /dev/null; \
		result=$$?; \
		$(call reset_pulse_verdict,$$log,$$result,reset case $$case on $(GATE_NETLIST)); \
	done; \
	exit $$status

.PHONY: reset-tests reset-tests-netlist
