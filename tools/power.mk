# Power of a final layout at the typical corner, by domain and group, from
# three workloads simulated in Poppy on its netlist. The root Makefile
# includes this file after tools/gatesim.mk, whose cell models it takes.
#   make bank12-power POWER_REFERENCE=<the sign-off's report.json>

POWER_DIR = $(CHECKS_DIR)/power
POWER_NETLIST ?= $(ROUTE_DIR)/final.v
POWER_DEF ?= $(ROUTE_DIR)/final.def
POWER_SPEF ?= $(ROUTE_DIR)/final.spef
POWER_LAYOUT = $(POWER_NETLIST) $(POWER_DEF) $(POWER_SPEF)
POWER_THREADS ?= 4
POWER_PERIOD ?= 7.5

# The part's own copy of the bench, where it has one
POWER_BENCH ?= $(if $(filter build/%,$(DESIGN_JSON)),$(dir $(DESIGN_JSON))src/tb,tb)

# The sign-off's report of the same layout, whose power in the parallel
# March the script must meet within POWER_TOLERANCE percent
POWER_REFERENCE ?= $(wildcard $(SIGNOFF_REPORT))
POWER_TOLERANCE ?= 2

# A part's power targets, WORKLOAD,DOMAIN,MW each
POWER_LIMITS ?=

# Idle standby: activity from a fixed time after the standby entry, for a
# fixed number of hclk cycles
POWER_IDLE_FROM_NS ?= 5000
POWER_IDLE_CYCLES ?= 2000

POWER_WORKLOADS := march traffic idle
POWER_SCOPE_march := sram_subsystem_tb.dut
POWER_SCOPE_traffic := sram_subsystem_tb.dut
POWER_SCOPE_idle := power_idle_tb.dut
POWER_RUN_march = +incdir+$(POWER_BENCH) $(POWER_BENCH)/sram_subsystem_tb.sv --top sram_subsystem_tb --seed 1 \
	+test=workload +period_ns=$(POWER_PERIOD)
POWER_RUN_traffic = +incdir+$(POWER_BENCH) $(POWER_BENCH)/sram_subsystem_tb.sv --top sram_subsystem_tb --seed 1 \
	+test=traffic +seed=1 +period_ns=$(POWER_PERIOD)
POWER_RUN_idle = tests/power_idle_tb.sv --top power_idle_tb --seed 1 +period_ns=$(POWER_PERIOD) \
	+window_from_ns=$(POWER_IDLE_FROM_NS) +window_cycles=$(POWER_IDLE_CYCLES) \
	--activity-from $(POWER_IDLE_FROM_NS)000

