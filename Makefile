# sram_subsystem: synthesis and layout

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

all: place

# Content stamps. A stage depends on a stamp that holds the sha256 of its
# inputs, and the stamp is rewritten only when that changes, so a stage is
# redone for new content and never for a new date alone. Parallel makes of
# several parts reach the same stamps, so a stamp is written under a lock of
# its own and by one make at a time.
write_stamp = mkdir -p $(@D); flock $@.lock sh -c 'sha256sum "$$@" > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi' stamp $(filter-out FORCE,$^)

FORCE:

include tools/flow.mk

synth: $(NETLIST)

floorplan: $(FLOW_DIR)/floorplan.odb

global-place: $(FLOW_DIR)/global_place.odb

place: $(FLOW_DIR)/place.odb

# Slow-corner timing in the functional mode at placement
timing: $(FLOW_DIR)/place.timing.rpt

# Starting utilization, and row utilization by region at placement
utilization: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/place.odb
	python3 scripts/region_utilization.py $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/place.def

# Early sign-off of the constraints on the global placement
SIGNOFF_CONFIG := signoff/sram_subsystem.toml

$(FLOW_DIR)/signoff_early.inputs: $(FLOW_DIR)/global_place.def $(wildcard signoff/*.toml) \
		$(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) FORCE
	@$(write_stamp)

$(FLOW_DIR)/signoff_early.log: $(FLOW_DIR)/signoff_early.inputs
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/global_place.def \
		--out $(FLOW_DIR)/signoff_early -j $(NUM_CORES) 2>&1 | tee $@

# Flow of continuous integration: synthesis to global placement, its checks,
# equivalence of its netlist with the RTL, and early sign-off
ci-flow: $(FLOW_DIR)/global_place.check $(EQUIVALENCE_LOG) $(FLOW_DIR)/signoff_early.log

# Spare cells that a metal-only change wired in, listed by its patch stage.
# The own checks take them as part of the design and hold every other spare
# to the rules of spares. Empty for a layout without such a change. The
# option starts with a space and follows a word directly, so that the other
# layouts' commands read exactly as before.
USED_SPARES ?=
USED_SPARES_OPTION = $(if $(USED_SPARES), --used-spares $(USED_SPARES))

# A part of another size is held to the starting utilization of its own
# settings, and the check says so
PART_OPTION = $(if $(LAYOUT_PART), --part-settings flow/config_$(LAYOUT_PART).tcl)

# Floorplan and scan rules on the global placement
check-floorplan: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/global_place.odb
	python3 scripts/check_floorplan.py --stage placement$(USED_SPARES_OPTION)$(PART_OPTION) $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/global_place.def

# The floorplan check must fail on each doctored copy of a layout with the
# miss that the case prints, and pass on a sound copy with the line that it
# prints. A layout that misses rules of its own, such as a trial placement,
# must keep those misses in a sound copy, figures aside, so the check runs on
# the layout first. Arguments: stage, layout, folder, cases.
own_misses = grep '^miss: ' $(1) | sed 's/[0-9][0-9.]*/N/g'
floorplan_selftest = mkdir -p $(3); \
	python3 scripts/check_floorplan.py --stage $(1)$(USED_SPARES_OPTION)$(PART_OPTION) $(FLOW_DIR)/floorplan.def $(2) \
		> $(3)/layout.log 2>&1; \
	status=$$?; \
	own=$$($(call own_misses,$(3)/layout.log)); \
	want=0; \
	[ -z "$$own" ] || want=1; \
	if [ $$status -ne $$want ]; then \
		echo "selftest: the check gave exit $$status on $(2) itself (see $(3)/layout.log)"; exit 1; \
	fi; \
	if [ -n "$$own" ]; then \
		echo "selftest: $(2) fails the $(1) stage by itself, with $$(grep -c '^miss: ' $(3)/layout.log)" \
			"miss(es) that every sound copy must keep, such as: $$(grep -m 1 '^miss: ' $(3)/layout.log)"; \
	fi; \
	for name in $(4); do \
		copy=$(3)/$$name; \
		expected=$$(python3 tests/cases/check_floorplan_bad_def.py $$name $(2) $$copy.def $(USED_SPARES)) || exit 1; \
		want=0; \
		case "$$expected" in "miss: "*) want=1 ;; esac; \
		python3 scripts/check_floorplan.py --stage $(1)$(USED_SPARES_OPTION)$(PART_OPTION) $(FLOW_DIR)/floorplan.def $$copy.def \
			> $$copy.log 2>&1; \
		status=$$?; \
		if [ $$want -eq 0 ] && [ -n "$$own" ]; then \
			want=1; \
			if [ "$$($(call own_misses,$$copy.log))" != "$$own" ]; then \
				echo "selftest: $$name at the $(1) stage changed the layout's own misses"; exit 1; \
			fi; \
		fi; \
		if [ $$status -ne $$want ] || ! grep -qF -- "$$expected" $$copy.log; then \
			echo "selftest: $$name at the $(1) stage gave exit $$status and not $$want with: $$expected"; exit 1; \
		fi; \
		echo "selftest: $$name at the $(1) stage (exit $$status): $$(grep -F -- "$$expected" $$copy.log)"; \
		rm -f $$copy.def; \
	done

