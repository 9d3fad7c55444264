# Hand-off views of the routed block, by OpenROAD and OpenSTA. The root
# Makefile includes this file after tools/layout_back.mk.

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func standby shift
HANDOFF_LAYOUT := $(ROUTE_DIR)/final.def $(ROUTE_DIR)/final.gds
HANDOFF_SESSION := flow/handoff/session.tcl
READBACK_DIR := $(HANDOFF_DIR)/readback
# Threads of each timer session. Sessions run side by side under make -j.
HANDOFF_THREADS := 2
SIGNOFF_CONFIG := signoff/sram_subsystem.toml
# Supply taps of the outline, from a file that holds them directly. A part of
# another size gives its own.
SIGNOFF_TAPS := signoff/sram_subsystem.taps.toml
handoff_env = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(ROUTE_DIR)/final.def

# The views follow the final layout as it stands, so that they never start a
# new layout run. Only where its files are missing do the layout stages run.
$(HANDOFF_DIR)/layout.inputs: FORCE
	@if ! ls $(HANDOFF_LAYOUT) > /dev/null 2>&1; then $(MAKE) final gds; fi
	@mkdir -p $(@D); sha256sum $(HANDOFF_LAYOUT) > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS with the macros merged
$(HANDOFF_DIR)/sram_subsystem.gds: $(HANDOFF_DIR)/layout.inputs
	cp $(ROUTE_DIR)/final.gds $@

# Netlists, nominal parasitics and the raw abstract
$(HANDOFF_DIR)/sram_subsystem.v $(HANDOFF_DIR)/sram_subsystem.pg.v $(HANDOFF_DIR)/abstract.raw.lef \
		$(HANDOFF_DIR)/nominal.spef &: $(HANDOFF_DIR)/layout.inputs flow/handoff/export.tcl
	$(handoff_env) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/export.tcl 2>&1 \
		| tee $(HANDOFF_DIR)/export.log

# Parasitics of each corner. The extraction rules are nominal, and sign-off
# takes max and min RC as their capacitance times 1.12 and 0.88.
spef_scale_slow_1p08V_125C := 1.12
spef_scale_typ_1p20V_25C := 1
spef_scale_fast_1p32V_m40C := 0.88

$(HANDOFF_DIR)/sram_subsystem_%.spef: $(HANDOFF_DIR)/nominal.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(spef_scale_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(spef_scale_$*) PF$$' $@

HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sram_subsystem_$(corner).spef)

# Each mode's constraints as the timer holds them at one corner, with the
# clock arrivals that its port delays refer to
$(HANDOFF_DIR)/sdc/%.arrivals: $(HANDOFF_SPEF) $(SDC_FILES) $(HANDOFF_SESSION) flow/handoff/constraints.tcl \
		flow/handoff/port_timing.tcl
	@mkdir -p $(@D)
	$(handoff_env) HANDOFF_MODE=$(word 1,$(subst ., ,$*)) HANDOFF_CORNER=$(word 2,$(subst ., ,$*)) \
		openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/constraints.tcl > $(HANDOFF_DIR)/sdc/$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/sdc/$*.log; exit 1; }

# One SDC for each mode and corner, since the register that the budgets
# refer to, and its arrival, differ between corners
define handoff_sdc
$(HANDOFF_DIR)/sram_subsystem_$(1)_$(2).sdc: $(HANDOFF_DIR)/sdc/$(1).$(2).arrivals flow/handoff/standalone_sdc.py
	python3 flow/handoff/standalone_sdc.py $(1) $(2) $(HANDOFF_DIR) $(ROUTE_DIR)/final.def
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))
HANDOFF_PAIRS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SDC := $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_DIR)/sram_subsystem_$(pair).sdc)

# Liberty models of each mode and corner, each written in a session of its
# own. The writer's plain model is read on a top of its own under the
# hand-off constraints, and the early and late models take the derated
# netlist's figures of each arc over the plain model's, at each clock point
# of flow/handoff/port_timing.tcl. Clock-to-output arcs are also timed at
# these output loads (pF), each in a session of its own, and every model is
# read back at each clock point and load.
MODEL_LOADS := 0.0 0.03 0.1 0.3

