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

$(ECO2_ROUTE_DIR)/changed_nets.txt $(ECO2_ROUTE_DIR)/groups_used.tsv: $(ECO2_ROUTE_DIR)/patch.odb ;

eco2-synth: $(ECO2_NETLIST)

eco2-patch: $(ECO2_ROUTE_DIR)/patch.odb

.PHONY: eco2-start eco2-synth eco2-patch
