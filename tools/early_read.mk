# Mutants of the early read in ahb_port, their proofs and their bench case.
# The root Makefile includes this file after tools/flow.mk.

EARLY_READ_DIR := build/early_read

# Copy of the RTL, as it stands (design) or with one mutant planted
$(EARLY_READ_DIR)/%/rtl.inputs: $(RTL_FILES) tests/cases/early_read_mutant.py FORCE
	@$(write_stamp)

$(EARLY_READ_DIR)/%/rtl.f: $(EARLY_READ_DIR)/%/rtl.inputs
	rm -rf $(@D)/src
	mkdir -p $(@D)/src
	cp --parents $(RTL_FILES) $(@D)/src
	if [ "$*" != design ]; then python3 tests/cases/early_read_mutant.py $* $(@D)/src/rtl/ahb_port.sv; fi
	printf '%s\n' $(addprefix $(@D)/src/,$(RTL_FILES)) > $@

$(EARLY_READ_DIR)/%/synth.inputs: $(EARLY_READ_DIR)/%/rtl.f $(SDC_FILES) tools/synth.tcl FORCE
	@$(write_stamp)

$(EARLY_READ_DIR)/%/sram_subsystem.v: $(EARLY_READ_DIR)/%/synth.inputs
	SYNTH_SDC=constraints/func.sdc gatesyn tools/synth.tcl $(@D)/rtl.f $(@D) > $(@D)/synth.log 2>&1

.PRECIOUS: $(EARLY_READ_DIR)/%/rtl.inputs $(EARLY_READ_DIR)/%/rtl.f $(EARLY_READ_DIR)/%/synth.inputs \
	$(EARLY_READ_DIR)/%/sram_subsystem.v

# Sequential proof from the reset against the design's RTL. The design's own
# netlist must prove equal, and each mutant must be refuted: no answer, or any
# other exit, fails the target.
EARLY_READ_MUTANTS := closed_bank_open data_phase_ignored
EARLY_READ_COPIES := design $(EARLY_READ_MUTANTS)

early-read-mutant-proof: $(foreach copy,$(EARLY_READ_COPIES),$(EARLY_READ_DIR)/$(copy)/sram_subsystem.v) \
		tools/early_read_proof.sh tools/eqcheck.yaml
	@status=0; \
	for copy in $(EARLY_READ_COPIES); do \
		log=$(EARLY_READ_DIR)/proof_$$copy.log; \
		start=$$(date +%s); \
		tools/early_read_proof.sh $(EARLY_READ_DIR)/design/rtl.f $(EARLY_READ_DIR)/$$copy/sram_subsystem.v \
			$(EARLY_READ_DIR)/proof/$$copy $(NUM_CORES) > $$log 2>&1; \
		result=$$?; \
		want=1; \
		if [ $$copy = design ]; then want=0; fi; \
		verdict=$$(grep -o 'Verdict: .*' $$log | tail -n 1 | cut -c1-160); \
		if [ $$result -ne $$want ] || [ -z "$$verdict" ]; then \
			echo "early read proof: $$copy ended with exit $$result, not $$want: $$verdict"; status=1; \
		else \
			echo "early read proof: $$copy in $$(( $$(date +%s) - start )) s, $$verdict"; \
			grep -o 'Found difference for PO: [^ ]*' $$log | head -n 1; \
		fi; \
	done; \
	exit $$status

# Bench case on the RTL: the design must pass, and the mutant with the
# closed-bank factor held at 1 must fail on the read's latency
EARLY_READ_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
early_read_bench = timeout 600 poppy sim --timescale 1ns/1ps -nospecify --threads 1 --build-threads 2 \
	$(EARLY_READ_CELLS)/sg13g2_udp.v $(EARLY_READ_CELLS)/sg13g2_stdcell.v -f tools/sram_bench.f \
	$$(cat $(EARLY_READ_DIR)/$(1)/rtl.f) tests/early_read_tb.sv --top early_read_tb --seed 1 \
	> $(EARLY_READ_DIR)/bench_$(1).log 2>&1

early-read-mutant-bench: $(EARLY_READ_DIR)/design/rtl.f $(EARLY_READ_DIR)/closed_bank_open/rtl.f tests/early_read_tb.sv
	@$(call early_read_bench,design); \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qx 'EARLY READ PASS' $(EARLY_READ_DIR)/bench_design.log; then \
		echo "early read bench: the design failed (exit $$status)"; exit 1; \
	fi; \
	echo "early read bench: design passed: $$(grep '^DMA read at isolation' $(EARLY_READ_DIR)/bench_design.log)"
	@$(call early_read_bench,closed_bank_open); \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'ERROR the read took [0-9]* edges beside the write' \
			$(EARLY_READ_DIR)/bench_closed_bank_open.log; then \
		echo "early read bench: closed_bank_open was not caught (exit $$status)"; exit 1; \
	fi; \
	latency=$$(grep '^DMA read at isolation' $(EARLY_READ_DIR)/bench_closed_bank_open.log); \
	echo "early read bench: closed_bank_open caught (exit $$status): $$latency"

.PHONY: early-read-mutant-proof early-read-mutant-bench