# The models of a new part also follow the edge at the data inputs, tabled at
# these data points besides the constraints' own driver, and carry the
# assertion of trstn as an arc of its own where the constraints bound it by a
# max delay alone. The models of releases 1.2 to
# 1.4 stay as released, so the data edge follows the sign-off configuration
# that each part's make call sets. Each data point is timed in sessions of
# its own, on the inputs alone, which run side by side under make -j.
RELEASED_MODELS := signoff/sram_subsystem.toml signoff/sram_subsystem_eco1.toml signoff/sram_subsystem_150.toml
MODEL_DATA_EDGE := $(if $(filter $(RELEASED_MODELS),$(SIGNOFF_CONFIG)),,yes)
MODEL_DATA_POINTS := $(if $(MODEL_DATA_EDGE),limit sg13g2_buf_1 sg13g2_buf_2)
MODEL_ASSERTION := $(if $(MODEL_DATA_EDGE),trstn)
# iso_en also reaches scan_out[4] to scan_out[6] through combinational arcs,
# which keep the constraints' driver, so its setup at another data point is
# reported as open.
MODEL_UNTABLED := $(if $(MODEL_DATA_EDGE),iso_en)
model_env = HANDOFF_DATA_POINTS="$(MODEL_DATA_POINTS)" HANDOFF_ASSERTION=$(MODEL_ASSERTION) \
	HANDOFF_UNTABLED="$(MODEL_UNTABLED)"
data_files = $(foreach point,$(MODEL_DATA_POINTS),$(1).data_$(point).$(2))

define timing_model
$(HANDOFF_DIR)/model/$(1)_$(2).raw.lib: $(HANDOFF_DIR)/sram_subsystem_$(1)_$(2).sdc \
		$(HANDOFF_DIR)/sram_subsystem_$(2).spef $(READBACK_DIR)/netlist_$(1).$(2).log $(HANDOFF_SESSION) \
		flow/handoff/timing_model.tcl flow/handoff/port_timing.tcl
	@mkdir -p $$(@D)
	$(handoff_env) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
		flow/handoff/timing_model.tcl > $(HANDOFF_DIR)/model/$(1)_$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/model/$(1)_$(2).log; exit 1; }

$(HANDOFF_DIR)/model/$(1)_$(2).plain.figures: $(HANDOFF_DIR)/model/$(1)_$(2).raw.lib \
		flow/handoff/readback_model.tcl flow/handoff/port_timing.tcl
	$(model_env) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODEL_STAGE=plain \
		sta -no_init -no_splash -exit flow/handoff/readback_model.tcl > $(HANDOFF_DIR)/model/$(1)_$(2).plain.log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/model/$(1)_$(2).plain.log; exit 1; }

$(foreach load,$(MODEL_LOADS),$(READBACK_DIR)/netlist_$(1).$(2).load_$(load).figures): \
		$(READBACK_DIR)/netlist_$(1).$(2).load_%.figures: $(READBACK_DIR)/netlist_$(1).$(2).log \
		flow/handoff/readback_netlist.tcl flow/handoff/port_timing.tcl
	$(model_env) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LOAD=$$* \
		sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/readback_netlist.tcl > $$@.log 2>&1 \
		|| { tail -20 $$@.log; exit 1; }

$(foreach load,$(MODEL_LOADS),$(HANDOFF_DIR)/model/$(1)_$(2).plain.load_$(load).figures): \
		$(HANDOFF_DIR)/model/$(1)_$(2).plain.load_%.figures: $(HANDOFF_DIR)/model/$(1)_$(2).plain.figures
	$(model_env) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODEL_STAGE=plain HANDOFF_LOAD=$$* \
		sta -no_init -no_splash -exit flow/handoff/readback_model.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(HANDOFF_DIR)/sram_subsystem_$(1)_$(2)_early.lib $(HANDOFF_DIR)/sram_subsystem_$(1)_$(2)_late.lib &: \
		$(HANDOFF_DIR)/model/$(1)_$(2).plain.figures flow/handoff/liberty_model.py \
		$(foreach load,$(MODEL_LOADS),$(READBACK_DIR)/netlist_$(1).$(2).load_$(load).figures \
			$(HANDOFF_DIR)/model/$(1)_$(2).plain.load_$(load).figures) \
		$(call data_files,$(READBACK_DIR)/netlist_$(1).$(2),figures) $(call data_files,$(HANDOFF_DIR)/model/$(1)_$(2).plain,figures)
	python3 flow/handoff/liberty_model.py $(1) $(2) $(HANDOFF_DIR) $(ROUTE_DIR)/final.def \
		> $(HANDOFF_DIR)/model/$(1)_$(2).edit.log || { cat $(HANDOFF_DIR)/model/$(1)_$(2).edit.log; exit 1; }

