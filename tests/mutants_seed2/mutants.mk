# Corner case targets for the seed 2 survivors

.PHONY: mutants-seed2 mutants-seed2-fails mutants-seed2-survivors mutants-seed2-vectors

CORNER_DIR := $(VERIFY_DIR)/mutants_seed2
CORNER_TOP := tuba_tlc_corner_tb
CORNER_BENCH := tests/mutants_seed2/$(CORNER_TOP).sv
CORNER_CASES := first_beat_dropped receive_count_high rounding_ties
CORNER_PERIODS := 1 0.909
CORNER_SUPPORT = tb/models/ICGx1_ASAP7_75t_L.v $(TIE_MODELS) $(FAKERAM_MODEL) $(CORNER_BENCH)

# Caught survivors, as mutant:case:the error that the case must report
# The copy's failure counts only as a comparison with the model at the named
# register or in the cleaned stream. A crash, a watchdog or another error does not.
CORNER_CATCHES := \
	101:first_beat_dropped:APBR.event.[0-9]+.address.028 \
	109:receive_count_high:APBR.event.[0-9]+.address.048 \
	6:rounding_ties:EXPECT.event
CORNER_SURVIVORS := 13 32

# Run one case on a file list: folder, file list, case, clk_core period
corner_run = log=$(1)/$(3)_$(4).log; \
	timeout $(VERIFY_TIME_LIMIT) $(call SIMULATE,$(2),$(CORNER_TOP),+vectors=$(3) +period_ns=$(4)) > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then verdict=pass; else verdict=fail; fi; \
	summary=$$(grep -m 1 ' done: ' $$log | sed 's/.* done: //')

# Run every case on the RTL
mutants-seed2: $(TIE_MODELS)
	@rm -rf $(CORNER_DIR)/rtl; mkdir -p $(CORNER_DIR)/rtl; status=0; \
	printf '%s\n' $(RTL) $(CORNER_SUPPORT) > $(CORNER_DIR)/rtl/files.f; \
	for period in $(CORNER_PERIODS); do for case in $(CORNER_CASES); do \
		$(call corner_run,$(CORNER_DIR)/rtl,$(CORNER_DIR)/rtl/files.f,$$case,$$period); \
		if [ $$verdict = pass ]; then echo "$$period ns $$case: pass, $$summary"; \
		else status=1; echo "$$period ns $$case: FAIL"; grep -m 3 '^ERROR\|%Error' $$log; fi; \
	done; done; \
	if [ $$status -ne 0 ]; then echo "mutants-seed2: FAIL"; exit 1; fi; \
	echo "mutants-seed2: PASS, $(words $(CORNER_CASES)) cases at $(words $(CORNER_PERIODS)) clk_core periods on the RTL"

