# Core reset status targets

.PHONY: core-reset-status core-reset-status-fails

CORE_RESET_DIR := $(VERIFY_DIR)/core_reset
CORE_RESET_TOP := tuba_tlc_core_reset_tb
CORE_RESET_BENCH := tests/core_reset/$(CORE_RESET_TOP).sv
CORE_RESET_RUN := +seed=1
CORE_RESET_PERIODS := 1 0.909
CORE_RESET_SUPPORT = tb/models/ICGx1_ASAP7_75t_L.v $(TIE_MODELS) $(FAKERAM_MODEL) $(CORE_RESET_BENCH)

# Register bank whose READY and ANCHORED keep their values through a core reset
CORE_RESET_OLD_COMMIT := bc9779b
CORE_RESET_OLD_FILE := rtl/tlc_apb_regs.v

# A failure counts only as a STATE check of READY or ANCHORED. A crash, a
# watchdog or another error does not.
CORE_RESET_STATE_ERROR := ^ERROR .*STATE read .*(READY|ANCHORED)

# Run the bench on a file list: folder, file list, clk_core period
core_reset_run = log=$(1)/run_$(3).log; \
	timeout $(VERIFY_TIME_LIMIT) $(call SIMULATE,$(2),$(CORE_RESET_TOP),$(CORE_RESET_RUN) +period_ns=$(3)) > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then verdict=pass; else verdict=fail; fi; \
	summary=$$(grep -m 1 ' done: ' $$log | sed 's/.* done: //')

# Run the bench on the RTL at both periods
core-reset-status: $(TIE_MODELS)
	@rm -rf $(CORE_RESET_DIR)/rtl; mkdir -p $(CORE_RESET_DIR)/rtl; status=0; \
	printf '%s\n' $(RTL) $(CORE_RESET_SUPPORT) > $(CORE_RESET_DIR)/rtl/files.f; \
	for period in $(CORE_RESET_PERIODS); do \
		echo "$$period ns: core reset status bench on the RTL"; \
		$(call core_reset_run,$(CORE_RESET_DIR)/rtl,$(CORE_RESET_DIR)/rtl/files.f,$$period); \
		grep ' core reset [0-9]* of ' $$log | sed 's/^/    /'; \
		if [ $$verdict = pass ]; then echo "$$period ns: pass, $$summary"; \
		else status=1; echo "$$period ns: FAIL, $$summary"; grep -m 3 '^ERROR\|%Error' $$log; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "core-reset-status: FAIL"; exit 1; fi; \
	echo "core-reset-status: PASS at $(words $(CORE_RESET_PERIODS)) clk_core periods on the RTL"

# Run the bench on the RTL and on a copy with the old register bank
# The copy must fail at both periods on a STATE check, and the RTL must pass,
# so that the failure belongs to the old bank.
core-reset-status-fails: $(TIE_MODELS)
	@folder=$(CORE_RESET_DIR)/fails; rm -rf $$folder; mkdir -p $$folder/rtl $$folder/copy; status=0; \
	for file in $(RTL); do \
		if [ $$file = $(CORE_RESET_OLD_FILE) ]; then \
			git show $(CORE_RESET_OLD_COMMIT):$$file > $$folder/copy/$$(basename $$file) || \
				{ echo "core-reset-status-fails: FAIL, $$file of $(CORE_RESET_OLD_COMMIT) cannot be read"; exit 1; }; \
		else cp $$file $$folder/copy/$$(basename $$file); fi; \
		echo $$folder/copy/$$(basename $$file) >> $$folder/copy/files.f; \
	done; \
	if cmp -s $(CORE_RESET_OLD_FILE) $$folder/copy/$$(basename $(CORE_RESET_OLD_FILE)); then \
		echo "core-reset-status-fails: FAIL, $(CORE_RESET_OLD_FILE) equals the copy from $(CORE_RESET_OLD_COMMIT)"; exit 1; fi; \
	printf '%s\n' $(CORE_RESET_SUPPORT) >> $$folder/copy/files.f; \
	printf '%s\n' $(RTL) $(CORE_RESET_SUPPORT) > $$folder/rtl/files.f; \
	for period in $(CORE_RESET_PERIODS); do \
		$(call core_reset_run,$$folder/rtl,$$folder/rtl/files.f,$$period); \
		if [ $$verdict = pass ]; then echo "$$period ns: passes on the RTL, $$summary"; \
		else status=1; echo "$$period ns: FAIL, the bench fails on the RTL"; grep -m 3 '^ERROR\|%Error' $$log; fi; \
		$(call core_reset_run,$$folder/copy,$$folder/copy/files.f,$$period); \
		first=$$(grep -m 1 '^ERROR' $$log); \
		if [ $$verdict = pass ]; then status=1; echo "$$period ns: FAIL, the bench passes on the copy, $$summary"; \
		elif [ -z "$$summary" ] || grep -q 'watchdog' $$log; then \
			status=1; echo "$$period ns: FAIL, the run on the copy stopped before its end"; grep -m 3 '^ERROR\|%Error' $$log; \
		elif ! echo "$$first" | grep -Eq '$(CORE_RESET_STATE_ERROR)'; then \
			status=1; echo "$$period ns: FAIL, the copy's first error is not a STATE check"; echo "    $$first"; \
		else echo "$$period ns: fails on the copy as expected, $$summary"; echo "    $$first"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "core-reset-status-fails: FAIL"; exit 1; fi; \
	echo "core-reset-status-fails: PASS, the bench fails on $(CORE_RESET_OLD_COMMIT)'s register bank at a STATE read and passes on the RTL"