$(foreach load,$(MODEL_LOADS),$(READBACK_DIR)/model_$(1).$(2).load_$(load).points): \
		$(READBACK_DIR)/model_$(1).$(2).load_%.points: $(HANDOFF_DIR)/sram_subsystem_$(1)_$(2)_early.lib \
		flow/handoff/readback_model.tcl flow/handoff/port_timing.tcl
	$(model_env) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODEL_STAGE=final HANDOFF_LOAD=$$* \
		sta -no_init -no_splash -exit flow/handoff/readback_model.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(READBACK_DIR)/model_$(1).$(2).log: $(HANDOFF_DIR)/sram_subsystem_$(1)_$(2)_early.lib \
		$(READBACK_DIR)/netlist_$(1).$(2).log flow/handoff/readback_model.tcl flow/handoff/port_timing.tcl \
		flow/handoff/compare_ports.py $(foreach load,$(MODEL_LOADS),$(READBACK_DIR)/netlist_$(1).$(2).load_$(load).figures \
			$(READBACK_DIR)/model_$(1).$(2).load_$(load).points) \
		$(call data_files,$(READBACK_DIR)/netlist_$(1).$(2),figures) $(call data_files,$(READBACK_DIR)/model_$(1).$(2),points)
	$(model_env) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODEL_STAGE=final \
		sta -no_init -no_splash -exit flow/handoff/readback_model.tcl > $$@.new 2>&1 || { cat $$@.new; exit 1; }
	$(model_env) python3 flow/handoff/compare_ports.py model $$(call point_files,netlist_$(1).$(2)) \
		$$(call point_files,model_$(1).$(2)) "$(1) $(2)" >> $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
endef

# Sessions of a data point: the netlist, the plain model and the model, each
# on the inputs alone at every clock point
define data_point_model
$(READBACK_DIR)/netlist_$(1).$(2).data_$(3).figures: $(READBACK_DIR)/netlist_$(1).$(2).log \
		flow/handoff/readback_netlist.tcl flow/handoff/port_timing.tcl
	$(model_env) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DATA_POINT=$(3) \
		sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/readback_netlist.tcl > $$@.log 2>&1 \
		|| { tail -20 $$@.log; exit 1; }

$(HANDOFF_DIR)/model/$(1)_$(2).plain.data_$(3).figures: $(HANDOFF_DIR)/model/$(1)_$(2).plain.figures
	$(model_env) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODEL_STAGE=plain \
		HANDOFF_DATA_POINT=$(3) sta -no_init -no_splash -exit flow/handoff/readback_model.tcl > $$@.log 2>&1 \
		|| { tail -20 $$@.log; exit 1; }

$(READBACK_DIR)/model_$(1).$(2).data_$(3).points: $(HANDOFF_DIR)/sram_subsystem_$(1)_$(2)_early.lib \
		flow/handoff/readback_model.tcl flow/handoff/port_timing.tcl
	$(model_env) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODEL_STAGE=final \
		HANDOFF_DATA_POINT=$(3) sta -no_init -no_splash -exit flow/handoff/readback_model.tcl > $$@.log 2>&1 \
		|| { tail -20 $$@.log; exit 1; }
endef

# Port slacks of one view at every clock point and load, as compare_ports.py takes them
empty :=
space := $(empty) $(empty)
comma := ,
point_files = $(subst $(space),$(comma),$(strip $(READBACK_DIR)/$(1).points \
	$(foreach load,$(MODEL_LOADS),$(READBACK_DIR)/$(1).load_$(load).points) \
	$(call data_files,$(READBACK_DIR)/$(1),points)))

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach point,$(MODEL_DATA_POINTS), \
	$(eval $(call data_point_model,$(mode),$(corner),$(point))))))
HANDOFF_MODELS := $(foreach pair,$(HANDOFF_PAIRS),$(HANDOFF_DIR)/sram_subsystem_$(pair)_early.lib \
	$(HANDOFF_DIR)/sram_subsystem_$(pair)_late.lib)

# Antenna areas at the signal pins, counted on the routed netlist
$(HANDOFF_DIR)/antenna.tsv: $(HANDOFF_DIR)/layout.inputs flow/handoff/antenna_pins.py
	$(handoff_env) openroad -python -no_init -no_splash -exit flow/handoff/antenna_pins.py

# Abstract with its supply pins under the taps of the sign-off configuration,
# and the antenna areas on its signal pins
$(HANDOFF_DIR)/sram_subsystem.lef: $(HANDOFF_DIR)/abstract.raw.lef $(SIGNOFF_TAPS) \
		flow/handoff/supply_pins.py $(HANDOFF_DIR)/antenna.tsv
	python3 flow/handoff/supply_pins.py $< $(SIGNOFF_TAPS) $@ $(ROUTE_DIR)/final.def $(HANDOFF_DIR)/antenna.tsv

