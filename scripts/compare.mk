# Sign-off run comparison

COMPARE := build/compare
COMPARE_LOGS := $(COMPARE)/logs

.PHONY: timing-compare timing-compare-fails

# Timing of two sign-off runs
COMPARE_WORST ?= 20
COMPARE_TABLE ?= $(COMPARE)/timing_compare.rst
need_run = if [ -z "$($(2))" ]; then echo "FAIL  $(1): give the sign-off run folder as $(2)"; exit 1; fi

timing-compare:
	@$(call need_run,timing compare,COMPARE_BEFORE)
	@$(call need_run,timing compare,COMPARE_AFTER)
	@mkdir -p $(dir $(COMPARE_TABLE))
	@python3 scripts/timing_compare.py $(COMPARE_BEFORE) $(COMPARE_AFTER) --worst $(COMPARE_WORST) --out $(COMPARE_TABLE)

# Timing of damaged copies of a run
# One copy is cut inside its setup rows, the other has a setup slack that
# is not a number. Both must fail.
timing-compare-fails:
	@$(call need_run,timing compare fails,COMPARE_BEFORE)
	@mkdir -p $(COMPARE_LOGS) $(COMPARE)/cut/timing/func/SS $(COMPARE)/cut/timing/func/FF \
		$(COMPARE)/garbled/timing/func/SS $(COMPARE)/garbled/timing/func/FF
	@head -n 20000 $(COMPARE_BEFORE)/timing/func/SS/sta.tsv > $(COMPARE)/cut/timing/func/SS/sta.tsv
	@awk -F'\t' -v OFS='\t' '!done && $$1 == "slack" && $$2 == "max" {$$5 = $$5 "x"; done = 1} {print}' \
		$(COMPARE_BEFORE)/timing/func/SS/sta.tsv > $(COMPARE)/garbled/timing/func/SS/sta.tsv
	@for bad in cut garbled; do cp $(COMPARE_BEFORE)/timing/func/FF/sta.tsv $(COMPARE)/$$bad/timing/func/FF/sta.tsv; done
	@missed=0; \
	for case in "cut:no end row" "garbled:has no slack"; do \
		bad=$${case%%:*}; reason=$${case#*:}; log=$(COMPARE_LOGS)/timing_compare_$$bad.log; \
		if python3 scripts/timing_compare.py $(COMPARE_BEFORE) $(COMPARE)/$$bad > $$log 2>&1; then \
			echo "the timing comparison passed $(COMPARE)/$$bad"; missed=1; \
		elif grep "^FAIL .*$$reason" $$log; then :; \
		else tail -5 $$log; echo "the timing comparison failed on $(COMPARE)/$$bad, but without \"$$reason\""; missed=1; fi; \
	done; \
	if [ $$missed = 0 ]; then echo "PASS  timing compare fails: both damaged runs failed, as they must"; \
	else echo "FAIL  timing compare fails"; exit 1; fi
