# Project checks and continuous integration

CHECKS := build/ci
CHECK_LOGS := $(CHECKS)/logs
QUIET_LOG := grep -v '^read \|^\[INFO\|^generated-by\|^wrote '

.PHONY: ci grade-design grade-design-fails signoff-ci signoff-ci-1100mhz early-ci-1100mhz flow-check flow-check-fails equivalence equivalence-fails early-ci \
	slvt-share slvt-share-fails port-slack port-slack-fails

# The layout files are named here by recipes only, because the Makefile sets
# their folder after it includes this file.
layout = $(MAKE) --no-print-directory $(BUILD)/$(1) && mkdir -p $(CHECK_LOGS)

# Continuous integration
CI_STEPS := grade-design grade-design-fails signoff-ci signoff-ci-1100mhz bench-test-mode-fails test-mode-bench-fails vectors-current bench-period-fails \
	flow-check flow-check-fails \
	equivalence equivalence-fails early-ci early-ci-1100mhz \
	check-floorplan check-floorplan-fails check-floorplan-chains-fails slvt-share slvt-share-fails port-slack port-slack-fails \
	scan-traffic scan-traffic-fails scan-traffic-vectors mutants-seed2 mutants-seed2-fails mutants-seed2-survivors mutants-seed2-vectors \
	core-reset-status core-reset-status-fails core-reset-alarm core-reset-alarm-fails

ci:
	@passed=0; failed=0; failures=""; index=0; started=$$(date +%s); \
	for step in $(CI_STEPS); do \
		index=$$((index + 1)); begun=$$(date +%s); \
		echo "== step $$index of $(words $(CI_STEPS)): $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); verdict=passed; \
		else \
			failed=$$((failed + 1)); verdict=FAILED; failures="$$failures $$step"; \
		fi; \
		echo "== $$step $$verdict in $$(( $$(date +%s) - begun )) s"; \
	done; \
	echo "== $$(( ($$(date +%s) - started) / 60 )) min $$(( ($$(date +%s) - started) % 60 )) s in all"; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Design file of the 1.1 GHz grade
# It must be design.json with the clk_core period and target at 0.909 ns, and
# the check must fail on a design.json that differs elsewhere.
grade-design:
	@python3 scripts/grade_design.py --check

grade-design-fails:
	@mkdir -p $(CHECK_LOGS)
	@sed 's/"seconds": \([0-9]*\)/"seconds": 1\1/' design.json > $(CHECKS)/design_changed.json
	@if cmp -s design.json $(CHECKS)/design_changed.json; then echo "the changed design file equals design.json"; exit 1; fi
	@if python3 scripts/grade_design.py --check --base $(CHECKS)/design_changed.json > $(CHECK_LOGS)/grade_design_fails.log 2>&1; then \
		echo "the grade design check passed a grade file that does not follow its base"; exit 1; fi
	@grep '^FAIL' $(CHECK_LOGS)/grade_design_fails.log
	@echo "the grade design check failed on a base that differs from the grade file, as it must"

# Sign-off of the RTL, the testbench and its mutants
# Each grade runs the bench at its own period.
signoff-ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CHECKS)/signoff

signoff-ci-1100mhz:
	signoff run signoff/$(TOP)_1100mhz.toml --only lock,design,bench,coverage,mutants --out $(CHECKS)/signoff_1100mhz

# Flow check after global placement
# The database is checked under the constraints of each mode.
FLOW_CHECK_MODES := constraints/tuba_tlc_func.sdc constraints/tuba_tlc_shift.sdc

flow-check:
	@$(call layout,5_global_place.odb)
	@status=0; \
	for sdc in $(FLOW_CHECK_MODES); do \
		log=$(CHECK_LOGS)/flow_check_$$(basename $$sdc .sdc).log; \
		CHECK_DB=$(BUILD)/5_global_place.odb CHECK_SDC=$$sdc $(ROUTER) scripts/flow_check.tcl > $$log 2>&1 || status=1; \
		$(QUIET_LOG) $$log; \
	done; \
	exit $$status

FLOW_CHECK_FAULTS := constraints endpoints "macros placed" "macros inside the core" "macros apart" "macros on grid" supplies

flow-check-fails:
	@$(call layout,5_global_place.odb)
	@FAULTS_FROM=$(BUILD)/5_global_place.odb FAULTS_TO=$(CHECKS)/flow_check_faults.odb \
		$(ROUTER) tests/cases/flow_check_faults.tcl > $(CHECK_LOGS)/flow_check_faults.log 2>&1 || \
		{ tail -20 $(CHECK_LOGS)/flow_check_faults.log; exit 1; }
	@log=$(CHECK_LOGS)/flow_check_fails.log; \
	if CHECK_DB=$(CHECKS)/flow_check_faults.odb CHECK_SDC=tests/cases/flow_check_faults.sdc \
		$(ROUTER) scripts/flow_check.tcl > $$log 2>&1; then \
		echo "the flow check passed a database and constraints with deliberate faults"; exit 1; \
	fi; \
	if ! grep -q '^flow check: [0-9]* failed' $$log; then tail -20 $$log; exit 1; fi; \
	missed=0; \
	for fault in $(FLOW_CHECK_FAULTS); do \
		if grep -q "^FAIL  $$fault:" $$log; then grep "^FAIL  $$fault:" $$log | cut -c1-150; \
		else echo "the flow check missed the fault in $$fault"; missed=1; fi; \
	done; \
	if [ $$missed = 0 ]; then echo "the flow check failed on every deliberate fault, as it must"; fi; \
	exit $$missed

