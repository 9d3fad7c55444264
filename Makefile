# sram_subsystem: synthesis and layout

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

all: place

# Content stamps. A stage depends on a stamp that holds the sha256 of its
# inputs, and the stamp is rewritten only when that changes, so a stage is
# redone for new content and never for a new date alone.
write_stamp = mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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

# Floorplan and scan rules on the global placement
check-floorplan: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/global_place.odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/global_place.def

# The floorplan check must fail on each doctored copy of the placement, with
# the miss that the case names
SELFTEST_CASES := mirrored_macro cell_in_keep_out
check-floorplan-selftest: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/global_place.odb
	@mkdir -p $(FLOW_DIR)/selftest
	@for case in $(SELFTEST_CASES); do \
		bad=$(FLOW_DIR)/selftest/$$case; \
		expected=$$(python3 tests/cases/check_floorplan_bad_def.py $$case $(FLOW_DIR)/global_place.def $$bad.def) || exit 1; \
		python3 scripts/check_floorplan.py $(FLOW_DIR)/floorplan.def $$bad.def > $$bad.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 1 ] || ! grep -qF -- "$$expected" $$bad.log; then \
			echo "selftest: $$case was not caught (exit $$status)"; exit 1; \
		fi; \
		echo "selftest: $$case caught: $$(grep -F -- "$$expected" $$bad.log)"; \
	done

# Reference model's own tests
model-test:
	python3 -m unittest tests/test_sram_model.py

# Continuous integration. Every step runs, and any failure fails the whole.
ci:
	@status=0; \
	$(MAKE) model-test || status=1; \
	signoff run signoff/sram_subsystem.toml --only lock,design,bench,mutants,coverage --out build/signoff-ci -j 8 || status=1; \
	$(MAKE) eco1-model-test || status=1; \
	signoff run signoff/sram_subsystem_eco1.toml --only lock,design,bench --out build/signoff-ci-eco1 -j 8 || status=1; \
	$(MAKE) ci-flow NUM_CORES=8 || status=1; \
	$(MAKE) placement-check-selftest || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-floorplan-selftest || status=1; \
	$(MAKE) gate-checks gate-checks-selftest GATE_DEF=$(FLOW_DIR)/global_place.def || status=1; \
	exit $$status

.PHONY: all synth floorplan global-place place timing utilization ci-flow check-floorplan \
	check-floorplan-selftest ci model-test FORCE

# Layout picture for the README (generated; committed as doc/images/layout.png)
picture: build/route/final.def scripts/layout_picture.tcl
	PICTURE_DEF=build/route/final.def PICTURE_PNG=doc/images/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_picture.tcl

.PHONY: picture

include tools/layout_back.mk
include tools/gatesim.mk
include flow/handoff/views.mk

# Whole sign-off from a clean checkout, for release 1.2 and for its ECO 1:
# both layouts to GDS, the hand-off views that the sign-off compares, the
# sign-off command on each configuration, the views against the sign-off's
# figures and GDS, and the project's own checks and proofs on both final
# layouts. Every step runs, and any failure fails the whole. The two sign-off
# runs go side by side, except with --record, which writes both to
# runs/signoff.csv, against which later runs are compared.
SIGNOFF_FLAGS ?=
SIGNOFF_DIR := build/signoff
signoff_run = signoff run signoff/$(1).toml --out $(SIGNOFF_DIR)/$(1) -j 7 $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR)/$(1).log 2>&1

signoff:
	@status=0; \
	$(MAKE) final gds || status=1; \
	$(MAKE) -j 6 handoff || status=1; \
	$(MAKE) eco1-start || status=1; \
	$(MAKE) eco1 || status=1; \
	$(MAKE) -j 6 eco1-handoff || status=1; \
	mkdir -p $(SIGNOFF_DIR); \
	if echo "$(SIGNOFF_FLAGS)" | grep -q -- --record; then \
		$(call signoff_run,sram_subsystem) || status=1; \
		$(call signoff_run,sram_subsystem_eco1) || status=1; \
	else \
		( $(call signoff_run,sram_subsystem) ) & release=$$!; \
		( $(call signoff_run,sram_subsystem_eco1) ) & eco=$$!; \
		wait $$release || status=1; \
		wait $$eco || status=1; \
	fi; \
	cat $(SIGNOFF_DIR)/sram_subsystem.log $(SIGNOFF_DIR)/sram_subsystem_eco1.log; \
	$(MAKE) handoff-timing-signoff handoff-gds-signoff || status=1; \
	$(MAKE) eco1-handoff-signoff || status=1; \
	$(MAKE) routed-insertion-delay insertion-delay-selftest || status=1; \
	$(MAKE) gate-checks gate-checks-selftest GATE_DEF=build/route/final.def GATE_NETLIST=build/route/final.v || status=1; \
	python3 scripts/region_utilization.py $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/place.def || status=1; \
	$(MAKE) check-floorplan check-floorplan-selftest || status=1; \
	$(MAKE) eco1-checks || status=1; \
	exit $$status

.PHONY: signoff handoff
include models/model.mk
include eco/eco1/eco1.mk
include tools/eco1.mk
include scripts/gds_xor.mk

# 150 MHz speed grade: the function of release 1.3 (the sources of ECO 1) laid
# out afresh in release 1.2's footprint, with the grade's constraints and
# layout settings, in a folder of its own. Any target above runs for the
# grade as grade150-TARGET, for example make grade150-final.
GRADE150_DIR := build/grade150
grade150_vars = SPEED_GRADE=150 DESIGN_JSON=$(ECO1_DIR)/design.json SYNTH_DIR=$(GRADE150_DIR)/synth \
	FLOW_DIR=$(GRADE150_DIR)/flow ROUTE_DIR=$(GRADE150_DIR)/route CHECKS_DIR=$(GRADE150_DIR)/checks \
	HANDOFF_DIR=$(GRADE150_DIR)/handoff SIGNOFF_CONFIG=signoff/sram_subsystem_150.toml \
	SIGNOFF_REPORT=build/signoff/sram_subsystem_150/report.json

grade150-%: $(ECO1_DIR)/design.json FORCE
	$(MAKE) --no-print-directory $* $(grade150_vars)