# The constraints' power intent, with PD_SW written out as the netlist cells
# that the layout powers from VDD_SW, since the netlist has no u_switched
$(HANDOFF_DIR)/sram_subsystem.upf: constraints/sram_subsystem.upf $(HANDOFF_DIR)/sram_subsystem.v \
		$(HANDOFF_DIR)/layout.inputs flow/handoff/handoff_upf.tcl
	$(handoff_env) UPF_SOURCE=$< openroad -no_init -no_splash -exit flow/handoff/handoff_upf.tcl \
		> $(HANDOFF_DIR)/upf.log 2>&1 || { tail -20 $(HANDOFF_DIR)/upf.log; exit 1; }
	@grep '^handoff_upf:' $(HANDOFF_DIR)/upf.log

HANDOFF_VIEWS := $(HANDOFF_DIR)/sram_subsystem.gds $(HANDOFF_DIR)/sram_subsystem.lef $(HANDOFF_MODELS) \
	$(HANDOFF_DIR)/sram_subsystem.v $(HANDOFF_DIR)/sram_subsystem.pg.v $(HANDOFF_SPEF) $(HANDOFF_SDC) \
	$(HANDOFF_DIR)/sram_subsystem.upf

# Each view read back in a fresh session: the abstract by the router, the
# rest by the timer

$(READBACK_DIR)/lef.log: $(HANDOFF_DIR)/sram_subsystem.lef flow/handoff/readback_lef.tcl
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF_DIR) openroad -no_init -no_splash -exit flow/handoff/readback_lef.tcl > $@.new 2>&1 \
		|| { cat $@.new; exit 1; }
	mv $@.new $@

define netlist_readback
$(READBACK_DIR)/netlist_$(1).$(2).log: $(HANDOFF_DIR)/sram_subsystem.v $(HANDOFF_DIR)/sram_subsystem_$(2).spef \
		$(HANDOFF_DIR)/sram_subsystem_$(1)_$(2).sdc flow/handoff/readback_netlist.tcl flow/handoff/port_timing.tcl \
		flow/handoff/compare_ports.py
	@mkdir -p $$(@D)
	$(model_env) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
		sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/readback_netlist.tcl > $$@.new 2>&1 \
		|| { cat $$@.new; exit 1; }
	python3 flow/handoff/compare_ports.py constraints $(HANDOFF_DIR)/sdc/$(1).$(2).ports $(READBACK_DIR)/netlist_$(1).$(2).ports \
		"$(1) $(2)" $(HANDOFF_DIR)/sdc/$(1).$(2).log $$@.new >> $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call netlist_readback,$(mode),$(corner)))))

$(READBACK_DIR)/netlist_pg.log: $(HANDOFF_DIR)/sram_subsystem.pg.v flow/handoff/readback_pg.tcl
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF_DIR) sta -no_init -no_splash -exit flow/handoff/readback_pg.tcl > $@.new 2>&1 \
		|| { cat $@.new; exit 1; }
	mv $@.new $@

HANDOFF_READBACK := $(READBACK_DIR)/lef.log $(READBACK_DIR)/netlist_pg.log \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(READBACK_DIR)/netlist_$(mode).$(corner).log \
		$(READBACK_DIR)/model_$(mode).$(corner).log))

# Antennas, GDS and UPF read back. The GDS must be the file that sign-off's
# DRC and LVS read, and KLayout reads it with the kit's layer numbers.
$(READBACK_DIR)/antenna.log: $(HANDOFF_DIR)/sram_subsystem.lef $(HANDOFF_DIR)/antenna.tsv flow/handoff/readback_antenna.py
	@mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF_DIR) openroad -python -no_init -no_splash -exit flow/handoff/readback_antenna.py > $@.new 2>&1 \
		|| { cat $@.new; exit 1; }
	mv $@.new $@

$(READBACK_DIR)/gds.log: $(HANDOFF_DIR)/sram_subsystem.gds $(HANDOFF_DIR)/layout.inputs $(HANDOFF_DIR)/sram_subsystem.lef \
		$(SIGNOFF_CONFIG) flow/handoff/readback_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/readback_gds.py $< $(SIGNOFF_CONFIG) $(HANDOFF_DIR)/sram_subsystem.lef \
		$(ROUTE_DIR)/final.def > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(READBACK_DIR)/upf.log: $(HANDOFF_DIR)/sram_subsystem.upf $(HANDOFF_DIR)/sram_subsystem.v $(HANDOFF_DIR)/sram_subsystem.lef \
		$(HANDOFF_DIR)/layout.inputs flow/handoff/readback_upf.tcl
	@mkdir -p $(@D)
	$(handoff_env) openroad -no_init -no_splash -exit flow/handoff/readback_upf.tcl > $@.new 2>&1 \
		|| { cat $@.new; exit 1; }
	mv $@.new $@

