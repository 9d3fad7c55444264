# Clock-gated 12-bank part: the 12-bank part's sources with the clock gates
# of gating/rtl.patch, laid out in the 12-bank part's outline, pins and taps
# (flow/config_gated12.tcl) in a folder of its own. Any target of the root
# Makefile runs for the part as gated12-TARGET, for example make gated12-final.
GATED12_DIR := build/gated12
GATED12_SRC := $(GATED12_DIR)/src
GATED12_PATCHES := $(BANK12_PATCHES) gating/rtl.patch resets/rtl.patch resets/tb.patch isolation/rtl.patch \
	isolation/tb.patch
GATED12_SIGNOFF_CONFIG ?= signoff/sram_subsystem_12bank_gated.toml
gated12_vars = LAYOUT_PART=gated12 DESIGN_JSON=$(GATED12_DIR)/design.json SYNTH_DIR=$(GATED12_DIR)/synth \
	FLOW_DIR=$(GATED12_DIR)/flow ROUTE_DIR=$(GATED12_DIR)/route CHECKS_DIR=$(GATED12_DIR)/checks \
	HANDOFF_DIR=$(GATED12_DIR)/handoff SIGNOFF_CONFIG=$(GATED12_SIGNOFF_CONFIG) \
	SIGNOFF_TAPS=signoff/sram_subsystem_12bank.taps.toml \
	SIGNOFF_REPORT=build/signoff/sram_subsystem_12bank_gated/report.json HRESETN_CYCLES=22 RESET_PORT=u_cpu_port.ready

# Power targets in the script's workloads: 85% of release 1.7's 24.360 mW in
# traffic and half of its 16.798 mW always-on in idle standby
# (runs/power-baseline-12bank.rst)
GATED12_POWER_LIMITS := traffic,all,20.706 idle,always-on,8.399
POWER_LIMITS = $(if $(filter gated12,$(LAYOUT_PART)),$(GATED12_POWER_LIMITS))

gated12-%: $(GATED12_DIR)/design.json FORCE
	$(MAKE) --no-print-directory $* $(gated12_vars)

$(GATED12_DIR)/sources.inputs: $(ECO1_COPIED) $(GATED12_PATCHES) eco/eco1/eco1.mk gating/gating.mk FORCE
	@$(write_stamp)

# The 12-bank copy, made and checked for the bank count as the 12-bank
# part's is, with the gates on top
$(GATED12_DIR)/design.json: $(GATED12_DIR)/sources.inputs
	$(call patched_sources,$(GATED12_SRC),$(BANK12_PATCHES))
	sed -i 's/^\(  parameter int NUM_BANKS = \)14$$/\1$(BANK12_BANKS)/' $(GATED12_SRC)/rtl/sram_subsystem.sv
	test "$$(grep -c '^  parameter int NUM_BANKS = $(BANK12_BANKS)$$' $(GATED12_SRC)/rtl/sram_subsystem.sv)" = 1
	patch -p1 --forward --no-backup-if-mismatch -d $(GATED12_SRC) < gating/rtl.patch
	patch -p1 --forward --no-backup-if-mismatch -d $(GATED12_SRC) < resets/rtl.patch
	patch -p1 --forward --no-backup-if-mismatch -d $(GATED12_SRC) < resets/tb.patch
	patch -p1 --forward --no-backup-if-mismatch -d $(GATED12_SRC) < isolation/rtl.patch
	patch -p1 --forward --no-backup-if-mismatch -d $(GATED12_SRC) < isolation/tb.patch

gated12-sources: $(GATED12_DIR)/design.json

.PHONY: gated12-sources

include tools/gating.mk
include tools/reset_pulse.mk

# Committed abstract and models of the part (generated: a copy of its hand-off
# views)
gated12-views: gated12-handoff
	$(call copy_views,$(GATED12_DIR)/handoff,views/gated12)

# Layout picture of the part (generated; committed as
# doc/images/layout_gated12.png)
gated12-picture: $(GATED12_DIR)/route/final.def scripts/layout_picture.tcl
	PICTURE_DEF=$(GATED12_DIR)/route/final.def PICTURE_PNG=doc/images/layout_gated12.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit scripts/layout_picture.tcl

.PHONY: gated12-views gated12-picture

# Own checks on the part's final layout, as on the 12-bank part's, with the
# same ID (0x4D420C02)
gated12_gate_vars = GATE_DEF=$(GATED12_DIR)/route/final.def GATE_NETLIST=$(GATED12_DIR)/route/final.v \
	ID_REVISION=$(BANK12_ID_REVISION)

gated12-part-checks:
	$(call part_checks,gated12,$(GATED12_DIR),$(gated12_gate_vars))

# and the gating cases on its RTL and final netlist, and their mutants, the
# drain and power pulse cases on both, the port's mutants at an early iso_en,
# and the reset-domain check of the synthesis and final netlists
gated12-checks:
	@status=0; \
	$(MAKE) --no-print-directory gated12-part-checks || status=1; \
	$(MAKE) --no-print-directory gated12-gating-tests || status=1; \
	$(MAKE) --no-print-directory gated12-gating-tests-netlist GATE_NETLIST=$(GATED12_DIR)/route/final.v || status=1; \
	$(MAKE) --no-print-directory gated12-gating-mutants || status=1; \
	$(MAKE) --no-print-directory gated12-late-close-mutants || status=1; \
	$(MAKE) --no-print-directory gated12-reset-tests || status=1; \
	$(MAKE) --no-print-directory gated12-reset-tests-netlist GATE_NETLIST=$(GATED12_DIR)/route/final.v || status=1; \
	$(MAKE) --no-print-directory gated12-reset-domains || status=1; \
	$(MAKE) --no-print-directory gated12-reset-domains RESET_NETLIST=$(GATED12_DIR)/route/final.v \
		RESET_DIR=$(GATED12_DIR)/reset_domains_final || status=1; \
	$(MAKE) --no-print-directory reset-domains-selftest || status=1; \
	exit $$status

.PHONY: gated12-part-checks gated12-checks