SELFTEST_CASES := mirrored_macro cell_in_keep_out wires_at_placement tied_spares spare_on_chain \
	spare_drives_chain
check-floorplan-selftest: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/global_place.odb
	@$(call floorplan_selftest,placement,$(FLOW_DIR)/global_place.def,$(FLOW_DIR)/selftest,$(SELFTEST_CASES))

# Floorplan and scan rules on release 1.2's routed layout
ROUTED_DEF ?= $(ROUTE_DIR)/final.def
ROUTED_SELFTEST_DIR ?= $(ROUTE_DIR)/selftest

routed-floorplan:
	python3 scripts/check_floorplan.py --stage routed$(USED_SPARES_OPTION)$(PART_OPTION) $(FLOW_DIR)/floorplan.def $(ROUTED_DEF)

# With used spares, a used spare flop must keep its clock, and an unused
# spare must stay off the clock tree
ROUTED_SELFTEST_CASES := chain_cut_after_hold clamp_bypassed spare_on_clock unrouted tied_spares \
	$(if $(USED_SPARES),used_spare_clock_tied unused_spare_on_clock)
routed-floorplan-selftest:
	@$(call floorplan_selftest,routed,$(ROUTED_DEF),$(ROUTED_SELFTEST_DIR),$(ROUTED_SELFTEST_CASES))

# Supply taps computed from the floorplan as it stands, against the taps file
# that sign-off and the abstract read
SUPPLY_DEF ?= $(FLOW_DIR)/floorplan.def

supply-points:
	python3 scripts/supply_points.py $(SUPPLY_DEF) --check $(SIGNOFF_TAPS)

# The comparison must fail on a floorplan without the strap under the first
# VDD tap, with the miss that the case prints
supply-points-selftest:
	@mkdir -p $(FLOW_DIR)/selftest
	@bad=$(FLOW_DIR)/selftest/supply_strap_missing; \
	expected=$$(python3 tests/cases/supply_points_bad_def.py $(SUPPLY_DEF) $(SIGNOFF_TAPS) $$bad.def) || exit 1; \
	python3 scripts/supply_points.py $$bad.def --check $(SIGNOFF_TAPS) > $$bad.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF -- "$$expected" $$bad.log; then \
		echo "selftest: the missing VDD strap was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: missing VDD strap caught: $$(grep -F -- "$$expected" $$bad.log)"; \
	rm -f $$bad.def

# Reference model's own tests
model-test:
	python3 -m unittest tests/test_sram_model.py

# Continuous integration. The model tests, the early-read bench and the
# delivered part's sources come first. Then the sign-off's bench with its
# mutants on the frozen RTL, and the clock-gated part's bench, own tests and
# layout through global placement with its checks, run side by side in
# CI_SLOTS makes of CI_CORES / CI_SLOTS threads each, and each writes a log of
# its own, which is printed when all are done. Every step runs, and any
# failure fails the whole.
CI_CORES ?= 12
CI_SLOTS ?= 2
CI_THREADS = $(shell echo $$(( $(CI_CORES) / $(CI_SLOTS) > 1 ? $(CI_CORES) / $(CI_SLOTS) : 1 )))
CI_LOGS := build/ci
CI_PARTS := bench gated12

ci:
	@status=0; \
	$(MAKE) model-test || status=1; \
	$(MAKE) eco2-model-test || status=1; \
	$(MAKE) early-read-mutant-bench || status=1; \
	$(MAKE) $(GATED12_DIR)/design.json || status=1; \
	mkdir -p $(CI_LOGS); \
	$(MAKE) --no-print-directory -k -j $(CI_SLOTS) $(addprefix ci-part-,$(CI_PARTS)) || status=1; \
	for part in $(CI_PARTS); do \
		cat $(CI_LOGS)/$$part.log; \
	done; \
	grep -h '^ci part ' $(addprefix $(CI_LOGS)/,$(addsuffix .log,$(CI_PARTS))); \
	exit $$status