HANDOFF_READBACK += $(READBACK_DIR)/antenna.log $(READBACK_DIR)/gds.log $(READBACK_DIR)/upf.log

# The block must stay a drop-in for release 1.1: the same outline and the
# same pins, supplies included, on the same layers and shapes. A part of
# another size has an outline of its own and skips this check, except the
# clock-gated 12-bank part, which must be a drop-in for release 1.7's.
FOOTPRINT := $(if $(LAYOUT_PART),,tests/cases/footprint_release_1_1.txt)
FOOTPRINT += $(if $(filter gated12,$(LAYOUT_PART)),tests/cases/footprint_12bank_release_1_7.txt)
FOOTPRINT := $(strip $(FOOTPRINT))
$(READBACK_DIR)/footprint.log: $(HANDOFF_DIR)/sram_subsystem.lef $(FOOTPRINT) flow/handoff/footprint.py
	@mkdir -p $(@D)
	python3 flow/handoff/footprint.py check $< $(FOOTPRINT) > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

HANDOFF_READBACK += $(if $(FOOTPRINT),$(READBACK_DIR)/footprint.log)

# After a sign-off run: the hand-off GDS against the sha256 that the run's
# report gives for the GDS it read
SIGNOFF_REPORT ?= build/signoff/sram_subsystem/report.json
handoff-gds-signoff: $(HANDOFF_DIR)/sram_subsystem.gds $(HANDOFF_DIR)/sram_subsystem.lef
	$(PYTHON_EXE) flow/handoff/readback_gds.py $< $(SIGNOFF_CONFIG) $(HANDOFF_DIR)/sram_subsystem.lef \
		$(ROUTE_DIR)/final.def $(SIGNOFF_REPORT)

# Each read-back and the antenna step must refuse a doctored input, with the
# miss that its case names
selftest_caught = status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF -- "$$expected" $$bad.log; then \
		echo "selftest: $(1) was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: $(1) caught: $$(grep -F -- "$$expected" $$bad.log | head -1 | cut -c1-200)"

handoff-readback-selftest: $(HANDOFF_DIR)/abstract.raw.lef $(HANDOFF_DIR)/antenna.tsv $(HANDOFF_DIR)/sram_subsystem.lef \
		$(HANDOFF_DIR)/sram_subsystem.gds $(HANDOFF_DIR)/sram_subsystem.upf $(HANDOFF_DIR)/sram_subsystem.v $(FOOTPRINT)
	@mkdir -p $(HANDOFF_DIR)/selftest
	@bad=$(HANDOFF_DIR)/selftest/bad_antenna_table; \
	expected=$$(python3 tests/cases/handoff_bad_antenna.py table $(HANDOFF_DIR)/antenna.tsv $$bad.tsv) || exit 1; \
	python3 flow/handoff/supply_pins.py $< $(SIGNOFF_TAPS) $$bad.lef $(ROUTE_DIR)/final.def $$bad.tsv > $$bad.log 2>&1; \
	$(call selftest_caught,input without an antenna area)
	@bad=$(HANDOFF_DIR)/selftest/bad_antenna; \
	expected=$$(python3 tests/cases/handoff_bad_antenna.py lef $(HANDOFF_DIR)/sram_subsystem.lef $$bad.lef) || exit 1; \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEF=$$bad.lef openroad -python -no_init -no_splash -exit flow/handoff/readback_antenna.py \
		> $$bad.log 2>&1; \
	$(call selftest_caught,abstract pin without an antenna value)
	@bad=$(HANDOFF_DIR)/selftest/bad_top_metal2; \
	expected=$$($(PYTHON_EXE) tests/cases/handoff_bad_gds.py $(HANDOFF_DIR)/sram_subsystem.gds $$bad.gds) || exit 1; \
	$(PYTHON_EXE) flow/handoff/readback_gds.py $$bad.gds $(SIGNOFF_CONFIG) $(HANDOFF_DIR)/sram_subsystem.lef \
		$(ROUTE_DIR)/final.def > $$bad.log 2>&1; \
	$(call selftest_caught,GDS shape on TopMetal2); \
	rm -f $$bad.gds
	@bad=$(HANDOFF_DIR)/selftest/bad_supply; \
	expected=$$(python3 tests/cases/handoff_bad_upf.py supply $(HANDOFF_DIR)/sram_subsystem.upf $$bad.upf) || exit 1; \
	$(handoff_env) HANDOFF_UPF=$$bad.upf openroad -no_init -no_splash -exit flow/handoff/readback_upf.tcl > $$bad.log 2>&1; \
	$(call selftest_caught,mistyped supply in the UPF)
	@bad=$(HANDOFF_DIR)/selftest/bad_missing_element; \
	expected=$$(python3 tests/cases/handoff_bad_upf.py missing $(HANDOFF_DIR)/sram_subsystem.upf $$bad.upf) || exit 1; \
	$(handoff_env) HANDOFF_UPF=$$bad.upf openroad -no_init -no_splash -exit flow/handoff/readback_upf.tcl > $$bad.log 2>&1; \
	$(call selftest_caught,VDD_SW cell left out of PD_SW)
	@bad=$(HANDOFF_DIR)/selftest/bad_extra_element; \
	expected=$$(python3 tests/cases/handoff_bad_upf.py extra $(HANDOFF_DIR)/sram_subsystem.upf $$bad.upf \
		$(HANDOFF_DIR)/sram_subsystem.v) || exit 1; \
	$(handoff_env) HANDOFF_UPF=$$bad.upf openroad -no_init -no_splash -exit flow/handoff/readback_upf.tcl > $$bad.log 2>&1; \
	$(call selftest_caught,VDD cell added to PD_SW)
	@for kind in $(if $(FOOTPRINT),pin outline); do \
		bad=$(HANDOFF_DIR)/selftest/bad_footprint_$$kind; \
		expected=$$(python3 tests/cases/handoff_bad_footprint.py $$kind $(HANDOFF_DIR)/sram_subsystem.lef $$bad.lef) || exit 1; \
		python3 flow/handoff/footprint.py check $$bad.lef $(FOOTPRINT) > $$bad.log 2>&1; \
		$(call selftest_caught,footprint ($$kind) changed from release 1.1); \
	done

