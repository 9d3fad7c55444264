# Murphi models of the bank ordering rules (rumur), run outside CI

MODEL_DIR := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC := cc -O2 -mcx16 -pthread

bank_messages_OPTIONS := --deadlock-detection stuck --pack-state off
bank_pipeline_OPTIONS := --deadlock-detection off --pack-state off --set-capacity 1000000000

# planted faults, each of which the checker must report
bank_messages_FAULTS := 1 2 3 4 5 6 7 8 9 10 11 12
bank_pipeline_FAULTS := 1 2 3 4 5 7 8 9 11 12 13 14 15 16 17 18 21
bank_pipeline_full_FAULTS := 6 10 19 20 22 23

.PHONY: model model-full model-faults

PIPELINE_CASES := bank_pipeline_word1 bank_pipeline_full bank_pipeline_full_word1 \
	bank_pipeline_untested bank_pipeline_full_untested

.SECONDARY: $(MODEL_DIR)/bank_messages $(MODEL_DIR)/bank_pipeline \
	$(addprefix $(MODEL_DIR)/,$(PIPELINE_CASES) $(addsuffix .m,$(PIPELINE_CASES)))

model: $(MODEL_DIR)/bank_messages.log $(MODEL_DIR)/bank_pipeline.log \
	$(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(PIPELINE_CASES)))

model-full: $(MODEL_DIR)/bank_pipeline_full.log $(MODEL_DIR)/bank_pipeline_full_word1.log

# byte writes on both ports, the case of the read bound on the tested bank
$(MODEL_DIR)/bank_pipeline_full.m: models/bank_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  BYTE_WRITE_CASE: 0;/  BYTE_WRITE_CASE: 1;/' $< > $@

# the test on the other word
$(MODEL_DIR)/bank_pipeline_word1.m: models/bank_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  TESTED_WORD: 0;/  TESTED_WORD: 1;/' $< > $@

$(MODEL_DIR)/bank_pipeline_full_word1.m: $(MODEL_DIR)/bank_pipeline_full.m
	sed 's/^  TESTED_WORD: 0;/  TESTED_WORD: 1;/' $< > $@

# both cases again without the test, for the bounds of the other banks
$(MODEL_DIR)/bank_pipeline_untested.m: models/bank_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed 's/^  TEST_RUNS: 1;/  TEST_RUNS: 0;/' $< > $@

$(MODEL_DIR)/bank_pipeline_full_untested.m: $(MODEL_DIR)/bank_pipeline_full.m
	sed 's/^  TEST_RUNS: 1;/  TEST_RUNS: 0;/' $< > $@

$(addprefix $(MODEL_DIR)/,$(PIPELINE_CASES)): %: %.m
	rumur $(bank_pipeline_OPTIONS) --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) -o $@ $@.c

$(MODEL_DIR)/%: models/%.m
	@mkdir -p $(MODEL_DIR)
	rumur $($*_OPTIONS) --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) -o $@ $@.c

# a time-out or a reported error fails the run
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) $< > $@.part || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	@grep -A 2 '^Status:' $@ | tail -n 1
	@grep 'states,' $@ | tail -n 1

# Each fault is switched on through the FAULT constant and must end in an
# error trace; a fault run that passes or times out fails the target. The
# message model runs on one thread, so its traces are the shortest. Fault 5
# of the message model also runs without deadlock detection to show the
# liveness property fail. Faults 19 and 20 lengthen a read only when both
# ports write bytes, and faults 22 and 23 were shown in that case, so all four
# run in it. Faults 6 and 10 run there too. A write waits a cycle for
# hreadyout after its buffer leaves, so a port that writes only whole words
# never has three requests in a row, and its buffer is free for a cycle
# between two writes, in which the other port's read can go.
model-faults: $(MODEL_DIR)/bank_pipeline_full.m
	@mkdir -p $(MODEL_DIR)/faults
	@status=0; \
	for model in bank_messages bank_pipeline bank_pipeline_full; do \
	  source=models/$$model.m; \
	  case $$model in \
	    bank_messages) faults="$(bank_messages_FAULTS) 5L"; options="$(bank_messages_OPTIONS)"; threads=1;; \
	    bank_pipeline) faults="$(bank_pipeline_FAULTS)"; options="$(bank_pipeline_OPTIONS)"; threads=$(MODEL_THREADS);; \
	    bank_pipeline_full) faults="$(bank_pipeline_full_FAULTS)"; options="$(bank_pipeline_OPTIONS)"; threads=$(MODEL_THREADS); \
	      source=$(MODEL_DIR)/bank_pipeline_full.m;; \
	  esac; \
	  for fault in $$faults; do \
	    name=$(MODEL_DIR)/faults/$${model}_f$$fault; \
	    number=$${fault%L}; \
	    run_options=$$options; \
	    if [ "$$fault" != "$$number" ]; then run_options="--deadlock-detection off --pack-state off"; fi; \
	    sed "s/^  FAULT: 0;/  FAULT: $$number;/" $$source > $$name.m; \
	    rumur $$run_options --threads $$threads --output $$name.c $$name.m > /dev/null \
	      && $(MODEL_CC) -o $$name $$name.c || { status=1; continue; }; \
	    timeout $(MODEL_TIMEOUT) $$name > $$name.log; result=$$?; \
	    check=$$(grep -A 2 -E 'error trace for|liveness property' $$name.log | grep -v -E 'error trace for|^$$' | head -n 1 | sed 's/^[[:space:]]*//'); \
	    if [ $$result -eq 1 ] && [ -n "$$check" ]; then \
	      echo "$$model fault $$fault: $$check"; \
	    else \
	      echo "$$model fault $$fault: NOT DETECTED (exit $$result)"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
