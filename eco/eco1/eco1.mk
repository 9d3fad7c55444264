# ECO 1: ECC_LOG keeps the first uncorrectable error. The patches in eco/eco1/
# apply to a copy of the release 1.2 sources under build/eco1/src, so that
# rtl/, tb/ and model/ stay those of the release.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch $(wildcard eco/eco1/tb.patch)
ECO1_COPIED := design.json $(RTL_FILES) $(wildcard tb/*) model/sram_model.py tests/test_sram_model.py

$(ECO1_DIR)/sources.inputs: $(ECO1_COPIED) $(ECO1_PATCHES) eco/eco1/sources.mk FORCE
	@$(write_stamp)

# Patched copy, and a design description that points at it
$(ECO1_DIR)/design.json: $(ECO1_DIR)/sources.inputs
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; \
		d = json.load(open("design.json")); src = sys.argv[1]; \
		d["files"] = [src + "/" + f for f in d["files"]]; \
		d["bench"]["files"] = [src + "/" + f for f in d["bench"]["files"]]; \
		d["bench"]["inc"] = [src + "/" + f for f in d["bench"]["inc"]]; \
		d["model"] = src + "/" + d["model"]; \
		json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO1_SRC) $@

ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

eco1-sources: $(ECO1_DIR)/design.json

# Reference model's own tests, on the patched model
eco1-model-test: $(ECO1_DIR)/design.json
	cd $(ECO1_SRC) && python3 -m unittest tests/test_sram_model.py

.PHONY: eco1-sources eco1-model-test
