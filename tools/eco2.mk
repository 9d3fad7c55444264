# ECO 2 on the routed layout of the 150 MHz part: gatesyn synthesizes the
# patched RTL for the equivalence check, and laypnr wires the spare cells,
# routes the changed nets and writes the final database. The root Makefile
# includes this file after eco/eco2/eco2.mk.

ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/sram_subsystem.v
ECO2_ROUTE_DIR := $(ECO2_DIR)/route
ECO2_SDC_FILES := $(foreach mode,func standby shift,constraints/$(mode)_150.sdc) constraints/sram_subsystem.sdc

# Synthesis of the patched copy, with the grade's script and constraints
$(ECO2_RTL_FILES): $(ECO2_DIR)/design.json ;

$(ECO2_SYNTH_DIR)/synth.inputs: $(ECO2_DIR)/design.json $(ECO2_RTL_FILES) $(ECO2_SDC_FILES) tools/synth.tcl FORCE
	@$(write_stamp)

$(ECO2_NETLIST): $(ECO2_SYNTH_DIR)/synth.inputs
	printf '%s\n' $(ECO2_RTL_FILES) > $(ECO2_SYNTH_DIR)/rtl.f
	SYNTH_SDC=constraints/func_150.sdc gatesyn tools/synth.tcl $(ECO2_SYNTH_DIR)/rtl.f $(ECO2_SYNTH_DIR) 2>&1 \
		| tee $(ECO2_SYNTH_DIR)/synth.log

# The start is the grade's routed layout of release 1.4, whose DEF and GDS
# must carry the release's sha256. It is never rebuilt from here.
ECO2_START_DIR := build/grade150/route
ECO2_START := $(ECO2_START_DIR)/final.odb $(ECO2_START_DIR)/final.v
eco2_env = ROUTE_DIR=$(ECO2_ROUTE_DIR) SPEED_GRADE=150 RESULTS_DIR=build/grade150/flow LAYOUT_HOOKS=$(LAYOUT_HOOKS)

eco2-start: $(ECO2_START_DIR)/final.def $(ECO2_START_DIR)/final.gds
	sha256sum --check eco/eco2/start.sha256

$(ECO2_ROUTE_DIR)/start.inputs: FORCE
	@for file in $(ECO2_START); do \
		test -f $$file || { echo "eco2: no $$file, the layout of release 1.4"; exit 1; }; \
	done
	@mkdir -p $(@D); sha256sum $(ECO2_START) > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Nets of the start that the change taps, found by their function
$(ECO2_ROUTE_DIR)/nets.tsv: $(ECO2_ROUTE_DIR)/start.inputs scripts/eco2_nets.py
	python3 scripts/eco2_nets.py $(ECO2_START_DIR)/final.v \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $@

# Spare cells wired in, with the guards of a change of wires alone
$(ECO2_ROUTE_DIR)/patch.inputs: $(ECO2_ROUTE_DIR)/start.inputs $(ECO2_ROUTE_DIR)/nets.tsv $(ECO2_SDC_FILES) \
		$(BACK_LIBRARY) flow/eco2/patch.tcl FORCE
	@$(write_stamp)

$(ECO2_ROUTE_DIR)/patch.odb: $(ECO2_ROUTE_DIR)/patch.inputs
	$(eco2_env) ECO2_NETS=$(ECO2_ROUTE_DIR)/nets.tsv NUM_CORES=$(STAGE_CORES) laypnr -exit flow/eco2/patch.tcl 2>&1 \
		| tee $(ECO2_ROUTE_DIR)/patch.log

$(ECO2_ROUTE_DIR)/changed_nets.txt $(ECO2_ROUTE_DIR)/groups_used.tsv $(ECO2_ROUTE_DIR)/used_spares.txt: \
	$(ECO2_ROUTE_DIR)/patch.odb ;

