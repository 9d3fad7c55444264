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

# Revision that the ID register must read after reset, in hex, where a
# metal-only change has raised it from 01
ID_REVISION ?=
GATESIM_TIMEOUT := 900

LOCAL_NETLIST := $(filter $(CHECKS_DIR)/%,$(GATE_NETLIST))
LAYOUT_FILES := $(GATE_DEF) $(filter-out $(CHECKS_DIR)/%,$(GATE_NETLIST)) $(USED_SPARES)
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
GATESIM_THREADS ?= 2
GATESIM_BUILD_THREADS ?= 4
gatesim = { TIMEFORMAT='run time %1R s'; time timeout $(GATESIM_TIMEOUT) \
	poppy sim -f tools/gatesim.f --threads $(GATESIM_THREADS) --build-threads $(GATESIM_BUILD_THREADS) \
		$(GATE_CELLS) $(2) $(3); } > $(1) 2>&1; \
	status=$$?; tail -n 4 $(1); exit $$status

BANKS_F := $(CHECKS_DIR)/banks.f
SCAN_SHIFT_RUN = -f tools/sram_kit.f tests/scan_shift_tb.sv -f $(CHECKS_DIR)/scan_chains.f \
	--top scan_shift_tb --seed $(GATESIM_SEED)
ISOLATION_RUN = -initreg random:$(GATESIM_SEED) -f tools/sram_bench.f +incdir+$(CHECKS_DIR) \
	tests/isolation_tb.sv -f $(BANKS_F) --top isolation_tb --seed $(GATESIM_SEED)
HRESETN_CYCLES ?= 16
RESET_RUN = -f tools/sram_kit.f tests/reset_tb.sv -f $(BANKS_F) --top reset_tb --seed $(GATESIM_SEED) \
	+hresetn_cycles=$(HRESETN_CYCLES) $(if $(ID_REVISION),+id_revision=$(ID_REVISION))

# Bank count, from the netlist's macros, for the benches that read the ID or
# address every bank
$(BANKS_F): $(LAYOUT_STAMP) $(LOCAL_NETLIST) scripts/bank_count.py scripts/gate_netlist.py
	python3 scripts/bank_count.py $(GATE_NETLIST) --plusargs $@ | tee $(CHECKS_DIR)/banks.log

# Scan shift
$(CHECKS_DIR)/scan_chains.f: $(LAYOUT_STAMP) scripts/scan_chains.py scripts/gate_netlist.py
	python3 scripts/scan_chains.py $(GATE_DEF)$(USED_SPARES_OPTION) --plusargs $@ | tee $(CHECKS_DIR)/scan_chains.log

scan-shift: $(CHECKS_DIR)/scan_chains.f $(LAYOUT_STAMP) $(LOCAL_NETLIST) $(GATE_CELLS) tests/scan_shift_tb.sv
	@$(call gatesim,$(CHECKS_DIR)/scan_shift.log,$(GATE_NETLIST),$(SCAN_SHIFT_RUN))

# Isolation: entry by the standby handshake or early with a read in flight,
# and both exit orders
ISOLATION_CASES := handshake:power_first handshake:isolation_first early:power_first early:isolation_first

KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