# Alarm case
# A STATE read right after the alarm rises must show the status set that
# raised it. The copy inverts the condition under which the bank takes READY
# and ANCHORED from a status set, as mutant 100 of the sign-off draw does, so
# its STATE follows every set one pclk edge late.
CORE_RESET_ALARM_RUN := +seed=1 +case=alarm
CORE_RESET_ALARM_ERROR := ^ERROR .*STATE read at the pclk edge after the alarm rose
CORE_RESET_ALARM_EDIT := /else if (status_valid) begin/{N;s/else if (status_valid) begin\(\n *anchored <= \)/else if (~status_valid) begin\1/}

.PHONY: core-reset-alarm core-reset-alarm-fails

# Run the alarm case on a file list: folder, file list, clk_core period
core_reset_alarm_run = log=$(1)/alarm_$(3).log; \
	timeout $(VERIFY_TIME_LIMIT) $(call SIMULATE,$(2),$(CORE_RESET_TOP),$(CORE_RESET_ALARM_RUN) +period_ns=$(3)) > $$log 2>&1; \
	if grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then verdict=pass; else verdict=fail; fi; \
	summary=$$(grep -m 1 ' done: ' $$log | sed 's/.* done: //'); \
	stamps=$$(grep -m 1 ' alarm stamps, ' $$log | sed 's/^\[[^]]*\] //')

# Run the alarm case on the RTL at both periods
core-reset-alarm: $(TIE_MODELS)
	@folder=$(CORE_RESET_DIR)/alarm; rm -rf $$folder; mkdir -p $$folder; status=0; \
	printf '%s\n' $(RTL) $(CORE_RESET_SUPPORT) > $$folder/files.f; \
	for period in $(CORE_RESET_PERIODS); do \
		echo "$$period ns: core reset bench, alarm case, on the RTL"; \
		$(call core_reset_alarm_run,$$folder,$$folder/files.f,$$period); \
		if [ $$verdict = pass ] && [ -n "$$stamps" ]; then echo "$$period ns: pass, $$stamps, $$summary"; \
		else status=1; echo "$$period ns: FAIL, $$summary"; grep -m 3 '^ERROR\|%Error' $$log; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "core-reset-alarm: FAIL"; exit 1; fi; \
	echo "core-reset-alarm: PASS at $(words $(CORE_RESET_PERIODS)) clk_core periods on the RTL"

# Run the alarm case on the RTL and on the copy with the inverted condition
# The copy must fail at both periods, with the STATE read after the alarm as
# its first error and the run ended normally, and the RTL must pass.
core-reset-alarm-fails: $(TIE_MODELS)
	@folder=$(CORE_RESET_DIR)/alarm_fails; rm -rf $$folder; mkdir -p $$folder/rtl $$folder/copy; status=0; \
	for file in $(RTL); do \
		if [ $$file = $(CORE_RESET_OLD_FILE) ]; then sed '$(CORE_RESET_ALARM_EDIT)' $$file > $$folder/copy/$$(basename $$file); \
		else cp $$file $$folder/copy/$$(basename $$file); fi; \
		echo $$folder/copy/$$(basename $$file) >> $$folder/copy/files.f; \
	done; \
	changed=$$(diff $(CORE_RESET_OLD_FILE) $$folder/copy/$$(basename $(CORE_RESET_OLD_FILE)) | grep -c '^>'); \
	if [ "$$changed" != 1 ] || ! grep -q 'else if (~status_valid) begin' $$folder/copy/$$(basename $(CORE_RESET_OLD_FILE)); then \
		echo "core-reset-alarm-fails: FAIL, the edit changed $$changed lines of $(CORE_RESET_OLD_FILE) instead of one"; exit 1; fi; \
	diff $(CORE_RESET_OLD_FILE) $$folder/copy/$$(basename $(CORE_RESET_OLD_FILE)) | sed -n 's/^> *//p' | sed 's/^/    edited line: /'; \
	printf '%s\n' $(CORE_RESET_SUPPORT) >> $$folder/copy/files.f; \
	printf '%s\n' $(RTL) $(CORE_RESET_SUPPORT) > $$folder/rtl/files.f; \
	for period in $(CORE_RESET_PERIODS); do \
		$(call core_reset_alarm_run,$$folder/rtl,$$folder/rtl/files.f,$$period); \
		if [ $$verdict = pass ]; then echo "$$period ns: passes on the RTL, $$summary"; \
		else status=1; echo "$$period ns: FAIL, the alarm case fails on the RTL"; grep -m 3 '^ERROR\|%Error' $$log; fi; \
		$(call core_reset_alarm_run,$$folder/copy,$$folder/copy/files.f,$$period); \
		first=$$(grep -m 1 '^ERROR' $$log); \
		if [ $$verdict = pass ]; then status=1; echo "$$period ns: FAIL, the alarm case passes on the copy, $$summary"; \
		elif [ -z "$$summary" ] || grep -q 'watchdog' $$log; then \
			status=1; echo "$$period ns: FAIL, the run on the copy stopped before its end"; grep -m 3 '^ERROR\|%Error' $$log; \
		elif ! echo "$$first" | grep -Eq '$(CORE_RESET_ALARM_ERROR)'; then \
			status=1; echo "$$period ns: FAIL, the copy's first error is not the STATE read after the alarm"; echo "    $$first"; \
		else echo "$$period ns: fails on the copy as expected, $$summary"; echo "    $$first"; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "core-reset-alarm-fails: FAIL"; exit 1; fi; \
	echo "core-reset-alarm-fails: PASS, the alarm case fails on the copy with the inverted status_valid condition and passes on the RTL"