# Changed nets routed in a scratch session in which every other net is held
# as special wiring, their wires drawn into the patched database, and the
# wiring compared with the start's outside the changed nets
$(ECO2_ROUTE_DIR)/route.inputs: $(ECO2_ROUTE_DIR)/patch.odb $(FLOW_LIBRARY) flow/lib/routing.tcl \
		flow/lib/route_changed.tcl flow/eco2/route_changed.tcl flow/eco2/take_routes.tcl \
		scripts/compare_def_wiring.py FORCE
	@$(write_stamp)

$(ECO2_ROUTE_DIR)/result.odb: $(ECO2_ROUTE_DIR)/route.inputs
	ROUTE_DIR=$(ECO2_ROUTE_DIR) PATCHED_DEF=$(ECO2_ROUTE_DIR)/patch.def \
		CHANGED_NETS=$(ECO2_ROUTE_DIR)/changed_nets.txt SPEED_GRADE=150 NUM_CORES=$(STAGE_CORES) \
		laypnr -threads $(STAGE_CORES) -exit flow/eco2/route_changed.tcl 2>&1 | tee $(ECO2_ROUTE_DIR)/route_changed.log
	ROUTE_DIR=$(ECO2_ROUTE_DIR) PATCHED_DB=$(ECO2_ROUTE_DIR)/patch.odb \
		CHANGED_NETS=$(ECO2_ROUTE_DIR)/routed_nets.txt NUM_CORES=$(STAGE_CORES) \
		laypnr -threads $(STAGE_CORES) -exit flow/eco2/take_routes.tcl 2>&1 | tee $(ECO2_ROUTE_DIR)/take_routes.log
	python3 scripts/compare_def_wiring.py $(ECO2_START_DIR)/final.def $(ECO2_ROUTE_DIR)/result.def \
		$(ECO2_ROUTE_DIR)/routed_nets.txt | tee $(ECO2_ROUTE_DIR)/compare.log

# Final database, its timing on extracted wires, and the GDS
$(ECO2_ROUTE_DIR)/final.inputs: $(ECO2_ROUTE_DIR)/result.odb $(ECO2_SDC_FILES) $(BACK_LIBRARY) flow/eco2/finish.tcl FORCE
	@$(write_stamp)

$(ECO2_ROUTE_DIR)/final.odb: $(ECO2_ROUTE_DIR)/final.inputs
	$(eco2_env) NUM_CORES=$(STAGE_CORES) laypnr -exit flow/eco2/finish.tcl 2>&1 | tee $(ECO2_ROUTE_DIR)/final.log

$(ECO2_ROUTE_DIR)/final.def $(ECO2_ROUTE_DIR)/final.v: $(ECO2_ROUTE_DIR)/final.odb ;

$(ECO2_ROUTE_DIR)/final.gds: $(ECO2_ROUTE_DIR)/final.def flow/lib/merge_gds.py
	klayout -b -r flow/lib/merge_gds.py -rd def=$(ECO2_ROUTE_DIR)/final.def -rd out=$@ \
		-rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" 2>&1 \
		| grep -v "No mapping for purpose" | tee $(ECO2_ROUTE_DIR)/gds.log

# Groups taken, with the longest routed net of each
$(ECO2_ROUTE_DIR)/groups_report.tsv: $(ECO2_ROUTE_DIR)/final.odb flow/eco2/groups.tcl
	ROUTE_DIR=$(ECO2_ROUTE_DIR) laypnr -exit flow/eco2/groups.tcl > $(ECO2_ROUTE_DIR)/groups.log 2>&1 \
		|| { cat $(ECO2_ROUTE_DIR)/groups.log; exit 1; }

eco2-synth: $(ECO2_NETLIST)

eco2-patch: $(ECO2_ROUTE_DIR)/patch.odb

eco2-route: $(ECO2_ROUTE_DIR)/result.odb

eco2: $(ECO2_NETLIST) $(ECO2_ROUTE_DIR)/final.gds $(ECO2_ROUTE_DIR)/groups_report.tsv

.PHONY: eco2-start eco2-synth eco2-patch eco2-route eco2

# Each guard of the patch must stop it on its own fault, naming the cell or
# group that the case planted
ECO2_GUARD_CASES := added moved resized fill other_supply doubled
ECO2_SELFTEST_DIR := $(ECO2_DIR)/selftest