# Equivalence of the placed netlist with the RTL
# The netlist is written from the last database that this part of the flow
# makes, with the scan chains stitched.
equivalence:
	@$(call layout,7_detail_place.odb)
	@echo "netlist of $(BUILD)/7_detail_place.odb"
	@NETLIST_DB=$(BUILD)/7_detail_place.odb NETLIST_OUT=$(CHECKS)/placed_netlist.v \
		$(ROUTER) scripts/write_netlist.tcl > $(CHECK_LOGS)/placed_netlist.log 2>&1 || \
		{ tail -20 $(CHECK_LOGS)/placed_netlist.log; exit 1; }
	@$(EQUIVALENCE) $(CHECKS)/equivalence $(CHECKS)/placed_netlist.v $(BUILD)/synth/stages $(RTL)

equivalence-fails:
	@$(call layout,7_detail_place.odb)
	@FAULTS_FROM=$(BUILD)/7_detail_place.odb FAULTS_TO=$(CHECKS)/equivalence_fault.odb \
		$(ROUTER) tests/cases/equivalence_fault.tcl > $(CHECK_LOGS)/equivalence_fault.log 2>&1 || \
		{ tail -20 $(CHECK_LOGS)/equivalence_fault.log; exit 1; }
	@grep '^fault:' $(CHECK_LOGS)/equivalence_fault.log
	@NETLIST_DB=$(CHECKS)/equivalence_fault.odb NETLIST_OUT=$(CHECKS)/equivalence_fault.v \
		$(ROUTER) scripts/write_netlist.tcl > $(CHECK_LOGS)/equivalence_fault_netlist.log 2>&1 || \
		{ tail -20 $(CHECK_LOGS)/equivalence_fault_netlist.log; exit 1; }
	@log=$(CHECK_LOGS)/equivalence_fails.log; \
	if $(EQUIVALENCE) $(CHECKS)/equivalence_fault $(CHECKS)/equivalence_fault.v $(BUILD)/synth/stages $(RTL) > $$log 2>&1; then \
		cat $$log; echo "the equivalence check passed a netlist with a deliberate fault"; exit 1; \
	fi; \
	cat $$log; \
	if grep -q 'NOT-EQUIVALENT' $$log; then echo "the equivalence check found the deliberate fault, as it must"; \
	else echo "the equivalence check failed without finding the deliberate fault"; exit 1; fi

# Early sign-off of the placed layout
early-ci:
	@$(call layout,7_detail_place.odb)
	signoff run signoff/$(TOP).toml --early $(BUILD)/7_detail_place.def --out $(CHECKS)/early

early-ci-1100mhz:
	@$(call layout,7_detail_place.odb)
	signoff run signoff/$(TOP)_1100mhz.toml --early $(BUILD)/7_detail_place.def --out $(CHECKS)/early_1100mhz

# SLVT share of the placed cells
SHARE_DEF ?= $(BUILD)/7_detail_place.def
slvt-share:
	@$(call layout,7_detail_place.odb)
	@SHARE_DEF=$(SHARE_DEF) $(ROUTER) scripts/slvt_share.tcl > $(CHECK_LOGS)/slvt_share.log 2>&1; \
	status=$$?; $(QUIET_LOG) $(CHECK_LOGS)/slvt_share.log; exit $$status

slvt-share-fails:
	@mkdir -p $(CHECK_LOGS)
	@log=$(CHECK_LOGS)/slvt_share_fails.log; \
	if SHARE_DEF=tests/cases/slvt_heavy.def $(ROUTER) scripts/slvt_share.tcl > $$log 2>&1; then \
		echo "the SLVT share check passed a placement with three SLVT cells in four"; exit 1; \
	fi; \
	if grep '^FAIL  SLVT share' $$log; then echo "the SLVT share check failed on too many SLVT cells, as it must"; \
	else tail -20 $$log; exit 1; fi

# Register file port slack
# The placed database is timed with estimated wires until a routed one is
# given, with its parasitics, as SLACK_DB and SLACK_SPEF.
SLACK_DB ?= $(BUILD)/7_detail_place.odb
SLACK_SPEF ?=
SLACK_TABLE ?= $(CHECKS)/port_slack.txt

port-slack:
	@$(MAKE) --no-print-directory $(SLACK_DB) && mkdir -p $(CHECK_LOGS)
	@SLACK_DB=$(SLACK_DB) SLACK_SPEF=$(SLACK_SPEF) SLACK_TABLE=$(SLACK_TABLE) \
		$(ROUTER) scripts/port_slack.tcl > $(CHECK_LOGS)/port_slack.log 2>&1; \
	status=$$?; $(QUIET_LOG) $(CHECK_LOGS)/port_slack.log; echo "table in $(SLACK_TABLE)"; exit $$status

port-slack-fails:
	@$(call layout,7_detail_place.odb)
	@log=$(CHECK_LOGS)/port_slack_fails.log; \
	if SLACK_DB=$(BUILD)/7_detail_place.odb SLACK_SDC=tests/cases/port_slack_tight.sdc SLACK_TABLE=$(CHECKS)/port_slack_tight.txt \
		$(ROUTER) scripts/port_slack.tcl > $$log 2>&1; then \
		echo "the port slack table passed constraints that no path can meet"; exit 1; \
	fi; \
	if grep '^FAIL  port slack' $$log; then echo "the port slack table failed on constraints that no path can meet, as it must"; \
	else tail -20 $$log; exit 1; fi
