# ECO 1: ECC_LOG keeps the first uncorrectable error. The patches in eco/eco1/
# apply to a copy of the release 1.2 sources under build/eco1/src, so that
# rtl/, tb/ and model/ stay those of the release.

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch $(wildcard eco/eco1/tb.patch)
ECO1_BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO1_COPIED := design.json $(ECO1_BASE_RTL) $(wildcard tb/*) model/sram_model.py tests/test_sram_model.py

$(ECO1_DIR)/sources.inputs: $(ECO1_COPIED) $(ECO1_PATCHES) eco/eco1/eco1.mk FORCE
	@$(write_stamp)

# Patched copy of the sources in folder $(1), with the patches $(2) applied in
# turn, and a design description that points at it, with the extra settings
# $(3) (Python statements on its dictionary d)
define patched_sources
rm -rf $(1)
mkdir -p $(1)
cp --parents $(ECO1_COPIED) $(1)
for patch in $(2); do \
	patch -p1 --forward --no-backup-if-mismatch -d $(1) < $$patch || exit 1; \
done
python3 -c 'import json, sys; \
	d = json.load(open("design.json")); src = sys.argv[1]; \
	d["files"] = [src + "/" + f for f in d["files"]]; \
	d["bench"]["files"] = [src + "/" + f for f in d["bench"]["files"]]; \
	d["bench"]["inc"] = [src + "/" + f for f in d["bench"]["inc"]]; \
	d["model"] = src + "/" + d["model"]; $(3) \
	json.dump(d, open(sys.argv[2], "w"), indent=2)' $(1) $@
endef

$(ECO1_DIR)/design.json: $(ECO1_DIR)/sources.inputs
	$(call patched_sources,$(ECO1_SRC),$(ECO1_PATCHES))

ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(ECO1_BASE_RTL))

eco1-sources: $(ECO1_DIR)/design.json

# Reference model's own tests, on the patched model
eco1-model-test: $(ECO1_DIR)/design.json
	cd $(ECO1_SRC) && python3 -m unittest tests/test_sram_model.py

.PHONY: eco1-sources eco1-model-test

# Hand-off views of the ECO layout, built and read back by the same rules as
# release 1.2's, in a folder of their own
ECO1_ROUTE := $(ECO1_DIR)/route
ECO1_HANDOFF := $(ECO1_DIR)/handoff
eco1_views_env = ROUTE_DIR=$(ECO1_ROUTE) HANDOFF_DIR=$(ECO1_HANDOFF) \
	SIGNOFF_CONFIG=signoff/sram_subsystem_eco1.toml SIGNOFF_REPORT=build/signoff/sram_subsystem_eco1/report.json

eco1-handoff: eco1
	$(MAKE) --no-print-directory handoff $(eco1_views_env)

# Committed abstract and models of release 1.3 (generated: a copy of the
# ECO's hand-off views). The abstract keeps release 1.2's outline and pins,
# which the footprint check holds, and only its obstructions follow the new
# wires.
eco1-views: eco1-handoff
	$(call copy_views,$(ECO1_HANDOFF),views/eco1)

# After the ECO's sign-off run: its views against the run's figures and GDS
eco1-handoff-signoff:
	$(MAKE) --no-print-directory handoff-timing-signoff handoff-gds-signoff $(eco1_views_env)

# Own checks on the ECO layout: scan shift, four-state isolation and reset,
# the repair proof, insertion delay, region utilization, the floorplan rules
# of the routed stage, and the self-tests of the patch's guard and of the
# fill restore
ECO1_CHECKS := $(ECO1_DIR)/checks

eco1-checks:
	@status=0; \
	$(MAKE) --no-print-directory gate-checks CHECKS_DIR=$(ECO1_CHECKS) GATE_DEF=$(ECO1_ROUTE)/final.def \
		GATE_NETLIST=$(ECO1_ROUTE)/final.v || status=1; \
	$(MAKE) --no-print-directory eco1-insertion-delay || status=1; \
	python3 scripts/region_utilization.py $(ROUTE_DIR)/final.def $(ECO1_ROUTE)/final.def || status=1; \
	$(MAKE) --no-print-directory eco1-floorplan eco1-floorplan-selftest || status=1; \
	$(MAKE) --no-print-directory eco1-patch-selftest eco1-fill-selftest || status=1; \
	exit $$status

ECO1_ROUTED_DEF ?= $(ECO1_ROUTE)/final.def

eco1-floorplan:
	@mkdir -p $(ECO1_CHECKS)
	python3 scripts/check_floorplan.py --stage routed $(FLOW_DIR)/floorplan.def $(ECO1_ROUTED_DEF) 2>&1 \
		| tee $(ECO1_CHECKS)/floorplan.log

# The target must fail on a copy of the ECO layout with one macro mirrored
eco1-floorplan-selftest:
	@mkdir -p $(ECO1_CHECKS)/selftest
	@bad=$(ECO1_CHECKS)/selftest/mirrored_macro; \
	expected=$$(python3 tests/cases/check_floorplan_bad_def.py mirrored_macro $(ECO1_ROUTE)/final.def $$bad.def) || exit 1; \
	$(MAKE) --no-print-directory eco1-floorplan ECO1_ROUTED_DEF=$$bad.def ECO1_CHECKS=$(ECO1_CHECKS)/selftest \
		> $$bad.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -qF -- "$$expected" $$bad.log; then \
		echo "selftest: the mirrored macro in the ECO layout was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: mirrored macro in the ECO layout caught (exit $$status): $$(grep -F -- "$$expected" $$bad.log)"; \
	rm -f $$bad.def

.PHONY: eco1-handoff eco1-views eco1-handoff-signoff eco1-checks eco1-floorplan eco1-floorplan-selftest

# The ECO starts from release 1.2's layout exactly: its rebuilt DEF and GDS
# must carry the release's sha256
eco1-start: $(ROUTE_DIR)/final.def $(ROUTE_DIR)/final.gds
	sha256sum --check eco/eco1/start.sha256

.PHONY: eco1-start
