# Commands of each stage: gatesyn for synthesis, laypnr for the layout and
# eqcheck for equivalence. The root Makefile includes this file.

SYNTH_DIR := build/synth
FLOW_DIR := build/flow
NETLIST := $(SYNTH_DIR)/sram_subsystem.v
DESIGN_JSON := design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# A speed grade, such as SPEED_GRADE=150, takes its own mode constraints and
# the layout settings of flow/config_150.tcl on top of the common ones. A
# part of another size, such as LAYOUT_PART=bank12, keeps the constraints of
# its speed and takes the settings of flow/config_bank12.tcl. A layout with
# either has spare cells.
SPEED_GRADE :=
LAYOUT_PART :=
GRADE_SUFFIX := $(if $(SPEED_GRADE),_$(SPEED_GRADE))
PART_SETTINGS := $(if $(SPEED_GRADE),flow/config$(GRADE_SUFFIX).tcl)$(if $(LAYOUT_PART),flow/config_$(LAYOUT_PART).tcl)

# The clock-gated 12-bank part takes the 12-bank part's settings and its
# abstract as the footprint, as the speed grade takes release 1.2's
PART_SETTINGS += $(if $(filter gated12,$(LAYOUT_PART)),flow/config_bank12.tcl)
FOOTPRINT_INPUTS := $(if $(SPEED_GRADE),flow/lib/footprint.tcl views/sram_subsystem.lef)
FOOTPRINT_INPUTS += $(if $(filter gated12,$(LAYOUT_PART)),flow/lib/footprint.tcl views/bank12/sram_subsystem.lef)
SDC_FILES := constraints/sram_subsystem.sdc $(foreach mode,func standby shift,constraints/$(mode)$(GRADE_SUFFIX).sdc) \
	/opt/signoff/sdc.tcl
FLOW_LIBRARY := flow/setup.tcl flow/config.tcl $(PART_SETTINGS) \
	flow/lib/domains.tcl flow/lib/scan.tcl

# Threads of gatesyn and laypnr, and the grade, stage folder and netlist that
# every laypnr session reads
NUM_CORES ?= 4
export NUM_CORES
export SPEED_GRADE
export LAYOUT_PART
export RESULTS_DIR := $(FLOW_DIR)
export SYNTH_NETLIST_FILES := $(NETLIST)
export SYNTH_DIR

# Synthesis, from a copy of the RTL that the equivalence check later reads
# too, so that both see the same sources while the RTL is being edited
$(SYNTH_DIR)/synth.inputs: design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl FORCE
	@$(write_stamp)

$(NETLIST): $(SYNTH_DIR)/synth.inputs
	rm -rf $(SYNTH_DIR)/src
	mkdir -p $(SYNTH_DIR)/src
	cp --parents $(RTL_FILES) $(SYNTH_DIR)/src
	printf '%s\n' $(addprefix $(SYNTH_DIR)/src/,$(RTL_FILES)) > $(SYNTH_DIR)/rtl.f
	SYNTH_SDC=constraints/func$(GRADE_SUFFIX).sdc gatesyn tools/synth.tcl $(SYNTH_DIR)/rtl.f $(SYNTH_DIR) 2>&1 \
		| tee $(SYNTH_DIR)/synth.log

# Floorplan, pins, scan flops and power grid
$(FLOW_DIR)/floorplan.inputs: $(NETLIST) $(SDC_FILES) $(FLOW_LIBRARY) flow/floorplan.tcl \
		flow/pins.tcl flow/scan_swap.tcl flow/grid.tcl $(if $(PART_SETTINGS),flow/spares.tcl) \
		$(FOOTPRINT_INPUTS) FORCE
	@$(write_stamp)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	laypnr -exit flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/floorplan.def: $(FLOW_DIR)/floorplan.odb ;

# Global placement, scan chains and legalization
$(FLOW_DIR)/global_place.inputs: $(FLOW_DIR)/floorplan.odb $(SDC_FILES) $(FLOW_LIBRARY) \
		flow/global_place.tcl flow/scan_stitch.tcl $(if $(PART_SETTINGS),flow/lib/spare_reach.tcl) FORCE
	@$(write_stamp)

