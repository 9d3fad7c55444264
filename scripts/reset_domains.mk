# Reset-domain crossings and timed reset releases of a gate-level netlist

RESET_NETLIST ?=
RESET_ACCEPTED ?= scripts/reset_crossings.toml
RESET_DIR ?= $(GATED12_DIR)/reset_domains
RESET_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
reset_domains = python3 scripts/reset_domains.py $(1) $(addprefix --liberty ,$(RESET_LIBERTY)) --accepted $(2) --report $(3)

# Without RESET_NETLIST the clock-gated part's synthesis is brought up to date
# and checked
gated12-reset-domains:
	@if [ -z "$(RESET_NETLIST)" ]; then $(MAKE) --no-print-directory gated12-synth || exit 1; fi
	@mkdir -p $(RESET_DIR)
	$(call reset_domains,$(or $(RESET_NETLIST),$(GATED12_DIR)/synth/sram_subsystem.v),$(RESET_ACCEPTED),$(RESET_DIR)/reset_domains.rpt) \
		2>&1 | tee $(RESET_DIR)/reset_domains.log

# The check must fail on the raw copy of the block with the crossing into the
# buffer, the buffer's release through the counter's clear and the clamped
# alive flag at hreadyout, and pass on the mended block
RESET_SELFTEST_DIR := build/reset_domains_selftest

reset-domains-selftest:
	@mkdir -p $(RESET_SELFTEST_DIR)
	@dir=$(RESET_SELFTEST_DIR); \
	cp tests/cases/reset_domains_mended.v $$dir/raw.v; \
	python3 tests/cases/reset_domains_raw.py $$dir/raw.v || exit 1; \
	$(call reset_domains,$$dir/raw.v,tests/cases/reset_domains.toml,$$dir/raw.rpt) > $$dir/raw.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qxF 'crossing: hresetn=0 -> u_port.buffer/D (count_q=1) from u_port.front' $$dir/raw.rpt \
		|| ! grep -qF 'release: u_port.buffer/RESET_B (hclk) released by u_reset.count (fall)' $$dir/raw.rpt \
		|| ! grep -qxF 'crossing: clamp alive -> u_port.hreadyout/D (hresetn=0) from g_clamp[1].u_clamp.u_cell' $$dir/raw.rpt \
		|| [ $$(grep -c '^crossing: \|^release: ' $$dir/raw.rpt) -ne 3 ]; then \
		echo "selftest: the raw block was not failed for its crossings and release (exit $$status, see $$dir/raw.log)"; exit 1; \
	fi; \
	echo "selftest: raw block failed (exit $$status): $$(tail -1 $$dir/raw.log)"; \
	$(call reset_domains,tests/cases/reset_domains_mended.v,tests/cases/reset_domains.toml,$$dir/mended.rpt) > $$dir/mended.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^reset domains: PASS' $$dir/mended.log; then \
		echo "selftest: the mended block did not pass (exit $$status, see $$dir/mended.log)"; exit 1; \
	fi; \
	echo "selftest: mended block passed: $$(tail -1 $$dir/mended.log)"

.PHONY: gated12-reset-domains reset-domains-selftest

# A copy of the part's sources with a planted reset fault (RESET_COPY holds
# it in src/), synthesized in its own folder and checked against the part's
# accepted list. The check's own exit status goes to reset_domains.exit.
RESET_COPY ?=

reset-domains-copy:
	@test -d "$(RESET_COPY)/src" || { echo "reset domains of a copy: no sources in $(RESET_COPY)/src"; exit 2; }
	@python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [f.replace(sys.argv[2], sys.argv[3] + "/src", 1) for f in design["files"]]; \
		json.dump(design, open(sys.argv[3] + "/design.json", "w"), indent=2)' \
		$(GATED12_DIR)/design.json $(GATED12_SRC) $(RESET_COPY)
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(RESET_COPY)/design.json SYNTH_DIR=$(RESET_COPY)/synth \
		LAYOUT_PART=gated12 > $(RESET_COPY)/synth.log 2>&1 \
		|| { echo "reset domains of a copy: synthesis failed ($(RESET_COPY)/synth.log)"; exit 2; }
	@rm -f $(RESET_COPY)/reset_domains.exit; status=0; \
	$(call reset_domains,$(RESET_COPY)/synth/sram_subsystem.v,$(RESET_ACCEPTED),$(RESET_COPY)/reset_domains.rpt) \
		> $(RESET_COPY)/reset_domains.log 2>&1 || status=$$?; \
	echo $$status > $(RESET_COPY)/reset_domains.exit; \
	exit $$status

.PHONY: reset-domains-copy

# Assertion of the front-end and drain resets through the flops that they
# clear, timed with the clear-to-Q arcs that the sign-off leaves out, on the
# part's final layout at the slow corner (setup) or the fast one (hold)
RESET_TIMING_CORNER ?= slow

gated12-reset-assertion-timing:
	@mkdir -p $(RESET_DIR)
	RESET_TIMING_CORNER=$(RESET_TIMING_CORNER) RESET_TIMING_DEF=$(GATED12_DIR)/route/final.def \
		RESET_TIMING_SPEF=$(GATED12_DIR)/route/final.$(RESET_TIMING_CORNER).spef NUM_CORES=$(NUM_CORES) \
		openroad -no_init -no_splash -exit scripts/reset_assertion_timing.tcl \
		2>&1 | tee $(RESET_DIR)/assertion_timing_$(RESET_TIMING_CORNER).log

.PHONY: gated12-reset-assertion-timing

# Longest paths from iso_en through the clamps, for the spread that the alive
# samples must cover (Power and isolation in the plan)
gated12-isolation-paths:
	@mkdir -p $(RESET_DIR)
	ISOLATION_DEF=$(GATED12_DIR)/route/final.def ISOLATION_SPEF=$(GATED12_DIR)/route/final.slow.spef \
		NUM_CORES=$(NUM_CORES) openroad -no_init -no_splash -exit scripts/isolation_paths.tcl \
		2>&1 | tee $(RESET_DIR)/isolation_paths.log

.PHONY: gated12-isolation-paths