eco2-patch-selftest: $(ECO2_ROUTE_DIR)/nets.tsv
	@mkdir -p $(ECO2_SELFTEST_DIR)
	@for case in $(ECO2_GUARD_CASES); do \
		bad=$(ECO2_SELFTEST_DIR)/$$case; \
		$(eco2_env) ROUTE_DIR=$$bad ECO2_NETS=$(ECO2_ROUTE_DIR)/nets.tsv CASE=tests/cases/eco2_guard.tcl \
			GUARD_CASE=$$case NUM_CORES=$(STAGE_CORES) laypnr -exit flow/eco2/patch.tcl > $$bad.log 2>&1; \
		status=$$?; \
		name=$$(sed -n 's/^case: \([^ ]*\) .*/\1/p' $$bad.log | head -1); \
		case $$case in \
			fill) kind="fill touched" ;; \
			other_supply) kind="spares of the other supply" ;; \
			doubled) kind="nets with two drivers" ;; \
			*) kind="cells $$case" ;; \
		esac; \
		if [ $$status -eq 0 ] || [ -z "$$name" ] || ! grep -q "^Error: patch: $$kind: .*$$name" $$bad.log || \
				[ -e $$bad/patch.odb ]; then \
			echo "selftest: the $$case case was not caught (exit $$status)"; exit 1; \
		fi; \
		echo "selftest: $$case caught: $$(grep "^Error: patch: $$kind" $$bad.log | cut -c1-160)"; \
	done

# The finder must stop on a netlist in which no net computes the write
# strobes, and name them
eco2-nets-selftest: $(ECO2_ROUTE_DIR)/start.inputs
	@mkdir -p $(ECO2_SELFTEST_DIR)
	@bad=$(ECO2_SELFTEST_DIR)/state_cut; \
	python3 tests/cases/eco2_nets_state_cut.py $(ECO2_START_DIR)/final.v $$bad.v || exit 1; \
	python3 scripts/eco2_nets.py $$bad.v \
		$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $$bad.tsv > $$bad.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "no net of the start netlist computes write_irq_status, write_irq_enable$$" $$bad.log; then \
		echo "selftest: the cut state bit was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: cut state bit caught: $$(tail -1 $$bad.log)"; \
	rm -f $$bad.v

.PHONY: eco2-patch-selftest eco2-nets-selftest

# Insertion delay of hclk at the slow corner on the ECO's routed wires, with
# the used spare flops among the sinks
$(ECO2_ROUTE_DIR)/final.insertion.inputs: $(ECO2_ROUTE_DIR)/final.odb $(ECO2_SDC_FILES) $(FLOW_LIBRARY) \
		flow/config_150.tcl scripts/insertion_delay.tcl FORCE
	@$(write_stamp)

$(ECO2_ROUTE_DIR)/final.insertion.rpt: $(ECO2_ROUTE_DIR)/final.insertion.inputs
	DB=$(ECO2_ROUTE_DIR)/final.odb PARASITICS=extracted SPEED_GRADE=150 RESULTS_DIR=$(GRADE150_DIR)/flow \
		NUM_CORES=$(STAGE_CORES) laypnr -threads $(STAGE_CORES) -exit scripts/insertion_delay.tcl 2>&1 \
		| tee $(ECO2_ROUTE_DIR)/final.insertion.log
	cp $(ECO2_ROUTE_DIR)/final.insertion.log $@

eco2-insertion-delay: $(ECO2_ROUTE_DIR)/final.insertion.rpt

# The check must fail on a copy of the ECO layout in which the clock of the
# first used spare flop comes late. The spare flops hang on branch nets, where
# the clock arrives at about 1.3 ns on the ECO's extracted wires, so the
# twelve buffers of the grade's case (about 1.1 ns) leave one under the limit
# and this case takes 24.
ECO2_LATE_SINK = $(shell grep -m 1 '_flop$$' $(ECO2_USED_SPARES))/CLK

