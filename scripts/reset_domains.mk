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

.PHONY: gated12-reset-domains
