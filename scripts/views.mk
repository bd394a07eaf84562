# Hand-off views checks and port slack

.PHONY: port-slack-view views-check views-check-fails liberty-slack

VIEW_CHECKS := $(VIEW_STAMPS)/check
VIEWS_BAD := build/views_bad
OPEN_ROUTER := $(PINNED) openroad -no_splash -exit
OPEN_TIMER := $(PINNED) sta -no_splash -exit

# Sign-off runs
# Each grade is judged by the sign-off run of its own configuration, on the
# same layout and parasitics.
signoff_run = build/signoff/$(1)
signoff_parasitics = $(call signoff_run,$(1))/parasitics/SS.spef
signoff_timing = $(call signoff_run,$(1))/timing/func/SS/sta.tsv

# A sign-off run has judged this layout when its report holds the DEF's hash
signoff_judged = [ -f $(call signoff_parasitics,$(1)) ] && [ -f $(call signoff_timing,$(1)) ] && \
	grep -qs "$$(sha256sum < $(BUILD)/final.def | cut -c1-64)" $(call signoff_run,$(1))/report.json

# Port-slack table of each grade
# The routed database is timed at the grade's period on the sign-off run's
# own parasitics once that run has judged this layout, and on the router's
# until then. The table's first line names the files that it read.
define port_slack_view
$(VIEW_STAMPS)/port_slack_$(1).stamp: $(BUILD)/final.spef FORCE
	@if $$(call signoff_judged,$(1)); then timing="$$(call signoff_parasitics,$(1)) $$(call signoff_timing,$(1))"; \
	else timing=$(BUILD)/final.spef; fi; \
	$$(call stamp,$$@,scripts/port_slack.tcl flow/settings.tcl flow/read_libraries.tcl flow/read_constraints.tcl \
		$$(FUNC_SDC) $(VIEW_STAMPS)/period_$(1).txt $(BUILD)/final.odb $$$$timing)

$(VIEWS)/$(1)_port_slack.txt: $(VIEW_STAMPS)/port_slack_$(1).stamp
	@mkdir -p $(VIEWS)
	@if $$(call signoff_judged,$(1)); then \
		set -- SLACK_SPEF=$$(call signoff_parasitics,$(1)) SLACK_SIGNOFF=$$(call signoff_timing,$(1)); \
	else set -- SLACK_SPEF=$(BUILD)/final.spef; fi; \
	$$(MAKE) --no-print-directory port-slack CLK_CORE_PERIOD_PS=$(GRADE_PERIOD_$(1)) SLACK_DB=$(BUILD)/final.odb SLACK_TABLE=$$@ "$$$$@"
endef

$(foreach grade,$(GRADES),$(eval $(call port_slack_view,$(grade))))

port-slack-view: $(foreach grade,$(GRADES),$(VIEWS)/$(grade)_port_slack.txt)

# Views check
# Each corner's views are read at a top with two blocks, and each hand-off
# constraints file against the netlist, in sessions of their own.
views-check: views
	@mkdir -p $(VIEW_CHECKS)
	@status=0; \
	for grade in $(GRADES); do \
		for corner in $(VIEW_CORNERS); do \
			log=$(VIEW_CHECKS)/views_$${grade}_$$corner.log; \
			VIEWS_DIR=$(VIEWS) VIEWS_GRADE=$$grade VIEWS_CORNER=$$corner VIEWS_ROWS=$(VIEW_CHECKS)/model_$${grade}_$$corner.tsv \
				$(OPEN_ROUTER) scripts/views_check.tcl > $$log 2>&1 || status=1; \
			grep -v '^\[INFO\|^  [A-Za-z]' $$log; \
		done; \
		for mode in $(HANDOFF_MODES); do \
			for corner in $(VIEW_CORNERS); do \
				log=$(VIEW_CHECKS)/sdc_$${grade}_$${mode}_$$corner.log; \
				VIEWS_DIR=$(VIEWS) VIEWS_GRADE=$$grade VIEWS_CORNER=$$corner VIEWS_MODE=$$mode \
					$(OPEN_TIMER) scripts/views_sdc_check.tcl > $$log 2>&1 || status=1; \
				grep -v '^\[INFO\|^read ' $$log; \
			done; \
		done; \
	done; \
	if [ $$status = 0 ]; then echo "the hand-off views passed"; else echo "FAIL  the hand-off views failed"; fi; \
	exit $$status