# One part of CI in a make of its own, which takes no more jobs
ci-part-%:
	@start=$$(date +%s); \
	echo "ci part $* started with $(CI_THREADS) threads"; \
	$(MAKE) --no-print-directory -j 1 ci-$* NUM_CORES=$(CI_THREADS) GATESIM_THREADS=$(CI_THREADS) \
		GATESIM_BUILD_THREADS=$(CI_THREADS) > $(CI_LOGS)/$*.log 2>&1; \
	status=$$?; \
	echo "ci part $*: exit $$status in $$(( $$(date +%s) - start )) s" | tee -a $(CI_LOGS)/$*.log; \
	exit $$status

ci-bench:
	signoff run signoff/sram_subsystem.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci \
		-j $(NUM_CORES)

ci-eco1-bench:
	signoff run signoff/sram_subsystem_eco1.toml --only lock,design,bench --out build/signoff-ci-eco1 -j $(NUM_CORES)

ci-eco2-bench:
	signoff run signoff/sram_subsystem_150_eco2.toml --only lock,design,bench --out build/signoff-ci-eco2 \
		-j $(NUM_CORES)

ci-release:
	@status=0; \
	$(MAKE) ci-flow || status=1; \
	$(MAKE) placement-check-selftest || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-floorplan-selftest || status=1; \
	$(MAKE) supply-points supply-points-selftest || status=1; \
	$(MAKE) gate-checks gate-checks-selftest GATE_DEF=$(FLOW_DIR)/global_place.def || status=1; \
	exit $$status

ci-grade150:
	@status=0; \
	$(MAKE) grade150-ci-flow || status=1; \
	$(MAKE) grade150-check-floorplan grade150-spare-reach-selftest || status=1; \
	exit $$status

ci-bank12:
	@status=0; \
	$(MAKE) bank12-ci-flow || status=1; \
	$(MAKE) bank12-check-floorplan || status=1; \
	$(MAKE) bank12-check-floorplan-selftest || status=1; \
	$(MAKE) bank12-spare-reach-selftest || status=1; \
	$(MAKE) bank12-gate-checks GATE_DEF=$(BANK12_DIR)/flow/global_place.def ID_REVISION=$(BANK12_ID_REVISION) \
		|| status=1; \
	exit $$status

# The clock-gated part: the locked bench, the gating and reset tests on its
# RTL, the reset-domain check of its synthesis netlist, and its flow through
# global placement with the floorplan rules and the gate-level checks
ci-gated12:
	@status=0; \
	signoff run $(GATED12_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-ci-gated12 -j $(NUM_CORES) \
		|| status=1; \
	$(MAKE) gated12-gating-tests || status=1; \
	$(MAKE) gated12-reset-tests || status=1; \
	$(MAKE) gated12-reset-domains reset-domains-selftest || status=1; \
	$(MAKE) gated12-ci-flow || status=1; \
	$(MAKE) gated12-check-floorplan gated12-check-floorplan-selftest || status=1; \
	$(MAKE) gated12-gate-checks gated12-gate-checks-selftest GATE_DEF=$(GATED12_DIR)/flow/global_place.def \
		GATE_NETLIST=$(GATED12_DIR)/flow/global_place.v ID_REVISION=$(BANK12_ID_REVISION) || status=1; \
	exit $$status

.PHONY: ci-bench ci-eco1-bench ci-eco2-bench ci-release ci-grade150 ci-bank12 ci-gated12

.PHONY: all synth floorplan global-place place timing utilization ci-flow check-floorplan \
	check-floorplan-selftest routed-floorplan routed-floorplan-selftest supply-points supply-points-selftest ci \
	model-test FORCE

# Layout picture of the 150 MHz part's layout (generated; committed as
# doc/images/layout.png)
picture: build/grade150/route/final.def scripts/layout_picture.tcl
	PICTURE_DEF=build/grade150/route/final.def PICTURE_PNG=doc/images/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_picture.tcl

.PHONY: picture

include tools/layout_back.mk
include tools/gatesim.mk
include tools/power.mk
include flow/handoff/views.mk

# Whole sign-off from a clean checkout of the delivered part, the clock-gated
# 12-bank part: its layout to GDS, the hand-off views that the sign-off
# compares, the sign-off command, the views against the sign-off's figures and
# GDS, and the project's own checks and proofs on the final layout. Every step
# runs, and any failure fails the whole. With --record the sign-off writes its
# figures to runs/signoff.csv, against which later runs are compared. The
# earlier parts (releases 1.2 to 1.7) are no longer delivered, and their
# layouts rebuild at the commit that the README names.
SIGNOFF_FLAGS ?=
SIGNOFF_DIR := build/signoff
SIGNOFF_CONFIGS := sram_subsystem_12bank_gated
signoff_run = signoff run signoff/$(1).toml --out $(SIGNOFF_DIR)/$(1) -j 8 $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR)/$(1).log 2>&1

