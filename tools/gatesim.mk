# Gate-level simulations of the layout's netlist in Poppy. The root Makefile
# includes this file after tools/layout_back.mk.

CHECKS_DIR := build/checks

# Layout under test. The checks read the layout as it stands and never
# rebuild it, so the placement or the route must be made first. For the
# routed design:
#   make gate-checks GATE_DEF=build/route/final.def
GATE_DEF ?= $(FLOW_DIR)/place.def
GATE_NETLIST ?= $(CHECKS_DIR)/gate.v
GATESIM_SEED ?= 1
GATESIM_TIMEOUT := 900

LOCAL_NETLIST := $(filter $(CHECKS_DIR)/%,$(GATE_NETLIST))
LAYOUT_FILES := $(GATE_DEF) $(filter-out $(CHECKS_DIR)/%,$(GATE_NETLIST))
LAYOUT_STAMP := $(CHECKS_DIR)/layout.inputs

$(LAYOUT_STAMP): FORCE
	@for file in $(LAYOUT_FILES); do \
		test -f $$file || { echo "gate checks: no $$file"; exit 1; }; \
	done
	@mkdir -p $(@D); sha256sum $(LAYOUT_FILES) > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Netlist of the DEF
$(CHECKS_DIR)/gate.v: $(LAYOUT_STAMP) scripts/write_netlist.tcl
	NETLIST_DEF=$(GATE_DEF) NETLIST_OUT=$@ openroad -no_init -exit scripts/write_netlist.tcl > $@.log 2>&1

# The kit's models change Q in the same time step as the clock edge, so a
# flop behind more clock buffers than its neighbour could take the
# neighbour's new value. A copy gives every flop and latch 100 ps from clock
# to Q to rule that out.
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
GATE_CELLS := $(CHECKS_DIR)/sg13g2_stdcell.v

$(GATE_CELLS): $(KIT_CELLS)
	@mkdir -p $(@D)
	sed 's/^\(\s*\)buf (Q\(_N\)\?, /\1buf #0.1 (Q\2, /' $< > $@
	@test "$$(grep -c 'buf #0.1 (Q' $@)" -gt 0

# poppy on a netlist: $(1) log, $(2) netlist, $(3) testbench and options.
# The log's last lines are shown and the run's exit status is kept.
gatesim = { TIMEFORMAT='run time %1R s'; time timeout $(GATESIM_TIMEOUT) \
	poppy sim -f tools/gatesim.f $(GATE_CELLS) $(2) $(3); } > $(1) 2>&1; \
	status=$$?; tail -n 4 $(1); exit $$status

SCAN_SHIFT_RUN = -f tools/sram_kit.f tests/scan_shift_tb.sv -f $(CHECKS_DIR)/scan_chains.f \
	--top scan_shift_tb --seed $(GATESIM_SEED)
ISOLATION_RUN = -initreg random:$(GATESIM_SEED) -f tools/sram_bench.f +incdir+$(CHECKS_DIR) \
	tests/isolation_tb.sv --top isolation_tb --seed $(GATESIM_SEED)
RESET_RUN = -f tools/sram_kit.f tests/reset_tb.sv --top reset_tb --seed $(GATESIM_SEED)

# Scan shift
$(CHECKS_DIR)/scan_chains.f: $(LAYOUT_STAMP) scripts/scan_chains.py scripts/gate_netlist.py
	python3 scripts/scan_chains.py $(GATE_DEF) --plusargs $@ | tee $(CHECKS_DIR)/scan_chains.log

scan-shift: $(CHECKS_DIR)/scan_chains.f $(LAYOUT_STAMP) $(LOCAL_NETLIST) $(GATE_CELLS) tests/scan_shift_tb.sv
	@$(call gatesim,$(CHECKS_DIR)/scan_shift.log,$(GATE_NETLIST),$(SCAN_SHIFT_RUN))

# Isolation: entry by the standby handshake or early with a read in flight,
# and both exit orders
ISOLATION_CASES := handshake:power_first handshake:isolation_first early:power_first early:isolation_first

$(CHECKS_DIR)/switched_nets.svh: $(LAYOUT_STAMP) $(LOCAL_NETLIST) scripts/switched_nets.py scripts/gate_netlist.py
	python3 scripts/switched_nets.py $(GATE_NETLIST) $@ --def $(GATE_DEF)