$(CHECKS_DIR)/switched_nets.svh: $(LAYOUT_STAMP) $(LOCAL_NETLIST) scripts/switched_nets.py scripts/gate_netlist.py
	python3 scripts/switched_nets.py $(GATE_NETLIST) $@ --def $(GATE_DEF)$(USED_SPARES_OPTION) \
		--lef $(KIT_LEF)/sg13g2_stdcell.lef --lef $(KIT_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

isolation: $(CHECKS_DIR)/switched_nets.svh $(BANKS_F) $(LAYOUT_STAMP) $(LOCAL_NETLIST) $(GATE_CELLS) \
		tests/isolation_tb.sv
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

reset-check: $(BANKS_F) $(LAYOUT_STAMP) $(LOCAL_NETLIST) $(GATE_CELLS) tests/reset_tb.sv
	@status=0; \
	for case in $(RESET_CASES); do \
		echo "reset, $$case at power-up:"; \
		( $(call gatesim,$(CHECKS_DIR)/reset_$$case.log,$(GATE_NETLIST),$(RESET_RUN) +power_up=$$case) ) \
			|| status=1; \
	done; \
	exit $$status

# BIST with stuck columns in the macro models: detection, repair words,
# repair from the fuse words after a reset, and a retest through the steering.
# Each seed gives the flops and the macros another power-up state.
REPAIR_SEEDS := 1 2 3
repair_run = -initreg random:$(1) -f tools/sram_bench.f tests/repair_tb.sv -f $(BANKS_F) --top repair_tb \
	--seed $(1)

repair-proof: $(BANKS_F) $(LAYOUT_STAMP) $(LOCAL_NETLIST) $(GATE_CELLS) tests/repair_tb.sv
	@status=0; \
	for seed in $(REPAIR_SEEDS); do \
		log=$(CHECKS_DIR)/repair_seed$$seed.log; \
		echo "repair proof, seed $$seed:"; \
		( $(call gatesim,$$log,$(GATE_NETLIST),$(call repair_run,$$seed)) ) || status=1; \
		grep -q "^REPAIR PROOF PASS" $$log || { echo "repair proof: no pass line in $$log"; status=1; }; \
	done; \
	exit $$status

gate-checks:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory isolation || status=1; \
	$(MAKE) --no-print-directory reset-check || status=1; \
	$(MAKE) --no-print-directory repair-proof || status=1; \
	exit $$status

# Each check must fail on its doctored copies of the netlist. Only exit 1 with
# the check's own failure line counts: a crash or a time-out is no catch.
CASES_DIR := $(CHECKS_DIR)/cases
SCAN_CASES := cut:2:300 swap:7:2:100

# With used spares, a used spare flop taken off its chain and an unused one
# stitched into a chain must each stop the chain trace
USED_SPARE_SCAN_CASES := off_chain unused_on_chain
# Clamp 121 carries sw_alive, clamp 5 bit 5 of the CPU's return data
ISOLATION_BAD_CASES := 121:handshake 5:early
# Most output flops load a known value during the reset anyway, so a cut reset
# shows only on one that holds its own value, as cpu_hreadyout does. A part
# whose bus outputs copy a front-end register names that register instead.
RESET_PORT ?= cpu_hreadyout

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
	@for case in $(if $(USED_SPARES),$(USED_SPARE_SCAN_CASES)); do \
		bad=$(CASES_DIR)/used_spare_$$case; \
		expected=$$(python3 tests/cases/used_spare_bad_netlist.py $$case $(USED_SPARES) $(GATE_NETLIST) $$bad.v) \
			|| exit 1; \
		python3 scripts/scan_chains.py $$bad.v$(USED_SPARES_OPTION) > $$bad.log 2>&1; \
		$(call caught,$$bad.log,^$$expected$$,used spare case $$case); \
		rm -f $$bad.v; \
	done

# The region is read from the supply connections, so a switched macro moved
# onto VDD must stop the include before any simulation
SWITCHED_BAD_INSTANCE := u_switched.g_bank[5].u_collar.u_sram.u_macro

# A clock gate's enable taken before clamp 0 must show at the gate itself
ISOLATION_BAD_GATE := u_cpu_port.u_read_gate.u_cell

isolation-selftest: $(CHECKS_DIR)/switched_nets.svh $(BANKS_F) $(LAYOUT_STAMP) $(LOCAL_NETLIST) $(GATE_CELLS)
	@mkdir -p $(CASES_DIR)
	@bad=$(CASES_DIR)/switched_supply; \
	python3 tests/cases/switched_bad_def.py '$(SWITCHED_BAD_INSTANCE)' $(GATE_DEF) $$bad.def || exit 1; \
	python3 scripts/switched_nets.py $(GATE_NETLIST) $$bad.svh --def $$bad.def \
		--lef $(KIT_LEF)/sg13g2_stdcell.lef --lef $(KIT_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef > $$bad.log 2>&1; \
	$(call caught,$$bad.log,not on VDD_SW,switched macro on VDD); \
	rm -f $$bad.def
	@if grep -q 'sg13g2_sdfrbpq_1 spare_[0-9]*_flop ' $(GATE_NETLIST); then \
		bad=$(CASES_DIR)/spare_driving; \
		python3 tests/cases/spare_driving_netlist.py $(GATE_NETLIST) $$bad.v || exit 1; \
		python3 scripts/switched_nets.py $$bad.v $$bad.svh --def $(GATE_DEF)$(USED_SPARES_OPTION) \
			--lef $(KIT_LEF)/sg13g2_stdcell.lef --lef $(KIT_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef > $$bad.log 2>&1; \
		$(call caught,$$bad.log,drives a net,spare flop driving a net); \
		rm -f $$bad.v; \
	else \
		echo "selftest: the layout has no spare flop, so the spare flop case does not apply"; \
	fi
	@if [ -n "$(USED_SPARES)" ]; then \
		bad=$(CASES_DIR)/used_spare_open_output; \
		expected=$$(python3 tests/cases/used_spare_bad_netlist.py open_output $(USED_SPARES) $(GATE_NETLIST) $$bad.v) \
			|| exit 1; \
		python3 scripts/switched_nets.py $$bad.v $$bad.svh --def $(GATE_DEF)$(USED_SPARES_OPTION) \
			--lef $(KIT_LEF)/sg13g2_stdcell.lef --lef $(KIT_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef > $$bad.log 2>&1; \
		$(call caught,$$bad.log,^$$expected$$,used spare flop with Q open); \
		rm -f $$bad.v; \
	fi
	@for case in $(ISOLATION_BAD_CASES); do \
		clamp=$${case%:*}; entry=$${case#*:}; bad=$(CASES_DIR)/clamp_$${clamp}_$$entry; \
		python3 tests/cases/isolation_bad_netlist.py $$clamp $(GATE_NETLIST) $$bad.v || exit 1; \
		( $(call gatesim,$$bad.log,$$bad.v,$(ISOLATION_RUN) +entry=$$entry +exit=power_first) ) > /dev/null; \
		$(call caught,$$bad.log,ISOLATION FAIL,clamp $$clamp bypassed with $$entry entry); \
	done
	@bad=$(CASES_DIR)/gate_enable; \
	python3 tests/cases/gate_enable_bad_netlist.py $(ISOLATION_BAD_GATE) 0 $(GATE_NETLIST) $$bad.v || exit 1; \
	( $(call gatesim,$$bad.log,$$bad.v,$(ISOLATION_RUN) +entry=handshake +exit=power_first) ) > /dev/null; \
	$(call caught,$$bad.log,clock gate $(ISOLATION_BAD_GATE) is unknown,enable of $(ISOLATION_BAD_GATE) unclamped)

# The ID must not match a bank count one below the netlist's
reset-check-selftest: $(BANKS_F) $(LAYOUT_STAMP) $(LOCAL_NETLIST) $(GATE_CELLS)
	@mkdir -p $(CASES_DIR)
	@bad=$(CASES_DIR)/reset_$(RESET_PORT); \
	python3 tests/cases/reset_bad_netlist.py $(RESET_PORT) $(GATE_NETLIST) $$bad.v || exit 1; \
	( $(call gatesim,$$bad.log,$$bad.v,$(RESET_RUN) +power_up=reset_high) ) > /dev/null; \
	$(call caught,$$bad.log,RESET CHECK FAIL,reset of $(RESET_PORT) cut)
	@bad=$(CASES_DIR)/reset_bank_count; \
	banks=$$(sed -n 's/^+banks=//p' $(BANKS_F)); \
	echo "+banks=$$((banks - 1))" > $$bad.f; \
	( $(call gatesim,$$bad.log,$(GATE_NETLIST),$(subst $(BANKS_F),$$bad.f,$(RESET_RUN)) +power_up=reset_low) ) \
		> /dev/null; \
	$(call caught,$$bad.log,ERROR ID register read,ID expected with $$((banks - 1)) banks instead of $$banks)

# A steering bit stuck at 0 turns spare 0 of bank 2 from column 13 to 12 and
# that of bank 9 from column 38 to 36. A third stuck column in bank 2 is one
# more than its spares. Each must fail in the retest of its own bank.
REPAIR_BAD_CASES := steer:2:0 steer:9:1 beyond:2:20:1

repair-proof-selftest: $(BANKS_F) $(LAYOUT_STAMP) $(LOCAL_NETLIST) $(GATE_CELLS) tests/repair_tb.sv
	@mkdir -p $(CASES_DIR)
	@for case in $(REPAIR_BAD_CASES); do \
		kind=$${case%%:*}; bank=$$(echo $$case | cut -d: -f2); bad=$(CASES_DIR)/repair_$$(echo $$case | tr : _); \
		if [ $$kind = steer ]; then \
			python3 tests/cases/repair_bad_netlist.py $$(echo $${case#*:} | tr : ' ') $(GATE_NETLIST) $$bad.v || exit 1; \
			( $(call gatesim,$$bad.log,$$bad.v,$(call repair_run,$(GATESIM_SEED))) ) > /dev/null; \
		else \
			( $(call gatesim,$$bad.log,$(GATE_NETLIST),$(call repair_run,$(GATESIM_SEED)) +extra_fault=$${case#*:}) ) > /dev/null; \
		fi; \
		$(call caught,$$bad.log,REPAIR PROOF FAIL,repair case $$case); \
		grep -q "retest: bank $$bank " $$bad.log || { echo "selftest: repair case $$case failed without a retest miss"; exit 1; }; \
	done

# The bank count must stop on a copy of the netlist without the macro of
# bank 5, which both parts have
bank-count-selftest: $(LAYOUT_STAMP) $(LOCAL_NETLIST)
	@mkdir -p $(CASES_DIR)
	@bad=$(CASES_DIR)/bank_5_missing; \
	python3 tests/cases/bank_count_bad_netlist.py 5 $(GATE_NETLIST) $$bad.v > /dev/null || exit 1; \
	python3 scripts/bank_count.py $$bad.v > $$bad.log 2>&1; \
	$(call caught,$$bad.log,no macro of bank 5,macro of bank 5 missing); \
	rm -f $$bad.v

gate-checks-selftest:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-selftest || status=1; \
	$(MAKE) --no-print-directory bank-count-selftest || status=1; \
	$(MAKE) --no-print-directory isolation-selftest || status=1; \
	$(MAKE) --no-print-directory reset-check-selftest || status=1; \
	$(MAKE) --no-print-directory repair-proof-selftest || status=1; \
	exit $$status

.PHONY: scan-shift isolation reset-check repair-proof gate-checks scan-shift-selftest isolation-selftest \
	reset-check-selftest repair-proof-selftest bank-count-selftest gate-checks-selftest