$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.inputs
	laypnr -exit flow/global_place.tcl 2>&1 | tee $(FLOW_DIR)/global_place.log

$(FLOW_DIR)/global_place.def $(FLOW_DIR)/global_place.v: $(FLOW_DIR)/global_place.odb ;

# Constraints that match nothing, unconstrained endpoints, macros and supplies
# of the global placement, in each mode
$(FLOW_DIR)/global_place.check.inputs: $(FLOW_DIR)/global_place.odb $(SDC_FILES) $(FLOW_LIBRARY) \
		flow/check.tcl FORCE
	@$(write_stamp)

$(FLOW_DIR)/global_place.check: $(FLOW_DIR)/global_place.check.inputs
	for mode in func standby shift; do \
		STAGE=global_place MODE=$$mode laypnr -exit flow/check.tcl || exit 1; \
	done 2>&1 | tee $@

# The check must fail on a copy of the functional constraints with an input
# delay on a port that the design does not have
placement-check-selftest: $(FLOW_DIR)/global_place.odb
	@mkdir -p $(FLOW_DIR)/selftest
	@bad=$(FLOW_DIR)/selftest/bogus_port; \
	expected=$$(python3 tests/cases/placement_check_bad_sdc.py constraints/func.sdc $$bad.sdc) || exit 1; \
	CHECK_SDC=$$bad.sdc STAGE=global_place MODE=func laypnr -exit flow/check.tcl > $$bad.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -qxF -- "$$expected" $$bad.log; then \
		echo "selftest: bogus port was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: bogus port caught (exit $$status): $$(grep -xF -- "$$expected" $$bad.log)"

# The spare reach check of a grade with spares must stop on a copy of the
# global placement with one always-on cell moved far from its groups
spare-reach-selftest: $(FLOW_DIR)/global_place.odb
	@mkdir -p $(FLOW_DIR)/selftest
	@log=$(FLOW_DIR)/selftest/spare_reach.log; \
	DB=$(FLOW_DIR)/global_place.odb laypnr -exit tests/cases/spare_reach_far_cell.tcl > $$log 2>&1; \
	status=$$?; \
	name=$$(sed -n 's/^case: \(.*\) moved to the east edge$$/\1/p' $$log); \
	if [ $$status -eq 0 ] || [ -z "$$name" ] || ! grep -qF -- "within $$(sed -n 's/^set spare_reach_limit //p' $(PART_SETTINGS)) um, such as $$name" $$log; then \
		echo "selftest: the far cell was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: far cell caught (exit $$status): $$(grep 'have no spare group' $$log)"

.PHONY: placement-check-selftest spare-reach-selftest

# Placement, port buffers and repair
$(FLOW_DIR)/place.inputs: $(FLOW_DIR)/global_place.odb $(SDC_FILES) $(FLOW_LIBRARY) flow/place.tcl FORCE
	@$(write_stamp)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.inputs
	laypnr -exit flow/place.tcl 2>&1 | tee $(FLOW_DIR)/place.log

$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.odb ;

# Timing of a stage at the slow corner in the functional mode
$(FLOW_DIR)/%.timing.inputs: $(FLOW_DIR)/%.odb $(SDC_FILES) $(FLOW_LIBRARY) flow/report.tcl FORCE
	@$(write_stamp)

$(FLOW_DIR)/%.timing.rpt: $(FLOW_DIR)/%.timing.inputs
	STAGE=$* laypnr -exit flow/report.tcl 2>&1 | tee $@

# Equivalence of the global placement's netlist with the RTL, against the
# reference and stages of synthesis
$(FLOW_DIR)/eqcheck.inputs: $(FLOW_DIR)/global_place.v $(NETLIST) tools/eqcheck.sh tools/eqcheck.yaml FORCE
	@$(write_stamp)

EQUIVALENCE_LOG := $(FLOW_DIR)/eqcheck.log

$(EQUIVALENCE_LOG): $(FLOW_DIR)/eqcheck.inputs
	tools/eqcheck.sh $(FLOW_DIR)/global_place.v $(FLOW_DIR)/eqcheck $(NUM_CORES) 2>&1 | tee $@

.PRECIOUS: $(FLOW_DIR)/%.timing.inputs