isolation: $(CHECKS_DIR)/switched_nets.svh $(LAYOUT_STAMP) $(LOCAL_NETLIST) $(GATE_CELLS) tests/isolation_tb.sv
	@status=0; \
	for case in $(ISOLATION_CASES); do \
		entry=$${case%:*}; order=$${case#*:}; \
		echo "isolation, $$entry entry, $$order exit:"; \
		( $(call gatesim,$(CHECKS_DIR)/isolation_$${entry}_$$order.log,$(GATE_NETLIST),$(ISOLATION_RUN) \
			+entry=$$entry +exit=$$order) ) || status=1; \
	done; \
	exit $$status

# Reset from X, with the resets low from power-up or asserted later
RESET_CASES := reset_low reset_high

reset-check: $(LAYOUT_STAMP) $(LOCAL_NETLIST) $(GATE_CELLS) tests/reset_tb.sv
	@status=0; \
	for case in $(RESET_CASES); do \
		echo "reset, $$case at power-up:"; \
		( $(call gatesim,$(CHECKS_DIR)/reset_$$case.log,$(GATE_NETLIST),$(RESET_RUN) +power_up=$$case) ) \
			|| status=1; \
	done; \
	exit $$status

gate-checks:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory isolation || status=1; \
	$(MAKE) --no-print-directory reset-check || status=1; \
	exit $$status

# Each check must fail on its doctored copies of the netlist. Only exit 1 with
# the check's own failure line counts: a crash or a time-out is no catch.
CASES_DIR := $(CHECKS_DIR)/cases
SCAN_CASES := cut:2:300 swap:7:2:100
# Clamp 121 carries sw_alive, clamp 5 bit 5 of the CPU's return data
ISOLATION_BAD_CASES := 121:handshake 5:early
# Most output flops load a known value in the 16 cycles of reset anyway, so a
# cut reset shows only on one that holds its own value, as cpu_hreadyout does
RESET_PORT := cpu_hreadyout

caught = status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "$(2)" $(1); then \
		echo "selftest: $(3) was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: $(3) caught: $$(grep -m 1 "$(2)" $(1))"

scan-shift-selftest: $(CHECKS_DIR)/scan_chains.f $(LAYOUT_STAMP) $(LOCAL_NETLIST) $(GATE_CELLS)
	@mkdir -p $(CASES_DIR)
	@for case in $(SCAN_CASES); do \
		bad=$(CASES_DIR)/scan_$$(echo $$case | tr : _); \
		python3 tests/cases/scan_bad_netlist.py $$(echo $$case | tr : ' ') $(GATE_NETLIST) $$bad.v || exit 1; \
		( $(call gatesim,$$bad.log,$$bad.v,$(SCAN_SHIFT_RUN)) ) > /dev/null; \
		$(call caught,$$bad.log,SCAN SHIFT FAIL,scan case $$case); \
	done

isolation-selftest: $(CHECKS_DIR)/switched_nets.svh $(LAYOUT_STAMP) $(LOCAL_NETLIST) $(GATE_CELLS)
	@mkdir -p $(CASES_DIR)
	@for case in $(ISOLATION_BAD_CASES); do \
		clamp=$${case%:*}; entry=$${case#*:}; bad=$(CASES_DIR)/clamp_$${clamp}_$$entry; \
		python3 tests/cases/isolation_bad_netlist.py $$clamp $(GATE_NETLIST) $$bad.v || exit 1; \
		( $(call gatesim,$$bad.log,$$bad.v,$(ISOLATION_RUN) +entry=$$entry +exit=power_first) ) > /dev/null; \
		$(call caught,$$bad.log,ISOLATION FAIL,clamp $$clamp bypassed with $$entry entry); \
	done

reset-check-selftest: $(LAYOUT_STAMP) $(LOCAL_NETLIST) $(GATE_CELLS)
	@mkdir -p $(CASES_DIR)
	@bad=$(CASES_DIR)/reset_$(RESET_PORT); \
	python3 tests/cases/reset_bad_netlist.py $(RESET_PORT) $(GATE_NETLIST) $$bad.v || exit 1; \
	( $(call gatesim,$$bad.log,$$bad.v,$(RESET_RUN) +power_up=reset_high) ) > /dev/null; \
	$(call caught,$$bad.log,RESET CHECK FAIL,reset of $(RESET_PORT) cut)

gate-checks-selftest:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-selftest || status=1; \
	$(MAKE) --no-print-directory isolation-selftest || status=1; \
	$(MAKE) --no-print-directory reset-check-selftest || status=1; \
	exit $$status

.PHONY: scan-shift isolation reset-check gate-checks scan-shift-selftest isolation-selftest \
	reset-check-selftest gate-checks-selftest
