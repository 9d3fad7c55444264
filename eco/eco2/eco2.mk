# ECO 2 of the 150 MHz part: the overrun interrupt and ID revision 0x02. Its
# patches go on top of ECO 1's in a copy of the release sources under
# build/eco2/src, so that rtl/, tb/, model/ and eco/eco1/ stay as they are.

ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2/rtl.patch $(wildcard eco/eco2/model.patch eco/eco2/tb.patch)

$(ECO2_DIR)/sources.inputs: $(ECO1_COPIED) $(ECO2_PATCHES) eco/eco2/eco2.mk FORCE
	@$(write_stamp)

# Patched copy, with the grade's constraints as the flow's
$(ECO2_DIR)/design.json: $(ECO2_DIR)/sources.inputs
	$(call patched_sources,$(ECO2_SRC),$(ECO2_PATCHES),d["flow"]["sdc"] = ["constraints/func_150.sdc"];)

ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(ECO1_BASE_RTL))

eco2-sources: $(ECO2_DIR)/design.json

# Reference model's own tests, on the patched model
eco2-model-test: $(ECO2_DIR)/design.json
	cd $(ECO2_SRC) && python3 -m unittest tests/test_sram_model.py

.PHONY: eco2-sources eco2-model-test

# Hand-off views of the ECO layout, built and read back by the rules of the
# grade's, in a folder of their own
ECO2_ROUTE := $(ECO2_DIR)/route
ECO2_HANDOFF := $(ECO2_DIR)/handoff
eco2_views_env = $(grade150_vars) ROUTE_DIR=$(ECO2_ROUTE) HANDOFF_DIR=$(ECO2_HANDOFF) \
	CHECKS_DIR=$(ECO2_DIR)/checks SIGNOFF_CONFIG=signoff/sram_subsystem_150_eco2.toml \
	SIGNOFF_REPORT=build/signoff/sram_subsystem_150_eco2/report.json

eco2-handoff: eco2
	$(MAKE) --no-print-directory handoff $(eco2_views_env)

# Committed abstract and models of release 1.5 (generated: a copy of the
# ECO's hand-off views)
eco2-views: eco2-handoff
	$(call copy_views,$(ECO2_HANDOFF),views/eco2)

# After the ECO's sign-off run: its views against the run's figures and GDS
eco2-handoff-signoff:
	$(MAKE) --no-print-directory handoff-timing-signoff handoff-gds-signoff $(eco2_views_env)

.PHONY: eco2-handoff eco2-views eco2-handoff-signoff

# GDS XOR against the grade's: no base layer may change anywhere, and the
# layers that do are the masks of the revision
eco2-xor: $(ECO2_ROUTE)/final.gds
	@mkdir -p $(ECO2_DIR)/xor
	$(PYTHON_EXE) scripts/gds_xor.py build/grade150/route/final.gds $(ECO2_ROUTE)/final.gds \
		--threads $(XOR_THREADS) 2>&1 | tee $(ECO2_DIR)/xor/gds_xor.log

.PHONY: eco2-xor

# Floorplan and scan rules of the routed stage on the ECO layout, against the
# grade's floorplan, with the spare cells that the patch used taken as part
# of the design
ECO2_CHECKS := $(ECO2_DIR)/checks
ECO2_USED_SPARES := $(ECO2_DIR)/route/used_spares.txt
eco2_floorplan_vars = FLOW_DIR=$(GRADE150_DIR)/flow ROUTED_DEF=$(ECO2_DIR)/route/final.def \
	ROUTED_SELFTEST_DIR=$(ECO2_CHECKS)/selftest USED_SPARES=$(ECO2_USED_SPARES)

eco2-floorplan:
	@mkdir -p $(ECO2_CHECKS)
	$(MAKE) --no-print-directory routed-floorplan $(eco2_floorplan_vars) 2>&1 | tee $(ECO2_CHECKS)/floorplan.log

eco2-floorplan-selftest:
	@$(MAKE) --no-print-directory routed-floorplan-selftest $(eco2_floorplan_vars)

.PHONY: eco2-floorplan eco2-floorplan-selftest

# Picture of the changed area, with the changed nets highlighted over the
# logic band (generated; committed as doc/images/eco2_change.png)
eco2-picture: $(ECO2_ROUTE)/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$(ECO2_ROUTE)/final.def PICTURE_PNG=doc/images/eco2_change.png PICTURE_AREA="60 940 760 1220" \
		PICTURE_NETS=$(ECO2_ROUTE)/changed_nets.txt QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init scripts/layout_picture.tcl -exit

.PHONY: eco2-picture