.PHONY: handoff-gds-signoff handoff-readback-selftest

handoff: $(HANDOFF_VIEWS) handoff-selftest handoff-readback-selftest handoff-timing-selftest \
		$(if $(MODEL_DATA_POINTS),handoff-input-selftest) $(HANDOFF_READBACK)
	@ls -l $(HANDOFF_VIEWS) | awk '{print $$5, $$9}'
	@grep -h '^readback:' $(HANDOFF_READBACK) | grep -v ' slack '

# The abstract must refuse a tap that lands on no strap, and a net without taps
handoff-selftest: $(HANDOFF_DIR)/abstract.raw.lef $(HANDOFF_DIR)/antenna.tsv
	@mkdir -p $(HANDOFF_DIR)/selftest
	@bad=$(HANDOFF_DIR)/selftest/bad_taps; \
	expected=$$(python3 tests/cases/handoff_bad_taps.py $(SIGNOFF_TAPS) $$bad.toml) || exit 1; \
	python3 flow/handoff/supply_pins.py $< $$bad.toml $$bad.lef $(ROUTE_DIR)/final.def $(HANDOFF_DIR)/antenna.tsv > $$bad.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF -- "$$expected" $$bad.log; then \
		echo "selftest: the tap off its strap was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: tap off its strap caught: $$(cat $$bad.log)"
	@bad=$(HANDOFF_DIR)/selftest/empty_taps; \
	expected=$$(python3 tests/cases/handoff_bad_taps.py --empty $(SIGNOFF_TAPS) $$bad.toml) || exit 1; \
	python3 flow/handoff/supply_pins.py $< $$bad.toml $$bad.lef $(ROUTE_DIR)/final.def $(HANDOFF_DIR)/antenna.tsv > $$bad.log 2>&1; \
	$(call selftest_caught,net without taps)

.PHONY: handoff-selftest
.PRECIOUS: $(HANDOFF_DIR)/sdc/%.arrivals

