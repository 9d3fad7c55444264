# ECO 1 on the routed layout of release 1.2: gatesyn synthesizes the patched
# RTL for the equivalence check, and laypnr patches the layout, repairs it in
# the ECO rounds and fills it. The root Makefile includes this file after
# eco/eco1/eco1.mk.

ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/sram_subsystem.v
ECO1_ROUTE_DIR := $(ECO1_DIR)/route

# Synthesis of the patched copy, with the release's script and settings
$(ECO1_RTL_FILES): $(ECO1_DIR)/design.json ;

$(ECO1_SYNTH_DIR)/synth.inputs: $(ECO1_DIR)/design.json $(ECO1_RTL_FILES) $(SDC_FILES) tools/synth.tcl FORCE
	@$(write_stamp)

$(ECO1_NETLIST): $(ECO1_SYNTH_DIR)/synth.inputs
	printf '%s\n' $(ECO1_RTL_FILES) > $(ECO1_SYNTH_DIR)/rtl.f
	gatesyn tools/synth.tcl $(ECO1_SYNTH_DIR)/rtl.f $(ECO1_SYNTH_DIR) 2>&1 | tee $(ECO1_SYNTH_DIR)/synth.log

# The start is release 1.2's routed layout as it stands. It is never rebuilt
# from here, because a new run of the release would not be the layout that
# the ECO patches.
ECO1_START := $(ROUTE_DIR)/final.odb $(ROUTE_DIR)/route.guide
eco1_env = ROUTE_DIR=$(ECO1_ROUTE_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

$(ECO1_ROUTE_DIR)/start.inputs: FORCE
	@for file in $(ECO1_START); do \
		test -f $$file || { echo "eco1: no $$file, the layout of release 1.2"; exit 1; }; \
	done
	@mkdir -p $(@D); sha256sum $(ECO1_START) > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Gate patch, placed among the locked start cells and routed incrementally
$(ECO1_ROUTE_DIR)/route.inputs: $(ECO1_ROUTE_DIR)/start.inputs $(SDC_FILES) $(BACK_LIBRARY) \
		flow/lib/fill.tcl flow/eco1/patch.tcl FORCE
	@$(write_stamp)

$(ECO1_ROUTE_DIR)/route.odb: $(ECO1_ROUTE_DIR)/route.inputs
	$(eco1_env) NUM_CORES=$(ROUTE_CORES) laypnr -exit flow/eco1/patch.tcl 2>&1 \
		| tee $(ECO1_ROUTE_DIR)/patch.log

$(ECO1_ROUTE_DIR)/route.def $(ECO1_ROUTE_DIR)/route.guide $(ECO1_ROUTE_DIR)/start_fill.tsv: \
	$(ECO1_ROUTE_DIR)/route.odb ;

# ECO rounds of the release, functional and then standby
$(ECO1_ROUTE_DIR)/eco.inputs: $(ECO1_ROUTE_DIR)/route.odb $(SDC_FILES) $(BACK_LIBRARY) flow/eco.tcl FORCE
	@$(write_stamp)

$(ECO1_ROUTE_DIR)/eco.odb: $(ECO1_ROUTE_DIR)/eco.inputs
	$(eco1_env) NUM_CORES=$(ROUTE_CORES) laypnr -exit flow/eco.tcl 2>&1 | tee $(ECO1_ROUTE_DIR)/eco.log

$(ECO1_ROUTE_DIR)/eco_standby.inputs: $(ECO1_ROUTE_DIR)/eco.odb $(SDC_FILES) $(BACK_LIBRARY) flow/eco.tcl FORCE
	@$(write_stamp)

$(ECO1_ROUTE_DIR)/eco_standby.odb: $(ECO1_ROUTE_DIR)/eco_standby.inputs
	$(eco1_env) ECO_MODE=standby NUM_CORES=$(ROUTE_CORES) laypnr -exit flow/eco.tcl 2>&1 \
		| tee $(ECO1_ROUTE_DIR)/eco_standby.log

# Fill: the start's fill cells go back where their sites are free, and new
# fill takes the prefix eco1_fill_
$(ECO1_ROUTE_DIR)/final.inputs: $(ECO1_ROUTE_DIR)/eco_standby.odb $(ECO1_ROUTE_DIR)/start_fill.tsv \
		$(SDC_FILES) $(BACK_LIBRARY) flow/lib/fill.tcl flow/finish.tcl FORCE
	@$(write_stamp)

$(ECO1_ROUTE_DIR)/final.odb: $(ECO1_ROUTE_DIR)/final.inputs
	$(eco1_env) START_FILL=$(ECO1_ROUTE_DIR)/start_fill.tsv FILL_PREFIX=eco1_fill_ \
		NUM_CORES=$(STAGE_CORES) laypnr -exit flow/finish.tcl 2>&1 | tee $(ECO1_ROUTE_DIR)/final.log

$(ECO1_ROUTE_DIR)/final.def $(ECO1_ROUTE_DIR)/final.v: $(ECO1_ROUTE_DIR)/final.odb ;

# GDS, merged as for the release
$(ECO1_ROUTE_DIR)/final.gds: $(ECO1_ROUTE_DIR)/final.def flow/lib/merge_gds.py
	klayout -b -r flow/lib/merge_gds.py -rd def=$(ECO1_ROUTE_DIR)/final.def -rd out=$@ \
		-rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" 2>&1 \
		| grep -v "No mapping for purpose" | tee $(ECO1_ROUTE_DIR)/gds.log

# Insertion delay of hclk at the slow corner on the ECO's routed wires
$(ECO1_ROUTE_DIR)/final.insertion.inputs: $(ECO1_ROUTE_DIR)/final.odb $(SDC_FILES) $(FLOW_LIBRARY) \
		scripts/insertion_delay.tcl FORCE
	@$(write_stamp)

$(ECO1_ROUTE_DIR)/final.insertion.rpt: $(ECO1_ROUTE_DIR)/final.insertion.inputs
	DB=$(ECO1_ROUTE_DIR)/final.odb PARASITICS=extracted NUM_CORES=$(STAGE_CORES) \
		laypnr -exit scripts/insertion_delay.tcl 2>&1 | tee $(ECO1_ROUTE_DIR)/final.insertion.log
	cp $(ECO1_ROUTE_DIR)/final.insertion.log $@

eco1-insertion-delay: $(ECO1_ROUTE_DIR)/final.insertion.rpt

# The patch must stop on a start cell that a doctored case moves after the
# legalization, and name exactly that cell
ECO1_SELFTEST_DIR := $(ECO1_DIR)/selftest

eco1-patch-selftest: $(ECO1_ROUTE_DIR)/start.inputs
	@mkdir -p $(ECO1_SELFTEST_DIR)
	@bad=$(ECO1_SELFTEST_DIR)/moved_start_cell; \
	ROUTE_DIR=$$bad LAYOUT_HOOKS=$(LAYOUT_HOOKS) CASE=tests/cases/eco1_moved_start_cell.tcl \
		NUM_CORES=$(STAGE_CORES) laypnr -exit flow/eco1/patch.tcl > $$bad.log 2>&1; \
	status=$$?; \
	name=$$(sed -n 's/^case: \(.*\) moved by one site$$/\1/p' $$bad.log); \
	moved=$$(sed -n 's/^Error: .*patch: start cells moved: //p' $$bad.log); \
	if [ $$status -eq 0 ] || [ -z "$$name" ] || [ "$$moved" != "$$name" ]; then \
		echo "selftest: the moved start cell was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: moved start cell caught (exit $$status): $$(grep '^Error: ' $$bad.log)"

# The fill restore must leave out exactly the fill cell under a planted cell
# and put every other back as saved, and must refuse a fill file with a
# spoiled line before it places anything
ECO1_FILL_CASES := short_line other_master fractional_place def_orientation repeated_name blank_line

eco1-fill-selftest: $(ECO1_ROUTE_DIR)/start.inputs
	@mkdir -p $(ECO1_SELFTEST_DIR)
	@bad=$(ECO1_SELFTEST_DIR)/planted_cell; \
	DB=$(ROUTE_DIR)/final.odb FILL_FILE=$$bad.tsv NUM_CORES=$(STAGE_CORES) \
		laypnr -exit tests/cases/fill_restore_planted_cell.tcl > $$bad.log 2>&1; \
	status=$$?; \
	name=$$(sed -n 's/^case: \(.*\) is under a planted cell$$/\1/p' $$bad.log); \
	left_out=$$(sed -n 's/^fill restore: left out //p' $$bad.log); \
	if [ $$status -ne 0 ] || [ -z "$$name" ] || [ "$$left_out" != "$$name" ] || \
			! grep -q '^fill restore: [0-9]* put back, 1 left out$$' $$bad.log; then \
		echo "selftest: the fill cell under the planted cell was not the only one left out (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: planted cell caught: $$(grep '^fill restore: [0-9]* put back' $$bad.log), $$name"; \
	grep '^fill restore: [0-9]* of ' $$bad.log
	@for case in $(ECO1_FILL_CASES); do \
		bad=$(ECO1_SELFTEST_DIR)/$$case; \
		DB=$(ROUTE_DIR)/final.odb FILL_FILE=$$bad.tsv FILL_CASE=$$case NUM_CORES=$(STAGE_CORES) \
			laypnr -exit tests/cases/fill_restore_bad_file.tcl > $$bad.log 2>&1; \
		status=$$?; \
		expected=$$(sed -n 's/^case: .*, refusal expected: //p' $$bad.log); \
		errors=$$(grep '^Error: ' $$bad.log); \
		if [ $$status -eq 0 ] || [ -z "$$expected" ] || ! grep -qx 'case: 0 fill cells placed' $$bad.log || \
				! grep -qF -- "$$expected " <<< "$$errors"; then \
			echo "selftest: $$case was not caught (exit $$status)"; exit 1; \
		fi; \
		echo "selftest: $$case caught: $$errors"; \
		rm -f $$bad.tsv; \
	done

eco1-synth: $(ECO1_NETLIST)

eco1: $(ECO1_NETLIST) $(ECO1_ROUTE_DIR)/final.gds

.PHONY: eco1-synth eco1 eco1-insertion-delay eco1-patch-selftest eco1-fill-selftest
