# GDS XOR between two layouts, with the base layers held to the boxes of
# ALLOWED (lines of x1 y1 x2 y2 in um), and the boxes of an ECO from its DEFs

PYTHON_EXE ?= python3
XOR_DIR := build/xor
XOR_THREADS := 4
XOR_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

gds-xor:
	@if [ -z "$(OLD)" ] || [ -z "$(NEW)" ]; then echo "gds-xor: set OLD and NEW"; exit 2; fi
	@mkdir -p $(XOR_DIR)
	$(PYTHON_EXE) scripts/gds_xor.py $(OLD) $(NEW) $(if $(ALLOWED),--allowed $(ALLOWED)) \
		--threads $(XOR_THREADS) 2>&1 | tee $(XOR_DIR)/gds_xor.log

# Cells that are new, gone, moved or resized between OLD_DEF and NEW_DEF, with
# a margin of 1 um, as the boxes file ALLOWED
gds-xor-boxes:
	@if [ -z "$(OLD_DEF)" ] || [ -z "$(NEW_DEF)" ] || [ -z "$(ALLOWED)" ]; then \
		echo "gds-xor-boxes: set OLD_DEF, NEW_DEF and ALLOWED"; exit 2; fi
	python3 scripts/eco_boxes.py $(OLD_DEF) $(NEW_DEF) $(addprefix --lef ,$(XOR_LEFS)) -o $(ALLOWED)

# The XOR must fail on a copy of the GDS with an Activ rectangle far from the
# allowed box, name that rectangle, and pass over the one inside the box
XOR_SELFTEST_GDS ?= build/route/final.gds
gds-xor-selftest: $(XOR_SELFTEST_GDS)
	@mkdir -p $(XOR_DIR)/selftest
	@bad=$(XOR_DIR)/selftest/added_activ; \
	expected=$$($(PYTHON_EXE) tests/cases/gds_xor_bad_gds.py $< $$bad.gds $$bad.boxes) || exit 1; \
	$(PYTHON_EXE) scripts/gds_xor.py $< $$bad.gds --allowed $$bad.boxes --threads $(XOR_THREADS) > $$bad.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep '^outside:' $$bad.log | grep -qF -- "$$expected" \
		|| [ $$(grep -c '^outside:' $$bad.log) -ne 1 ]; then \
		echo "selftest: Activ rectangle outside the allowed box was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: Activ rectangle outside the allowed box caught: $$(grep '^outside:' $$bad.log)"

.PHONY: gds-xor gds-xor-boxes gds-xor-selftest