signoff:
	@status=0; \
	$(MAKE) gated12-sources || status=1; \
	$(MAKE) gated12-final gated12-gds || status=1; \
	$(MAKE) -j 4 gated12-handoff || status=1; \
	mkdir -p $(SIGNOFF_DIR); \
	for config in $(SIGNOFF_CONFIGS); do \
		$(call signoff_run,$$config) || status=1; \
		cat $(SIGNOFF_DIR)/$$config.log; \
	done; \
	$(MAKE) gated12-handoff-timing-signoff gated12-handoff-gds-signoff || status=1; \
	$(MAKE) gated12-checks > $(SIGNOFF_DIR)/checks_gated12.log 2>&1 || status=1; \
	cat $(SIGNOFF_DIR)/checks_gated12.log; \
	exit $$status

.PHONY: signoff handoff

include models/model.mk
include eco/eco1/eco1.mk
include eco/eco2/eco2.mk
include tools/eco1.mk
include tools/eco2.mk
include tools/early_read.mk
include scripts/gds_xor.mk

# 150 MHz speed grade: the function of release 1.3 (the sources of ECO 1) laid
# out afresh in release 1.2's footprint, with the grade's constraints and
# layout settings, in a folder of its own. Any target above runs for the
# grade as grade150-TARGET, for example make grade150-final.
GRADE150_DIR := build/grade150
grade150_vars = SPEED_GRADE=150 DESIGN_JSON=$(GRADE150_DIR)/design.json SYNTH_DIR=$(GRADE150_DIR)/synth \
	FLOW_DIR=$(GRADE150_DIR)/flow ROUTE_DIR=$(GRADE150_DIR)/route CHECKS_DIR=$(GRADE150_DIR)/checks \
	HANDOFF_DIR=$(GRADE150_DIR)/handoff SIGNOFF_CONFIG=signoff/sram_subsystem_150.toml \
	SIGNOFF_REPORT=build/signoff/sram_subsystem_150/report.json

grade150-%: $(GRADE150_DIR)/design.json FORCE
	$(MAKE) --no-print-directory $* $(grade150_vars)

# The design description of ECO 1's sources, with the grade's constraints as
# the flow's
$(GRADE150_DIR)/design.json: $(ECO1_DIR)/design.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["flow"]["sdc"] = ["constraints/func_150.sdc"]; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

# Committed abstract and models of the grade (generated: a copy of its
# hand-off views). The abstract keeps release 1.2's outline and pins, which
# the footprint check holds.
grade150-views: grade150-handoff
	$(call copy_views,$(GRADE150_DIR)/handoff,views/grade150)

# Own checks on the grade's final layout: scan shift, four-state isolation
# and reset, the repair proof, insertion delay, region utilization, and the
# floorplan rules, each with its self-test
grade150-checks:
	@status=0; \
	$(MAKE) --no-print-directory grade150-gate-checks grade150-gate-checks-selftest \
		GATE_DEF=$(GRADE150_DIR)/route/final.def GATE_NETLIST=$(GRADE150_DIR)/route/final.v || status=1; \
	$(MAKE) --no-print-directory grade150-routed-insertion-delay grade150-insertion-delay-selftest || status=1; \
	python3 scripts/region_utilization.py $(GRADE150_DIR)/flow/floorplan.def $(GRADE150_DIR)/flow/place.def || status=1; \
	$(MAKE) --no-print-directory grade150-check-floorplan grade150-check-floorplan-selftest \
		grade150-spare-reach-selftest || status=1; \
	$(MAKE) --no-print-directory grade150-routed-floorplan grade150-routed-floorplan-selftest || status=1; \
	exit $$status

.PHONY: grade150-views grade150-checks