# The hand-off constraints' comparison must catch a port delay moved by 50 ps,
# the models' comparison a setup arc made 50 ps shorter at the slowest clock
# edge alone, the read-backs an SDC without its transition limit, and a model
# session a second corner. Each runs in a folder of its own that holds the
# other views by link.
TIMING_SELFTEST := $(HANDOFF_DIR)/selftest/timing
handoff-timing-selftest: $(READBACK_DIR)/model_func.slow_1p08V_125C.log
	@rm -rf $(TIMING_SELFTEST); mkdir -p $(TIMING_SELFTEST)/readback
	@for view in sram_subsystem.v sram_subsystem_slow_1p08V_125C.spef sram_subsystem_func_slow_1p08V_125C_early.lib; do \
		ln -s $(abspath $(HANDOFF_DIR))/$$view $(TIMING_SELFTEST)/$$view; \
	done
	@expected=$$(python3 tests/cases/handoff_shifted_sdc.py $(HANDOFF_DIR)/sram_subsystem_func_slow_1p08V_125C.sdc \
		$(TIMING_SELFTEST)/sram_subsystem_func_slow_1p08V_125C.sdc) || exit 1; \
	HANDOFF_DIR=$(TIMING_SELFTEST) HANDOFF_MODE=func HANDOFF_CORNER=slow_1p08V_125C HANDOFF_CLOCK_POINTS=sg13g2_buf_4 \
		sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/readback_netlist.tcl > $(TIMING_SELFTEST)/netlist.log 2>&1 || exit 1; \
	python3 flow/handoff/compare_ports.py constraints $(HANDOFF_DIR)/sdc/func.slow_1p08V_125C.ports \
		$(TIMING_SELFTEST)/readback/netlist_func.slow_1p08V_125C.ports "func slow_1p08V_125C" > $(TIMING_SELFTEST)/sdc.log; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF "FAIL $$expected" $(TIMING_SELFTEST)/sdc.log; then \
		echo "selftest: the moved port delay was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: moved port delay caught: $$(grep -F "FAIL $$expected" $(TIMING_SELFTEST)/sdc.log)"
	@cp $(HANDOFF_DIR)/sram_subsystem_func_slow_1p08V_125C.sdc $(TIMING_SELFTEST)/
	@expected=$$(python3 tests/cases/handoff_fast_model.py $(HANDOFF_DIR)/sram_subsystem_func_slow_1p08V_125C_late.lib \
		$(TIMING_SELFTEST)/sram_subsystem_func_slow_1p08V_125C_late.lib) || exit 1; \
	HANDOFF_DIR=$(TIMING_SELFTEST) HANDOFF_MODE=func HANDOFF_CORNER=slow_1p08V_125C HANDOFF_MODEL_STAGE=final \
		sta -no_init -no_splash -exit flow/handoff/readback_model.tcl > $(TIMING_SELFTEST)/model_readback.log 2>&1 || exit 1; \
	python3 flow/handoff/compare_ports.py model $(READBACK_DIR)/netlist_func.slow_1p08V_125C.points \
		$(TIMING_SELFTEST)/readback/model_func.slow_1p08V_125C.points "func slow_1p08V_125C" > $(TIMING_SELFTEST)/model.log; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF "FAIL $$expected" $(TIMING_SELFTEST)/model.log; then \
		echo "selftest: the shorter model arc was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: shorter model arc caught: $$(grep -F "FAIL $$expected" $(TIMING_SELFTEST)/model.log)"
	@bad=$(TIMING_SELFTEST)/no_limit; \
	cp $(HANDOFF_DIR)/sram_subsystem_func_slow_1p08V_125C_late.lib $(TIMING_SELFTEST)/; \
	expected=$$(python3 tests/cases/handoff_no_transition_limit.py $(HANDOFF_DIR)/sram_subsystem_func_slow_1p08V_125C.sdc \
		$(TIMING_SELFTEST)/sram_subsystem_func_slow_1p08V_125C.sdc) || exit 1; \
	HANDOFF_DIR=$(TIMING_SELFTEST) HANDOFF_MODE=func HANDOFF_CORNER=slow_1p08V_125C HANDOFF_MODEL_STAGE=final \
		HANDOFF_CLOCK_POINTS=sg13g2_buf_4 sta -no_init -no_splash -exit flow/handoff/readback_model.tcl > $$bad.log 2>&1; \
	$(call selftest_caught,SDC without its transition limit)
	@bad=$(TIMING_SELFTEST)/two_corners; \
	expected="is not of the corner slow_1p08V_125C"; \
	sta -no_init -no_splash -exit tests/cases/handoff_two_corners.tcl > $$bad.log 2>&1; \
	$(call selftest_caught,second corner in a session)

.PHONY: handoff-timing-selftest

# The data-edge models' comparison must catch a setup arc made 50 ps shorter
# at one data point alone and, where the constraints bound the assertion of
# trstn, its arc made 50 ps shorter or left out.
INPUT_SELFTEST := $(HANDOFF_DIR)/selftest/inputs
input_selftest_session = $(model_env) HANDOFF_DIR=$(INPUT_SELFTEST) HANDOFF_MODE=func HANDOFF_CORNER=slow_1p08V_125C \
	HANDOFF_MODEL_STAGE=final sta -no_init -no_splash -exit flow/handoff/readback_model.tcl
