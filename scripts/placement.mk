# Placement picture and table, worst paths of a sign-off run

PYTHON_EXE ?= python3
PLACEMENT_DEF ?= build/flow/final.def
PLACEMENT_PICTURE ?= doc/placement.png
PLACEMENT_TABLE ?= build/placement/placement.rst

.PHONY: placement-picture placement-table worst-paths worst-paths-fails

# Placement picture for the documents
# The script writes its own palette of fewer than 64 colours, which keeps
# the picture small enough to commit.
placement-picture:
	@$(PYTHON_EXE) scripts/placement.py picture $(PLACEMENT_DEF) $(PLACEMENT_PICTURE)

# Boxes of the banks and lanes
placement-table:
	@mkdir -p $(dir $(PLACEMENT_TABLE))
	@$(PYTHON_EXE) scripts/placement.py table $(PLACEMENT_DEF) $(PLACEMENT_TABLE)

# Worst paths of a sign-off run
# The router's own reader does not take the older database schema that
# sign-off writes, so the open timer reads that database instead.
# The 1.1 GHz grade's run is timed at its own period.
WORST_SIGNOFF ?= build/signoff/tuba_tlc_1100mhz
WORST_PERIOD_PS ?= 909
WORST_DIR ?= build/worst_paths
WORST_CORES ?= 0-2
WORST_THREADS ?= 3
WORST_TIMER ?= openroad -no_splash -exit
WORST_QUIET := grep -v '^read \|STA-1212\|^\[INFO'

# Time one corner of a sign-off folder: corner, folder, output folder
worst_session = CLK_CORE_PERIOD_PS=$(WORST_PERIOD_PS) WORST_SIGNOFF=$(2) WORST_CORNER=$(1) WORST_OUT=$(3)/$(1).tsv WORST_THREADS=$(WORST_THREADS) \
	taskset -c $(WORST_CORES) $(WORST_TIMER) scripts/worst_paths.tcl 2>&1 | tee $(3)/$(1).log | $(WORST_QUIET); \
	test $${PIPESTATUS[0]} -eq 0

worst-paths:
	@mkdir -p $(WORST_DIR)
	@status=0; \
	for corner in SS FF; do \
		echo "timing $$corner of $(WORST_SIGNOFF)"; \
		$(call worst_session,$$corner,$(WORST_SIGNOFF),$(WORST_DIR)) || status=1; \
	done; \
	tclsh scripts/worst_paths_table.tcl $(WORST_DIR)/worst_paths.rst $(WORST_DIR)/SS.tsv $(WORST_DIR)/FF.tsv || status=1; \
	exit $$status

# Same check on a sign-off table cut short
WORST_CUT := $(WORST_DIR)/cut_signoff

worst-paths-fails:
	@test -s $(WORST_SIGNOFF)/timing/func/SS/sta.tsv || { echo "FAIL  no sign-off table in $(WORST_SIGNOFF)"; exit 1; }
	@rm -rf $(WORST_CUT)
	@mkdir -p $(WORST_CUT)/timing/func/SS
	@ln -s $(abspath $(WORST_SIGNOFF))/layout $(abspath $(WORST_SIGNOFF))/parasitics $(WORST_CUT)/
	@head -c 4000000 $(WORST_SIGNOFF)/timing/func/SS/sta.tsv > $(WORST_CUT)/timing/func/SS/sta.tsv
	@if $(call worst_session,SS,$(WORST_CUT),$(WORST_CUT)); then \
		echo "the worst path check passed a sign-off table cut short"; exit 1; \
	fi; \
	if grep -q '^FAIL  worst paths: .*cut short' $(WORST_CUT)/SS.log; then \
		echo "the worst path check failed on a sign-off table cut short, as it must"; \
	else tail -20 $(WORST_CUT)/SS.log; exit 1; fi