# Views check on faulty views
# Each case links every view but one, which is broken: a LEF without one
# pin, a missing FF model, constraints that still call the sign-off helper,
# and a port-slack table that does not name its source. Each runs the session
# that reads its broken view.
views-check-fails: views
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEW_CHECKS)
	@for fault in lef_pin no_model sdc_helper slack_source; do \
		mkdir -p $(VIEWS_BAD)/$$fault && cp -rs $(CURDIR)/$(VIEWS)/. $(VIEWS_BAD)/$$fault/; \
	done
	@rm $(VIEWS_BAD)/lef_pin/$(TOP).lef && \
		awk '/^  PIN rx_tdata\[5\]$$/ { skip = 1 } !skip { print } /^  END rx_tdata\[5\]$$/ { skip = 0 }' \
		$(VIEWS)/$(TOP).lef > $(VIEWS_BAD)/lef_pin/$(TOP).lef
	@rm $(VIEWS_BAD)/no_model/$(TOP)_FF.lib
	@rm $(VIEWS_BAD)/sdc_helper/sdc/$(TOP)_func_SS.sdc && cp constraints/$(TOP)_func.sdc $(VIEWS_BAD)/sdc_helper/sdc/$(TOP)_func_SS.sdc
	@rm $(VIEWS_BAD)/slack_source/$(TOP)_port_slack.txt && \
		sed '1s/ from .*$$//' $(VIEWS)/$(TOP)_port_slack.txt > $(VIEWS_BAD)/slack_source/$(TOP)_port_slack.txt
	@missed=0; \
	for case in "lef_pin|SS|views_check.tcl|^FAIL  pins: rx_tdata\[5\] missing from LEF$$" \
		"no_model|FF|views_check.tcl|^FAIL  missing view: .*_FF\.lib$$" \
		"sdc_helper|SS|views_sdc_check.tcl|^FAIL  hand-off constraints: .*still needs another file" \
		"slack_source|SS|views_check.tcl|^FAIL  port slack: the first line"; do \
		IFS='|' read -r fault corner script expected <<< "$$case"; \
		log=$(VIEW_CHECKS)/fault_$$fault.log; \
		if [ $$script = views_check.tcl ]; then tool="$(OPEN_ROUTER)"; else tool="$(OPEN_TIMER)"; fi; \
		echo "== $$fault: $$script at $$corner"; \
		if VIEWS_DIR=$(VIEWS_BAD)/$$fault VIEWS_CORNER=$$corner VIEWS_MODE=func $$tool scripts/$$script > $$log 2>&1; then \
			echo "the views check passed $(VIEWS_BAD)/$$fault"; missed=1; \
		elif grep -q "$$expected" $$log; then grep "$$expected" $$log | cut -c1-150; \
		else tail -5 $$log; echo "the views check failed on $(VIEWS_BAD)/$$fault without finding the fault"; missed=1; fi; \
	done; \
	if [ $$missed = 0 ]; then echo "the views check failed on every faulty view, as it must"; fi; \
	exit $$missed

# Timing model against port slack
# The model's slack at the top is set beside the routed block's, timed with
# each grade's resolved hand-off constraints on the flow's and on
# sign-off's parasitics, and beside that grade's sign-off port slack.
define liberty_slack_grade
.PHONY: liberty-slack-$(1)
liberty-slack-$(1): views-check
	@if ! { $(call signoff_judged,$(1)); }; then echo "FAIL  no sign-off run of this layout in $(call signoff_run,$(1))"; exit 1; fi
	@for parasitics in router signoff; do \
		if [ $$$$parasitics = router ]; then spef=$(BUILD)/final.spef; references=; \
		else spef=$(call signoff_parasitics,$(1)); references=$(call signoff_timing,$(1)); fi; \
		log=$(VIEW_CHECKS)/block_$(1)_$$$$parasitics.log; \
		SLACK_DB=$(BUILD)/final.odb SLACK_SPEF=$$$$spef SLACK_SDC=$(VIEWS)/sdc/$(1)_func_SS.sdc \
			SLACK_REFERENCES=$$$$references SLACK_ROWS=$(VIEW_CHECKS)/block_$(1)_$$$$parasitics.tsv \
			$(PINNED) $(ROUTER) scripts/interface_slack.tcl > $$$$log 2>&1 || { tail -20 $$$$log; exit 1; }; \
		$(QUIET_LOG) $$$$log; \
	done
	@CLK_CORE_PERIOD_PS=$(GRADE_PERIOD_$(1)) MODEL_ROWS=$(VIEW_CHECKS)/model_$(1)_SS.tsv ROUTER_ROWS=$(VIEW_CHECKS)/block_$(1)_router.tsv \
		SIGNOFF_ROWS=$(VIEW_CHECKS)/block_$(1)_signoff.tsv SIGNOFF_TIMING=$(call signoff_timing,$(1)) \
		SLACK_TABLE=$(VIEWS)/$(1)_liberty_slack.txt tclsh scripts/liberty_slack.tcl