# The macro's typical Liberty for the timer's power run
POWER_MACRO_LIB = $(POWER_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_power.lib

$(POWER_MACRO_LIB): $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
		scripts/power_groups.py
	@mkdir -p $(@D)
	python3 scripts/power_groups.py liberty $< $@

power_layout_present = for file in $(POWER_LAYOUT); do \
		test -f $$file || { echo "power: no $$file, the final layout is not built"; exit 1; }; \
	done

# One workload: $(1) name, $(2) netlist, $(3) simulation options, $(4)
# output folder. The simulator writes net activity of the design's scope,
# which the script puts on every pin of the netlist for the timer.
power_workload = mkdir -p $(4); \
	{ TIMEFORMAT='run time %1R s'; time timeout $(GATESIM_TIMEOUT) \
		poppy sim -f tools/gatesim.f --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
			$(GATE_CELLS) $(2) -f tools/sram_bench.f $(3) \
			--activity $(4)/$(1).net.saif --activity-scope $(POWER_SCOPE_$(1)); } > $(4)/$(1).sim.log 2>&1; \
	status=$$?; tail -n 3 $(4)/$(1).sim.log; \
	if [ $$status -ne 0 ]; then echo "power: the $(1) simulation failed (exit $$status)"; exit 1; fi; \
	python3 scripts/power_groups.py pins $(4)/$(1).net.saif $(2) $(4)/$(1).saif \
		--scope $(POWER_SCOPE_$(1)) || exit 1; \
	POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(4)/$(1).saif POWER_MACRO_LIB=$(POWER_MACRO_LIB) \
	POWER_SCOPE=$(subst .,/,$(POWER_SCOPE_$(1))) POWER_OUT=$(4)/$(1).instances.tsv POWER_MODE=func \
	NUM_CORES=$(POWER_THREADS) openroad -no_splash -no_init -threads $(POWER_THREADS) -exit scripts/power_groups.tcl \
		> $(4)/$(1).power.log 2>&1 || { echo "power: the timer failed on $(1), see $(4)/$(1).power.log"; exit 1; }

power_spec = --workload $(1),$(POWER_DIR)/$(1).power.log,$(POWER_DIR)/$(1).instances.tsv,$(POWER_DIR)/$(1).saif,$(POWER_DIR)/$(1).sim.log

$(addprefix power-,$(POWER_WORKLOADS)): power-%: $(GATE_CELLS) $(POWER_MACRO_LIB)
	@$(power_layout_present)
	@$(call power_workload,$*,$(POWER_NETLIST),$(POWER_RUN_$*),$(POWER_DIR))
	python3 scripts/power_groups.py report $(POWER_NETLIST) $(POWER_DEF) $(POWER_DIR)/$*.tsv $(call power_spec,$*) \
		$(if $(and $(filter march,$*),$(POWER_REFERENCE)),--signoff-report $(POWER_REFERENCE) \
		--tolerance $(POWER_TOLERANCE)) | tee $(POWER_DIR)/$*.log

# All three, in one table file
power: $(GATE_CELLS) $(POWER_MACRO_LIB)
	@$(power_layout_present)
	@for workload in $(POWER_WORKLOADS); do \
		echo "power: workload $$workload"; \
		$(MAKE) --no-print-directory power-workload-$$workload || exit 1; \
	done
	python3 scripts/power_groups.py report $(POWER_NETLIST) $(POWER_DEF) $(POWER_DIR)/power.tsv \
		$(foreach workload,$(POWER_WORKLOADS),$(call power_spec,$(workload))) \
		$(if $(POWER_REFERENCE),--signoff-report $(POWER_REFERENCE) --tolerance $(POWER_TOLERANCE)) \
		$(addprefix --limit ,$(POWER_LIMITS)) | tee $(POWER_DIR)/power.log

$(addprefix power-workload-,$(POWER_WORKLOADS)): power-workload-%: $(GATE_CELLS) $(POWER_MACRO_LIB)
	@$(call power_workload,$*,$(POWER_NETLIST),$(POWER_RUN_$*),$(POWER_DIR))

# The script must stop on a file without the design's scope, on activity of
# too few pins, on a failed simulation and on a report without its power
# section. The idle workload is the short one, so the cases start from it.
POWER_CASES_DIR = $(POWER_DIR)/cases

power-selftest: $(GATE_CELLS) $(POWER_MACRO_LIB)
	@$(power_layout_present)
	@test -f $(POWER_DIR)/idle.power.log || $(MAKE) --no-print-directory power-workload-idle
	@mkdir -p $(POWER_CASES_DIR)
	@bad=$(POWER_CASES_DIR)/no_scope; \
	python3 tests/cases/power_bad_activity.py no_scope $(POWER_DIR)/idle.net.saif $$bad.net.saif || exit 1; \
	python3 scripts/power_groups.py pins $$bad.net.saif $(POWER_NETLIST) $$bad.saif \
		--scope $(POWER_SCOPE_idle) > $$bad.log 2>&1; \
	$(call caught,$$bad.log,POWER FAIL: .* has no scope,activity without the design's scope)
	@bad=$(POWER_CASES_DIR)/sparse; \
	python3 tests/cases/power_bad_activity.py sparse $(POWER_DIR)/idle.net.saif $$bad.net.saif || exit 1; \
	python3 scripts/power_groups.py pins $$bad.net.saif $(POWER_NETLIST) $$bad.saif \
		--scope $(POWER_SCOPE_idle) > $$bad.log 2>&1; \
	$(call caught,$$bad.log,POWER FAIL: activity covers,activity of every tenth net left out)
	@bad=$(POWER_CASES_DIR)/no_report; \
	python3 tests/cases/power_bad_activity.py no_report $(POWER_DIR)/idle.power.log $$bad.power.log || exit 1; \
	python3 scripts/power_groups.py report $(POWER_NETLIST) $(POWER_DEF) $$bad.tsv \
		--workload idle,$$bad.power.log,$(POWER_DIR)/idle.instances.tsv,$(POWER_DIR)/idle.saif,$(POWER_DIR)/idle.sim.log \
		> $$bad.log 2>&1; \
	$(call caught,$$bad.log,POWER FAIL: .* has no power report,timer log without its power report)
	@bad=$(POWER_CASES_DIR)/early_window; \
	( $(call power_workload,idle,$(POWER_NETLIST),$(subst +window_from_ns=$(POWER_IDLE_FROM_NS),+window_from_ns=100,$(POWER_RUN_idle)),$(POWER_CASES_DIR)) ) \
		> $$bad.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "the idle simulation failed" $$bad.log \
			|| ! grep -q "IDLE STANDBY FAIL" $(POWER_CASES_DIR)/idle.sim.log; then \
		echo "selftest: idle window before the standby entry was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: idle window before the standby entry caught: $$(grep -m 1 'IDLE STANDBY FAIL' $(POWER_CASES_DIR)/idle.sim.log)"
	@python3 scripts/power_groups.py report $(POWER_NETLIST) $(POWER_DEF) $(POWER_CASES_DIR)/failed_run.tsv \
		--workload idle,$(POWER_DIR)/idle.power.log,$(POWER_DIR)/idle.instances.tsv,$(POWER_DIR)/idle.saif,$(POWER_CASES_DIR)/idle.sim.log \
		> $(POWER_CASES_DIR)/failed_run.log 2>&1; \
	$(call caught,$(POWER_CASES_DIR)/failed_run.log,POWER FAIL: workload idle: the simulation,report on a failed simulation)

.PHONY: power power-selftest $(addprefix power-,$(POWER_WORKLOADS)) $(addprefix power-workload-,$(POWER_WORKLOADS))