# 12-bank part at 133 MHz: release 1.5's function (the sources of ECO 1 and
# ECO 2) with NUM_BANKS = 12, laid out afresh in an outline of its own, with
# the 133 MHz constraints and the layout settings of flow/config_bank12.tcl,
# in a folder of its own. Any target above runs for the part as
# bank12-TARGET, for example make bank12-final.
BANK12_DIR := build/bank12
BANK12_SRC := $(BANK12_DIR)/src
BANK12_BANKS := 12
BANK12_ID_REVISION := 02
BANK12_SIGNOFF_CONFIG ?= signoff/sram_subsystem_12bank.toml
bank12_vars = LAYOUT_PART=bank12 DESIGN_JSON=$(BANK12_DIR)/design.json SYNTH_DIR=$(BANK12_DIR)/synth \
	FLOW_DIR=$(BANK12_DIR)/flow ROUTE_DIR=$(BANK12_DIR)/route CHECKS_DIR=$(BANK12_DIR)/checks \
	HANDOFF_DIR=$(BANK12_DIR)/handoff SIGNOFF_CONFIG=$(BANK12_SIGNOFF_CONFIG) \
	SIGNOFF_TAPS=signoff/sram_subsystem_12bank.taps.toml SIGNOFF_REPORT=build/signoff/sram_subsystem_12bank/report.json

bank12-%: $(BANK12_DIR)/design.json FORCE
	$(MAKE) --no-print-directory $* $(bank12_vars)

# The testbench of release 1.5 expects the 14-bank ID (0x4D420E02) and March
# count (2,586 cycles) in two checks, so the part's copy takes the 12-bank
# values of the Interface specification there (0x4D420C02, 2,584 cycles)
BANK12_PATCHES := $(ECO2_PATCHES) tests/cases/bank12_tb.patch

$(BANK12_DIR)/sources.inputs: $(ECO1_COPIED) $(BANK12_PATCHES) eco/eco1/eco1.mk FORCE
	@$(write_stamp)

# A copy of ECO 2's sources whose top sets the bank count, so that synthesis,
# the bench, equivalence and the mutants all see the 12-bank part. The copy
# must hold exactly one such default, and the bank count must then read 12.
$(BANK12_DIR)/design.json: $(BANK12_DIR)/sources.inputs
	$(call patched_sources,$(BANK12_SRC),$(BANK12_PATCHES))
	sed -i 's/^\(  parameter int NUM_BANKS = \)14$$/\1$(BANK12_BANKS)/' $(BANK12_SRC)/rtl/sram_subsystem.sv
	test "$$(grep -c '^  parameter int NUM_BANKS = $(BANK12_BANKS)$$' $(BANK12_SRC)/rtl/sram_subsystem.sv)" = 1

bank12-sources: $(BANK12_DIR)/design.json

# Committed abstract and models of the part (generated: a copy of its hand-off
# views)
bank12-views: bank12-handoff
	$(call copy_views,$(BANK12_DIR)/handoff,views/bank12)

# Layout picture of the part for the README (generated; committed as
# doc/images/layout_bank12.png)
bank12-picture: $(BANK12_DIR)/route/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$(BANK12_DIR)/route/final.def PICTURE_PNG=doc/images/layout_bank12.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_picture.tcl

.PHONY: bank12-sources bank12-views bank12-picture

# Own checks on the part's final layout: scan shift, four-state isolation,
# reset with the ID 0x4D420C02 (the bank count read off the netlist, and
# revision 0x02 of ECO 2's sources), the repair proof, insertion delay,
# region utilization, and the floorplan rules, each with its self-test. Each
# target runs in a make of its own, so that a failed check still leaves its
# self-test to run. The checks must not start a build of the final layout, so
# they stop where it is missing.
bank12_gate_vars = GATE_DEF=$(BANK12_DIR)/route/final.def GATE_NETLIST=$(BANK12_DIR)/route/final.v \
	ID_REVISION=$(BANK12_ID_REVISION)

# $(1) part, $(2) its folder, $(3) the gate checks' variables
define part_checks
@for file in $(2)/route/final.odb $(2)/route/final.def $(2)/route/final.v; do \
	test -f $$file || { echo "$(1) checks: no $$file, the final layout is not built"; exit 1; }; \
done
@status=0; \
for target in gate-checks gate-checks-selftest; do \
	$(MAKE) --no-print-directory $(1)-$$target $(3) || status=1; \
done; \
for target in routed-insertion-delay insertion-delay-selftest check-floorplan check-floorplan-selftest \
		spare-reach-selftest routed-floorplan routed-floorplan-selftest supply-points supply-points-selftest \
		power power-selftest; do \
	$(MAKE) --no-print-directory $(1)-$$target || status=1; \
done; \
python3 scripts/region_utilization.py $(2)/flow/floorplan.def $(2)/flow/place.def || status=1; \
exit $$status
endef

bank12-checks:
	$(call part_checks,bank12,$(BANK12_DIR),$(bank12_gate_vars))

.PHONY: bank12-checks

include gating/gating.mk
include scripts/reset_domains.mk
include scripts/mutant_proof.mk