endef

$(foreach grade,$(GRADES),$(eval $(call liberty_slack_grade,$(grade))))

liberty-slack: $(foreach grade,$(GRADES),liberty-slack-$(grade))

# Release 1.5's views
# They are rebuilt in a clone of the release commit in a folder of its own,
# and the pins, models, constraints and port slack of this layout's 1.0 GHz
# grade are set beside them. PREVIOUS_VIEWS may name views built elsewhere.
PREVIOUS_COMMIT := 7200cf4
PREVIOUS := build/release15
PREVIOUS_VIEWS ?= $(PREVIOUS)/build/views
PREVIOUS_GRADE ?= tuba_tlc
VIEWS_COMPARED := $(VIEW_CHECKS)/compare

$(PREVIOUS)/build/views/$(TOP).lef:
	@echo "release 1.5 views from $(PREVIOUS_COMMIT)"
	@mkdir -p $(LOGS) && rm -rf $(PREVIOUS)
	@git clone -q --no-checkout . $(PREVIOUS) && git -C $(PREVIOUS) checkout -q $(PREVIOUS_COMMIT)
	@env -u CLK_CORE_PERIOD_PS -u MAKEFLAGS $(MAKE) -C $(PREVIOUS) --no-print-directory views > $(LOGS)/release15_views.log 2>&1 || \
		{ tail -20 $(LOGS)/release15_views.log; exit 1; }

.PHONY: views-compare views-compare-fails

views-compare: views $(PREVIOUS_VIEWS)/$(TOP).lef
	@mkdir -p $(VIEWS_COMPARED)
	@python3 scripts/views_compare.py --old-grade $(PREVIOUS_GRADE) $(PREVIOUS_VIEWS) $(VIEWS) | tee $(VIEWS_COMPARED)/release15.txt; exit $${PIPESTATUS[0]}

# Compare against a LEF without one pin and a model with an arc of no type
views-compare-fails: views $(PREVIOUS_VIEWS)/$(TOP).lef
	@rm -rf $(VIEWS_BAD)/compare && mkdir -p $(VIEWS_BAD)/compare && cp -rs $(CURDIR)/$(VIEWS)/. $(VIEWS_BAD)/compare/
	@rm $(VIEWS_BAD)/compare/$(TOP).lef && \
		awk '/^  PIN rx_tdata\[5\]$$/ { skip = 1 } !skip { print } /^  END rx_tdata\[5\]$$/ { skip = 0 }' \
		$(VIEWS)/$(TOP).lef > $(VIEWS_BAD)/compare/$(TOP).lef
	@if python3 scripts/views_compare.py $(VIEWS) $(VIEWS_BAD)/compare > $(VIEWS_BAD)/compare.log 2>&1; then \
		cat $(VIEWS_BAD)/compare.log; echo "the views comparison passed a LEF without a pin"; exit 1; fi
	@grep '^FAIL' $(VIEWS_BAD)/compare.log
	@echo "the views comparison failed on a LEF without a pin, as it must"
	@rm -rf $(VIEWS_BAD)/compare_model && mkdir -p $(VIEWS_BAD)/compare_model && cp -rs $(CURDIR)/$(VIEWS)/. $(VIEWS_BAD)/compare_model/
	@rm $(VIEWS_BAD)/compare_model/$(TOP)_SS.lib && \
		awk '!done && /timing_type : rising_edge;/ { done = 1; next } { print }' \
		$(VIEWS)/$(TOP)_SS.lib > $(VIEWS_BAD)/compare_model/$(TOP)_SS.lib
	@if python3 scripts/views_compare.py $(PREVIOUS_VIEWS) $(VIEWS_BAD)/compare_model > $(VIEWS_BAD)/compare_model.log 2>&1; then \
		cat $(VIEWS_BAD)/compare_model.log; echo "the views comparison passed a model with an arc of no type"; exit 1; fi
	@grep '^FAIL' $(VIEWS_BAD)/compare_model.log
	@echo "the views comparison failed on a model with an arc of no type, as it must"