handoff-input-selftest: $(READBACK_DIR)/model_func.slow_1p08V_125C.log
	@rm -rf $(INPUT_SELFTEST); mkdir -p $(INPUT_SELFTEST)/readback
	@for view in sram_subsystem_func_slow_1p08V_125C.sdc sram_subsystem_func_slow_1p08V_125C_early.lib; do \
		ln -s $(abspath $(HANDOFF_DIR))/$$view $(INPUT_SELFTEST)/$$view; \
	done
	@bad=$(INPUT_SELFTEST)/data; \
	expected=$$(python3 tests/cases/handoff_fast_input_model.py data $(HANDOFF_DIR)/sram_subsystem_func_slow_1p08V_125C_late.lib \
		$(INPUT_SELFTEST)/sram_subsystem_func_slow_1p08V_125C_late.lib) || exit 1; \
	HANDOFF_DATA_POINT=sg13g2_buf_1 $(input_selftest_session) > $$bad.session.log 2>&1 || { tail -20 $$bad.session.log; exit 1; }; \
	$(model_env) python3 flow/handoff/compare_ports.py model $(READBACK_DIR)/netlist_func.slow_1p08V_125C.data_sg13g2_buf_1.points \
		$(INPUT_SELFTEST)/readback/model_func.slow_1p08V_125C.data_sg13g2_buf_1.points "func slow_1p08V_125C" > $$bad.log; \
	$(call selftest_caught,setup arc shorter at one data point)
	@if ! grep -q '^assertion: derated ' $(READBACK_DIR)/netlist_func.slow_1p08V_125C.log; then \
		echo "selftest: assertion arc of trstn not run, since the constraints bound no assertion of trstn"; \
	fi
	@for kind in $$(grep -q '^assertion: derated ' $(READBACK_DIR)/netlist_func.slow_1p08V_125C.log && echo assertion missing); do \
		bad=$(INPUT_SELFTEST)/$$kind; \
		expected=$$(python3 tests/cases/handoff_fast_input_model.py $$kind \
			$(HANDOFF_DIR)/sram_subsystem_func_slow_1p08V_125C_late.lib \
			$(INPUT_SELFTEST)/sram_subsystem_func_slow_1p08V_125C_late.lib) || exit 1; \
		$(input_selftest_session) > $$bad.session.log 2>&1 || { tail -20 $$bad.session.log; exit 1; }; \
		$(model_env) python3 flow/handoff/compare_ports.py model $(READBACK_DIR)/netlist_func.slow_1p08V_125C.points \
			$(INPUT_SELFTEST)/readback/model_func.slow_1p08V_125C.points "func slow_1p08V_125C" > $$bad.log; \
		$(call selftest_caught,assertion arc of trstn ($$kind)); \
	done

.PHONY: handoff-input-selftest

# After a sign-off run of the same layout: the hand-off netlist's worst
# slacks must equal the sign-off's within 5 ps in every mode and corner, and
# the comparison must catch a sign-off figure moved by 10 ps.
handoff-timing-signoff: $(HANDOFF_READBACK)
	python3 flow/handoff/against_signoff.py $(HANDOFF_DIR) $(SIGNOFF_REPORT) $(READBACK_DIR)/signoff_table.rst
	@bad=$(HANDOFF_DIR)/selftest/report; rm -rf $$bad; mkdir -p $$bad; \
	ln -s $(abspath $(dir $(SIGNOFF_REPORT)))/timing $$bad/timing; \
	expected=$$(python3 tests/cases/handoff_bad_report.py $(SIGNOFF_REPORT) $$bad/report.json) || exit 1; \
	python3 flow/handoff/against_signoff.py $(HANDOFF_DIR) $$bad/report.json $$bad/table.rst > $$bad/compare.log; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF "FAIL $$expected" $$bad/compare.log; then \
		echo "selftest: the moved sign-off figure was not caught (exit $$status)"; exit 1; \
	fi; \
	echo "selftest: moved sign-off figure caught: $$(grep -F "FAIL $$expected" $$bad/compare.log)"

.PHONY: handoff-timing-signoff

# Copy of the hand-off abstract and models in folder $(1) into the committed
# folder $(2)
define copy_views
mkdir -p $(2)
cp $(1)/sram_subsystem.lef $(1)/sram_subsystem_*_early.lib $(1)/sram_subsystem_*_late.lib $(2)/
endef
