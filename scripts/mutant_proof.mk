# Equivalence proofs of surviving mutants (scripts/mutant_proof.py) with yosys
# and SymbiYosys, on the clock-gated part's copy

MUTANT_PROOF_DIR := $(GATED12_DIR)/proofs
MUTANT_PROOF_TIME := 300
mutant_proof_claims = $(shell python3 scripts/mutant_proof.py --list | awk -F '\t' '$$2 == "$(1)" {print $$1}')

# Proves one mutant equal to the copy if a proof is claimed for it. Sets the
# shell variable proof to "equivalent (proof ...)" on a pass and otherwise to
# what stands in the way. Argument: mutant.
mutant_proof = mkdir -p $(MUTANT_PROOF_DIR); \
	proof_log=$(MUTANT_PROOF_DIR)/$(1).log; \
	if [ "$$(python3 scripts/mutant_proof.py --list | awk -F '\t' -v name=$(1) '$$1 == name {print $$2}')" = equivalent ]; then \
		timeout $$(( 3 * $(MUTANT_PROOF_TIME) )) python3 scripts/mutant_proof.py $(1) $(GATED12_SRC) \
			$(MUTANT_PROOF_DIR)/$(1) $(MUTANT_PROOF_TIME) > $$proof_log 2>&1; \
		proof_exit=$$?; \
		if [ $$proof_exit -eq 0 ] && grep -q "^PROOF PASS $(1) " $$proof_log; then \
			proof="equivalent (proof $$(grep "^PROOF PASS $(1) " $$proof_log | cut -d ' ' -f 4-), $$proof_log)"; \
		else \
			proof="proof not passed (exit $$proof_exit: $$(tail -n 1 $$proof_log), $$proof_log)"; \
		fi; \
	else \
		proof="no proof"; \
	fi

gated12-mutant-proofs: $(GATED12_DIR)/design.json scripts/mutant_proof.py
	@status=0; \
	for mutant in $(call mutant_proof_claims,equivalent); do \
		$(call mutant_proof,$$mutant); \
		echo "mutant proof $$mutant: $$proof"; \
		case "$$proof" in equivalent*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# Each mutant that a bench catches must fail its proof with the outputs that
# differ
gated12-mutant-proofs-selftest: $(GATED12_DIR)/design.json scripts/mutant_proof.py
	@mkdir -p $(MUTANT_PROOF_DIR)
	@status=0; \
	for mutant in $(call mutant_proof_claims,different); do \
		log=$(MUTANT_PROOF_DIR)/$$mutant.log; \
		timeout $$(( 3 * $(MUTANT_PROOF_TIME) )) python3 scripts/mutant_proof.py $$mutant $(GATED12_SRC) \
			$(MUTANT_PROOF_DIR)/$$mutant $(MUTANT_PROOF_TIME) > $$log 2>&1; \
		result=$$?; \
		if [ $$result -eq 1 ] && grep -qx "PROOF FAIL $$mutant" $$log && grep -q ': FAIL in .* outputs [a-z]' $$log; then \
			echo "mutant proof self-test $$mutant: fails as it must: $$(grep -m 1 ': FAIL in' $$log | cut -d ';' -f 1)"; \
		else \
			echo "mutant proof self-test $$mutant: ended with exit $$result, not a failed proof ($$log)"; status=1; \
		fi; \
	done; \
	exit $$status

.PHONY: gated12-mutant-proofs gated12-mutant-proofs-selftest
