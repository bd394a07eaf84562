# Scan enable traffic targets

.PHONY: scan-traffic scan-traffic-fails scan-traffic-vectors

SCAN_TRAFFIC_DIR := $(VERIFY_DIR)/scan_traffic
SCAN_TRAFFIC_TOP := tuba_tlc_scan_traffic_tb
SCAN_TRAFFIC_BENCH := tests/scan_traffic/$(SCAN_TRAFFIC_TOP).sv
SCAN_TRAFFIC_MISSES := tests/scan_traffic/misses.txt
SCAN_TRAFFIC_FILES = $(RTL) tb/models/ICGx1_ASAP7_75t_L.v $(TIE_MODELS) $(FAKERAM_MODEL) $(SCAN_TRAFFIC_BENCH)

# Run matrix
# Every vector set of the model's runs but test_mode, which needs test_mode
# high, and the sets of this folder's generator, at both clk_core periods.
# The low pattern checks the replay itself.
SCAN_TRAFFIC_VECTORS := workload realrate core_reset bank_reset config handshake_reset pairing saturate apb_map silence wrap \
	scan_traffic/reset_in_traffic
SCAN_TRAFFIC_PATTERNS := low bursts stretches held
SCAN_TRAFFIC_PERIODS := 1 0.909

# A listed miss must fail on a comparison with the model. A crash, a
# watchdog or missing vectors never counts as one.
SCAN_TRAFFIC_MODEL_ERROR := ^ERROR .*(EXPECT event|APBR event|APBW event)