# Run each catching case on its mutant's copy
# The same case must pass on the RTL, so that the failure belongs to the edit.
mutants-seed2-fails: $(TIE_MODELS)
	@rm -rf $(CORNER_DIR)/fails; mkdir -p $(CORNER_DIR)/fails; status=0; \
	printf '%s\n' $(RTL) $(CORNER_SUPPORT) > $(CORNER_DIR)/fails/rtl.f; \
	for entry in $(CORNER_CATCHES); do \
		mutant=$${entry%%:*}; rest=$${entry#*:}; case=$${rest%%:*}; reason=$${rest#*:}; \
		folder=$(CORNER_DIR)/fails/$$mutant; mkdir -p $$folder/rtl $$folder/copy; \
		if ! python3 tests/mutants_seed2/mutate.py $$mutant $$folder/rtl; then \
			status=1; echo "mutant $$mutant: FAIL, the copy could not be made"; continue; fi; \
		(cat $$folder/rtl/rtl.f; printf '%s\n' $(CORNER_SUPPORT)) > $$folder/files.f; \
		for period in $(CORNER_PERIODS); do \
			$(call corner_run,$$folder,$(CORNER_DIR)/fails/rtl.f,$$case,$$period); \
			if [ $$verdict != pass ]; then status=1; echo "mutant $$mutant: FAIL, $$period ns $$case fails on the RTL"; continue; fi; \
			$(call corner_run,$$folder/copy,$$folder/files.f,$$case,$$period); \
			if [ $$verdict = pass ]; then status=1; echo "mutant $$mutant: FAIL, $$period ns $$case passes on the copy, $$summary"; \
			elif ! grep -Eq "^ERROR .*$$reason" $$log; then \
				status=1; echo "mutant $$mutant: FAIL, $$period ns $$case stopped on the copy without the expected comparison"; \
				grep -m 3 '^ERROR\|%Error' $$log; \
			else echo "mutant $$mutant: $$period ns $$case fails on the copy as expected, $$summary"; \
				grep -m 1 -E "^ERROR .*$$reason" $$log; fi; \
		done; \
	done; \
	if [ $$status -ne 0 ]; then echo "mutants-seed2-fails: FAIL"; exit 1; fi; \
	echo "mutants-seed2-fails: PASS, $(words $(CORNER_CATCHES)) mutants caught at $(words $(CORNER_PERIODS)) clk_core periods"

# Run every case on the listed survivors
# Each must still pass, so that the list is revised when a case starts to catch one.
mutants-seed2-survivors: $(TIE_MODELS)
	@rm -rf $(CORNER_DIR)/survivors; mkdir -p $(CORNER_DIR)/survivors; status=0; \
	for mutant in $(CORNER_SURVIVORS); do \
		folder=$(CORNER_DIR)/survivors/$$mutant; mkdir -p $$folder/rtl; \
		if ! python3 tests/mutants_seed2/mutate.py $$mutant $$folder/rtl; then \
			status=1; echo "mutant $$mutant: FAIL, the copy could not be made"; continue; fi; \
		(cat $$folder/rtl/rtl.f; printf '%s\n' $(CORNER_SUPPORT)) > $$folder/files.f; \
		for period in $(CORNER_PERIODS); do for case in $(CORNER_CASES); do \
			$(call corner_run,$$folder,$$folder/files.f,$$case,$$period); \
			if [ $$verdict = pass ]; then echo "mutant $$mutant: $$period ns $$case passes, as listed"; \
			else status=1; echo "mutant $$mutant: FAIL, $$period ns $$case fails on a listed survivor"; \
				grep -m 3 '^ERROR\|%Error' $$log; fi; \
		done; done; \
	done; \
	if [ $$status -ne 0 ]; then echo "mutants-seed2-survivors: FAIL"; exit 1; fi; \
	echo "mutants-seed2-survivors: PASS, $(words $(CORNER_SURVIVORS)) listed survivors pass every case"

# Check the committed vectors against their generator
# Each period's files in its corners folder must be the generator's, byte for byte.
CORNER_VECTOR_SETS := 1.0:tests/cases/corners 0.909:tests/cases/clk_core_909ps/corners

mutants-seed2-vectors:
	@status=0; \
	for set in $(CORNER_VECTOR_SETS); do \
		period=$${set%%:*}; folder=$${set#*:}; out=$(CORNER_DIR)/vectors/$$period; \
		rm -rf $$out; mkdir -p $$out; \
		if ! python3 tests/mutants_seed2/gen_corner_vectors.py --core-period $$period --output $$out > $$out.log 2>&1; then \
			tail -3 $$out.log; echo "mutants-seed2-vectors: FAIL, the generator stopped at $$period ns"; status=1; continue; fi; \
		cat $$out.log; \
		written=$$(cd $$out && ls *.hex); committed=$$(cd $$folder 2>/dev/null && ls *.hex); \
		if [ -z "$$written" ] || [ "$$written" != "$$committed" ]; then \
			echo "mutants-seed2-vectors: FAIL, $$folder holds other files than the generator writes at $$period ns"; status=1; continue; fi; \
		changed=$$(for file in $$written; do cmp -s $$out/$$file $$folder/$$file || echo $$file; done); \
		if [ -n "$$changed" ]; then \
			echo "mutants-seed2-vectors: FAIL, at $$period ns the generator writes other files than $$folder holds:" $$changed; status=1; \
		else echo "mutants-seed2-vectors: $$(echo $$written | wc -w) files in $$folder are the generator's at $$period ns"; fi; \
	done; \
	exit $$status