eco2-insertion-delay-selftest: $(ECO2_ROUTE_DIR)/final.insertion.inputs
	@mkdir -p $(ECO2_CHECKS)
	@log=$(ECO2_CHECKS)/insertion_selftest.log; \
	DB=$(ECO2_ROUTE_DIR)/final.odb PARASITICS=extracted SPEED_GRADE=150 RESULTS_DIR=$(GRADE150_DIR)/flow \
		CASE=tests/cases/insertion_delay_late_sink.tcl LATE_SINK=$(ECO2_LATE_SINK) LATE_SINK_BUFFERS=24 \
		NUM_CORES=$(STAGE_CORES) \
		laypnr -threads $(STAGE_CORES) -exit scripts/insertion_delay.tcl > $$log 2>&1; \
	status=$$?; \
	pin=$$(sed -n 's/^case: \([^ ]*\) delayed.*/\1/p' $$log); \
	if [ $$status -ne 1 ] || [ "$$pin" != "$(ECO2_LATE_SINK)" ] || ! grep -qF "insertion delay: $$pin at" $$log; then \
		echo "selftest: the late spare flop was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: late spare flop caught: $$(grep -F "insertion delay: $$pin at" $$log)"

.PHONY: eco2-insertion-delay eco2-insertion-delay-selftest

# Own checks on the ECO layout: scan shift, four-state isolation and reset,
# the repair proof, insertion delay, region utilization, the floorplan rules
# of the routed stage, each with its self-test, and the self-tests of the
# patch's guards and of the net finder. Every check takes the spare cells that
# the patch used as part of the design. The region utilization of the grade's
# routed layout and of the ECO's is printed side by side and not judged. Each
# target runs in a make of its own, so that a failed check still leaves its
# self-test to run.
eco2_gate_vars = CHECKS_DIR=$(ECO2_CHECKS) GATE_DEF=$(ECO2_ROUTE_DIR)/final.def GATE_NETLIST=$(ECO2_ROUTE_DIR)/final.v \
	USED_SPARES=$(ECO2_USED_SPARES) ID_REVISION=02

eco2-checks:
	@status=0; \
	for target in gate-checks gate-checks-selftest; do \
		$(MAKE) --no-print-directory $$target $(eco2_gate_vars) || status=1; \
	done; \
	for target in eco2-insertion-delay eco2-insertion-delay-selftest; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	python3 scripts/region_utilization.py $(ECO2_START_DIR)/final.def $(ECO2_ROUTE_DIR)/final.def || status=1; \
	for target in eco2-floorplan eco2-floorplan-selftest eco2-patch-selftest eco2-nets-selftest \
			eco2-route-compare-selftest eco2-xor; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The wiring comparison must fail on a copy of the routed result with one
# other wire moved, and name exactly that net
eco2-route-compare-selftest: $(ECO2_ROUTE_DIR)/result.odb
	@mkdir -p $(ECO2_SELFTEST_DIR)
	@bad=$(ECO2_SELFTEST_DIR)/moved_wire; \
	expected=$$(python3 tests/cases/def_wiring_moved_wire.py $(ECO2_ROUTE_DIR)/result.def \
		$(ECO2_ROUTE_DIR)/routed_nets.txt $$bad.def) || exit 1; \
	net=$$(sed -n 's/^case: \([^ ]*\) has .*/\1/p' <<< "$$expected"); \
	python3 scripts/compare_def_wiring.py $(ECO2_START_DIR)/final.def $$bad.def $(ECO2_ROUTE_DIR)/routed_nets.txt \
		> $$bad.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || [ -z "$$net" ] || \
			[ "$$(grep '^difference: ' $$bad.log)" != "difference: NETS $$net: differs" ]; then \
		echo "selftest: the moved wire was not caught alone (exit $$status): $$expected"; exit 1; \
	fi; \
	echo "selftest: $$expected, caught (exit $$status): $$(grep '^difference: ' $$bad.log)"; \
	rm -f $$bad.def

.PHONY: eco2-checks eco2-route-compare-selftest
