# Corner case targets for the seed 2 survivors

.PHONY: mutants-seed2 mutants-seed2-fails mutants-seed2-survivors mutants-seed2-vectors

CORNER_DIR := $(VERIFY_DIR)/mutants_seed2
CORNER_TOP := tuba_tlc_corner_tb
CORNER_BENCH := tests/mutants_seed2/$(CORNER_TOP).sv
CORNER_CASES := first_beat_dropped receive_count_high rounding_ties
CORNER_SUPPORT = tb/models/ICGx1_ASAP7_75t_L.v $(TIE_MODELS) $(FAKERAM_MODEL) $(CORNER_BENCH)

# Caught survivors, as mutant:case:the error that the case must report
# The copy's failure counts only as a comparison with the model at the named
# register or in the cleaned stream. A crash, a watchdog or another error does not.
CORNER_CATCHES := \
	101:first_beat_dropped:APBR.event.[0-9]+.address.028 \
	109:receive_count_high:APBR.event.[0-9]+.address.048 \
	6:rounding_ties:EXPECT.event
CORNER_SURVIVORS := 13 32

# Run one case on a file list: folder, file list, case
corner_run = timeout $(VERIFY_TIME_LIMIT) $(call SIMULATE,$(2),$(CORNER_TOP),+vectors=$(3) +period_ns=1) > $(1)/$(3).log 2>&1; \
	if grep -q '^BENCH PASS' $(1)/$(3).log && ! grep -q '^BENCH FAIL' $(1)/$(3).log; then verdict=pass; else verdict=fail; fi; \
	summary=$$(grep -m 1 ' done: ' $(1)/$(3).log | sed 's/.* done: //')

# Run every case on the RTL
mutants-seed2: $(TIE_MODELS)
	@rm -rf $(CORNER_DIR)/rtl; mkdir -p $(CORNER_DIR)/rtl; status=0; \
	printf '%s\n' $(RTL) $(CORNER_SUPPORT) > $(CORNER_DIR)/rtl/files.f; \
	for case in $(CORNER_CASES); do \
		$(call corner_run,$(CORNER_DIR)/rtl,$(CORNER_DIR)/rtl/files.f,$$case); \
		if [ $$verdict = pass ]; then echo "$$case: pass, $$summary"; \
		else status=1; echo "$$case: FAIL"; grep -m 3 '^ERROR\|%Error' $(CORNER_DIR)/rtl/$$case.log; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "mutants-seed2: FAIL"; exit 1; fi; \
	echo "mutants-seed2: PASS, $(words $(CORNER_CASES)) cases on the RTL"

# Run each catching case on its mutant's copy
# The same case must pass on the RTL, so that the failure belongs to the edit.
mutants-seed2-fails: $(TIE_MODELS)
	@rm -rf $(CORNER_DIR)/fails; mkdir -p $(CORNER_DIR)/fails; status=0; \
	printf '%s\n' $(RTL) $(CORNER_SUPPORT) > $(CORNER_DIR)/fails/rtl.f; \
	for entry in $(CORNER_CATCHES); do \
		mutant=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; reason=$${rest#*:}; \
		folder=$(CORNER_DIR)/fails/$$mutant; mkdir -p $$folder/rtl; \
		$(call corner_run,$$folder,$(CORNER_DIR)/fails/rtl.f,$$case); \
		if [ $$verdict != pass ]; then status=1; echo "mutant $$mutant: FAIL, $$case fails on the RTL"; continue; fi; \
		if ! python3 tests/mutants_seed2/mutate.py $$mutant $$folder/rtl; then \
			status=1; echo "mutant $$mutant: FAIL, the copy could not be made"; continue; fi; \
		(cat $$folder/rtl/rtl.f; printf '%s\n' $(CORNER_SUPPORT)) > $$folder/files.f; \
		mkdir -p $$folder/copy; \
		$(call corner_run,$$folder/copy,$$folder/files.f,$$case); \
		if [ $$verdict = pass ]; then status=1; echo "mutant $$mutant: FAIL, $$case passes on the copy, $$summary"; \
		elif ! grep -Eq "^ERROR .*$$reason" $$folder/copy/$$case.log; then \
			status=1; echo "mutant $$mutant: FAIL, $$case stopped on the copy without the expected comparison"; \
			grep -m 3 '^ERROR\|%Error' $$folder/copy/$$case.log; \
		else echo "mutant $$mutant: $$case fails on the copy as expected, $$summary"; \
			grep -m 1 -E "^ERROR .*$$reason" $$folder/copy/$$case.log; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "mutants-seed2-fails: FAIL"; exit 1; fi; \
	echo "mutants-seed2-fails: PASS, $(words $(CORNER_CATCHES)) mutants caught"

# Run every case on the listed survivors
# Each must still pass, so that the list is revised when a case starts to catch one.
mutants-seed2-survivors: $(TIE_MODELS)
	@rm -rf $(CORNER_DIR)/survivors; mkdir -p $(CORNER_DIR)/survivors; status=0; \
	for mutant in $(CORNER_SURVIVORS); do \
		folder=$(CORNER_DIR)/survivors/$$mutant; mkdir -p $$folder/rtl; \
		if ! python3 tests/mutants_seed2/mutate.py $$mutant $$folder/rtl; then \
			status=1; echo "mutant $$mutant: FAIL, the copy could not be made"; continue; fi; \
		(cat $$folder/rtl/rtl.f; printf '%s\n' $(CORNER_SUPPORT)) > $$folder/files.f; \
		for case in $(CORNER_CASES); do \
			$(call corner_run,$$folder,$$folder/files.f,$$case); \
			if [ $$verdict = pass ]; then echo "mutant $$mutant: $$case passes, as listed"; \
			else status=1; echo "mutant $$mutant: FAIL, $$case fails on a listed survivor"; \
				grep -m 3 '^ERROR\|%Error' $$folder/$$case.log; fi; \
		done; \
	done; \
	if [ $$status -ne 0 ]; then echo "mutants-seed2-survivors: FAIL"; exit 1; fi; \
	echo "mutants-seed2-survivors: PASS, $(words $(CORNER_SURVIVORS)) listed survivors pass every case"

# Check the committed vectors against their generator
mutants-seed2-vectors:
	@rm -rf $(CORNER_DIR)/vectors; mkdir -p $(CORNER_DIR)/vectors; \
	if ! python3 tests/mutants_seed2/gen_corner_vectors.py --output $(CORNER_DIR)/vectors; then \
		echo "mutants-seed2-vectors: FAIL, the generator stopped"; exit 1; fi; \
	written=$$(cd $(CORNER_DIR)/vectors && ls *.hex); committed=$$(cd tests/cases/corners && ls *.hex); \
	if [ "$$written" != "$$committed" ]; then \
		echo "mutants-seed2-vectors: FAIL, tests/cases/corners holds other files than the generator writes"; exit 1; fi; \
	for file in $$written; do \
		if ! cmp -s $(CORNER_DIR)/vectors/$$file tests/cases/corners/$$file; then \
			echo "mutants-seed2-vectors: FAIL, $$file differs from the generator's"; exit 1; fi; \
	done; \
	echo "mutants-seed2-vectors: PASS, $$(echo $$written | wc -w) files are the generator's"