# Run the matrix
# Each run that the miss list does not name must pass, and each that it
# names must still fail against the model.
scan-traffic: $(TIE_MODELS)
	@rm -rf $(SCAN_TRAFFIC_DIR); mkdir -p $(SCAN_TRAFFIC_DIR); \
	printf '%s\n' $(SCAN_TRAFFIC_FILES) > $(SCAN_TRAFFIC_DIR)/files.f; \
	awk '!/^#/ && NF { print $$1, $$2, $$3 }' $(SCAN_TRAFFIC_MISSES) > $(SCAN_TRAFFIC_DIR)/misses.txt; \
	passed=0; listed=0; named=0; unexpected=0; \
	for period in $(SCAN_TRAFFIC_PERIODS); do for vectors in $(SCAN_TRAFFIC_VECTORS); do for pattern in $(SCAN_TRAFFIC_PATTERNS); do \
		name="$$period ns $$vectors $$pattern"; log=$(SCAN_TRAFFIC_DIR)/$${vectors##*/}_$${pattern}_$$period.log; \
		timeout $(VERIFY_TIME_LIMIT) $(call SIMULATE,$(SCAN_TRAFFIC_DIR)/files.f,$(SCAN_TRAFFIC_TOP),+vectors=$$vectors +scan=$$pattern +period_ns=$$period) \
			> $$log 2>&1; \
		summary=$$(grep -m 1 ' done: ' $$log | sed 's/.* done: //'); \
		if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then verdict=pass; else verdict=fail; fi; \
		if grep -qx "$$period $$vectors $$pattern" $(SCAN_TRAFFIC_DIR)/misses.txt; then \
			named=$$((named + 1)); \
			if [ $$verdict = fail ] && grep -Eq '$(SCAN_TRAFFIC_MODEL_ERROR)' $$log; then \
				listed=$$((listed + 1)); echo "$$name: fails as listed, $$summary"; \
			elif [ $$verdict = pass ]; then \
				unexpected=$$((unexpected + 1)); echo "$$name: FAIL, listed as a miss but passes, $$summary"; \
			else \
				unexpected=$$((unexpected + 1)); echo "$$name: FAIL, listed as a miss but stopped without a model comparison"; \
				grep -m 2 '^ERROR\|%Error' $$log; fi; \
		elif [ $$verdict = pass ]; then \
			passed=$$((passed + 1)); echo "$$name: pass, $$summary"; \
		else \
			unexpected=$$((unexpected + 1)); echo "$$name: FAIL"; grep -m 3 '^ERROR\|%Error' $$log; \
			[ -n "$$summary" ] && echo "    $$summary"; fi; \
	done; done; done; \
	if [ $$named -ne $$(wc -l < $(SCAN_TRAFFIC_DIR)/misses.txt) ]; then \
		echo "scan-traffic: FAIL, $(SCAN_TRAFFIC_MISSES) names runs outside the matrix"; unexpected=$$((unexpected + 1)); fi; \
	echo "scan-traffic: $$passed runs passed, $$listed failed as listed in $(SCAN_TRAFFIC_MISSES), $$unexpected gave another result"; \
	if [ $$unexpected -ne 0 ]; then echo "scan-traffic: FAIL"; exit 1; fi; \
	echo "scan-traffic: PASS"

# Lost load condition behind a gate
# The copy's transmit history registers load whenever their gate opens. The
# workload run with scan_en bursts must pass on the RTL, fail against the
# model on the copy, and pass on the copy with scan_en low, which ties the
# failure to the open gate.
LOST_LOAD_DIR := $(VERIFY_DIR)/scan_traffic_lost_load
LOST_LOAD_EDIT := s/end else if (history_load) begin/end else begin/
LOST_LOAD_RUN := +vectors=workload +period_ns=1

scan-traffic-fails: $(TIE_MODELS)
	@rm -rf $(LOST_LOAD_DIR); mkdir -p $(LOST_LOAD_DIR)/rtl; status=0; \
	for file in $(RTL); do sed '$(LOST_LOAD_EDIT)' $$file > $(LOST_LOAD_DIR)/rtl/$$(basename $$file); done; \
	changed=$$(for file in $(RTL); do diff $$file $(LOST_LOAD_DIR)/rtl/$$(basename $$file) | grep -c '^<'; done | awk '{ sum += $$1 } END { print sum }'); \
	if [ "$$changed" != 1 ] || cmp -s rtl/tlc_tx_intake.v $(LOST_LOAD_DIR)/rtl/tlc_tx_intake.v; then \
		echo "scan-traffic-fails: FAIL, the edit changed $$changed lines, not the one load condition of rtl/tlc_tx_intake.v"; exit 1; fi; \
	diff rtl/tlc_tx_intake.v $(LOST_LOAD_DIR)/rtl/tlc_tx_intake.v; \
	printf '%s\n' $(SCAN_TRAFFIC_FILES) > $(LOST_LOAD_DIR)/rtl.f; \
	printf '%s\n' $(addprefix $(LOST_LOAD_DIR)/rtl/,$(notdir $(RTL))) $(filter-out $(RTL),$(SCAN_TRAFFIC_FILES)) > $(LOST_LOAD_DIR)/edited.f; \
	echo "workload run with scan_en bursts on the RTL, which must pass"; \
	log=$(LOST_LOAD_DIR)/rtl_bursts.log; \
	timeout $(VERIFY_TIME_LIMIT) $(call SIMULATE,$(LOST_LOAD_DIR)/rtl.f,$(SCAN_TRAFFIC_TOP),$(LOST_LOAD_RUN) +scan=bursts) > $$log 2>&1; \
	grep -m 1 ' done: ' $$log; \
	if ! grep -q '^BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log; then \
		echo "scan-traffic-fails: FAIL, the run failed on the RTL"; status=1; fi; \
	echo "workload run with scan_en bursts on the copy, which must fail against the model"; \
	log=$(LOST_LOAD_DIR)/edited_bursts.log; \
	timeout $(VERIFY_TIME_LIMIT) $(call SIMULATE,$(LOST_LOAD_DIR)/edited.f,$(SCAN_TRAFFIC_TOP),$(LOST_LOAD_RUN) +scan=bursts) > $$log 2>&1; \
	grep -m 3 '^ERROR' $$log; grep -m 1 ' done: ' $$log; \
	if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL' $$log; then \
		echo "scan-traffic-fails: FAIL, the run passed on the copy"; status=1; \
	elif ! grep -Eq '$(SCAN_TRAFFIC_MODEL_ERROR)' $$log; then \
		echo "scan-traffic-fails: FAIL, the run on the copy stopped without a model comparison"; status=1; fi; \
	echo "workload run with scan_en low on the copy, which must pass"; \
	log=$(LOST_LOAD_DIR)/edited_low.log; \
	timeout $(VERIFY_TIME_LIMIT) $(call SIMULATE,$(LOST_LOAD_DIR)/edited.f,$(SCAN_TRAFFIC_TOP),$(LOST_LOAD_RUN) +scan=low) > $$log 2>&1; \
	grep -m 1 ' done: ' $$log; \
	if ! grep -q '^BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log; then \
		echo "scan-traffic-fails: FAIL, the copy failed with scan_en low, so the edit is not behind a gate alone"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "scan-traffic-fails: PASS, the lost load condition failed the run only with scan_en raised"; fi; \
	exit $$status

# Vectors against their generator
# Each period's files in its scan_traffic folder must be the generator's,
# byte for byte.
SCAN_VECTOR_DIR := $(SCAN_TRAFFIC_DIR)_vectors
SCAN_VECTOR_SETS := 1.0:tests/cases/scan_traffic 0.909:tests/cases/clk_core_909ps/scan_traffic

scan-traffic-vectors:
	@status=0; \
	for set in $(SCAN_VECTOR_SETS); do \
		period=$${set%%:*}; folder=$${set#*:}; out=$(SCAN_VECTOR_DIR)/$$period; \
		rm -rf $$out; mkdir -p $$out; \
		if ! python3 tests/scan_traffic/gen_scan_vectors.py --core-period $$period --output $$out > $$out.log 2>&1; then \
			tail -3 $$out.log; echo "scan-traffic-vectors: FAIL, the generator stopped at $$period ns"; status=1; continue; fi; \
		cat $$out.log; \
		written=$$(cd $$out && ls *.hex); committed=$$(cd $$folder 2>/dev/null && ls *.hex); \
		if [ -z "$$written" ] || [ "$$written" != "$$committed" ]; then \
			echo "scan-traffic-vectors: FAIL, $$folder holds other files than the generator writes at $$period ns"; status=1; continue; fi; \
		changed=$$(for file in $$written; do cmp -s $$out/$$file $$folder/$$file || echo $$file; done); \
		if [ -n "$$changed" ]; then \
			echo "scan-traffic-vectors: FAIL, at $$period ns the generator writes other files than $$folder holds:" $$changed; status=1; \
		else echo "scan-traffic-vectors: $$(echo $$written | wc -w) files in $$folder are the generator's at $$period ns"; fi; \
	done; \
	exit $$status
