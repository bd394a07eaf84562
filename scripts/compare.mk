# Release comparison tables

COMPARE := build/compare
COMPARE_LOGS := $(COMPARE)/logs

.PHONY: mask-table mask-table-edit mask-table-fails timing-compare timing-compare-fails

# Shapes by layer of two layouts
MASK_BEFORE ?= build/flow/final.gds
MASK_AFTER ?= build/eco14/flow/final.gds
MASK_TABLE ?= $(COMPARE)/mask_table.rst

mask-table:
	@mkdir -p $(dir $(MASK_TABLE))
	@$(PYTHON_EXE) scripts/mask_table.py $(MASK_BEFORE) $(MASK_AFTER) --out $(MASK_TABLE)

# Table of a copy with one box added on M3 and one deleted on M2
# Exactly those two rows must differ.
mask-table-edit:
	@mkdir -p $(COMPARE_LOGS)
	@$(PYTHON_EXE) tests/cases/mask_edits.py edit $(MASK_BEFORE) $(COMPARE)/edited.gds
	@$(PYTHON_EXE) scripts/mask_table.py $(MASK_BEFORE) $(COMPARE)/edited.gds --out $(COMPARE)/edited.rst \
		> $(COMPARE_LOGS)/mask_table_edit.log 2>&1 || { tail -20 $(COMPARE_LOGS)/mask_table_edit.log; exit 1; }
	@grep '^compared\|^PASS\|^Layers' $(COMPARE_LOGS)/mask_table_edit.log
	@found=$$(awk '$$1 ~ /^[0-9]+$$/ && ($$(NF-1) != 0 || $$NF != 0) {printf "%s/%s +%s -%s ", $$1, $$2, $$(NF-1), $$NF}' $(COMPARE)/edited.rst); \
	echo "rows that differ: $$found"; \
	if [ "$$found" = "20/0 +0 -1 30/0 +1 -0 " ]; then echo "PASS  mask table edit: one box removed on M2 and one added on M3"; \
	else echo "FAIL  mask table edit: expected 20/0 +0 -1 30/0 +1 -0"; exit 1; fi

# Table of unreadable layouts
# A truncated GDS and one with an empty top cell must each fail.
mask-table-fails:
	@mkdir -p $(COMPARE_LOGS)
	@head -c 4000000 $(MASK_BEFORE) > $(COMPARE)/truncated.gds
	@$(PYTHON_EXE) tests/cases/mask_edits.py empty $(COMPARE)/empty_top.gds
	@missed=0; \
	for case in "truncated:cannot read" "empty_top:is empty"; do \
		bad=$${case%%:*}; reason=$${case#*:}; log=$(COMPARE_LOGS)/mask_table_$$bad.log; \
		if $(PYTHON_EXE) scripts/mask_table.py $(MASK_BEFORE) $(COMPARE)/$$bad.gds > $$log 2>&1; then \
			echo "the mask table passed $(COMPARE)/$$bad.gds"; missed=1; \
		elif grep "^FAIL .*$$reason" $$log; then :; \
		else tail -5 $$log; echo "the mask table failed on $(COMPARE)/$$bad.gds, but without \"$$reason\""; missed=1; fi; \
	done; \
	if [ $$missed = 0 ]; then echo "PASS  mask table fails: both unreadable layouts failed, as they must"; \
	else echo "FAIL  mask table fails"; exit 1; fi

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
