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
