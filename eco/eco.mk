# Release 1.4: metal-only ECO of release 1.3.1's finished layout

include eco/sources.mk

ECO_FLOW := $(ECO)/flow
ECO_START := build/flow
ECO_LAYERS := M2-M4
ECO_GRADES := $(TOP)_eco14 $(TOP)_eco14_1100mhz
ECO_LEFS = $(shell echo 'source flow/settings.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lef]' | tclsh)
ECO_TECH_LEF = $(firstword $(ECO_LEFS))

# Setup files of the ECO stages
# The start's period stamp is named by its own path, so that the views,
# which run with BUILD set to the ECO's folder, see the same inputs.
ECO_SETUP := flow/settings.tcl flow/read_libraries.tcl flow/read_constraints.tcl \
	$(filter-out $(PERIOD_STAMP),$(FUNC_SDC)) $(ECO_START)/period.txt $(CORNER_SETUP)

.PHONY: eco14 eco14-views eco14-signoff-run signoff-eco14 eco14-lef-equal eco14-views-compare \
	eco14-synth eco14-mask-table eco14-timing-compare eco14-timing-compare-fails

eco14: $(ECO_FLOW)/final.gds

# Pin moves and cut wires
# Each clock gate's test enable leaves the test_mode tree for the nearest
# wire of the scan_en tree, a buffer whose whole load is gate enables moves
# as one pin, and the loads of the two version tie cells trade places. The
# wire that only reached a departed pin is cut below the held layers.
$(ECO_FLOW)/edit.stamp: $(ECO_START)/final.gds FORCE
	@$(call stamp,$@,eco/wires.py flow/settings.tcl $(ECO_START)/final.def)

$(ECO_FLOW)/patched.def: $(ECO_FLOW)/edit.stamp
	@echo "eco pin moves"
	@mkdir -p $(ECO_FLOW)/reports $(ECO_LOGS)
	@python3 eco/wires.py edit --def $(ECO_START)/final.def --lef $(ECO_LEFS) \
		--from-port test_mode --to-port scan_en --gate 'ICG*/SE' --buffers 'BUF*' \
		--swap u_apb_regs.u_version.u_bit_0 u_apb_regs.u_version.u_bit_1 --target-layers M2 M3 M4 \
		--patched $@ --scratch $(ECO_FLOW)/scratch.def --report $(ECO_FLOW)/reports/moves.tsv \
		> $(ECO_LOGS)/edit.log 2>&1 || { tail -20 $(ECO_LOGS)/edit.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_LOGS)/edit.log

# New wires with every other net held
$(ECO_FLOW)/route.stamp: $(ECO_FLOW)/patched.def FORCE
	@$(call stamp,$@,eco/route.tcl flow/settings.tcl $(ECO_FLOW)/scratch.def $(ECO_FLOW)/scratch.def.nets)

$(ECO_FLOW)/scratch_routed.def: $(ECO_FLOW)/route.stamp
	@echo "eco routing"
	@ECO_SCRATCH_DEF=$(ECO_FLOW)/scratch.def ECO_LAYERS=$(ECO_LAYERS) ECO_REPORTS=$(ECO_FLOW)/reports ECO_ROUTED_DEF=$@ \
		$(PINNED) $(ROUTER) eco/route.tcl > $(ECO_LOGS)/route.log 2>&1 || { tail -20 $(ECO_LOGS)/route.log; exit 1; }
	@grep -h "Number of violations\|Total wire length =" $(ECO_LOGS)/route.log | tail -2

# Splice the new wires into the patched layout
$(ECO_FLOW)/splice.stamp: $(ECO_FLOW)/scratch_routed.def FORCE
	@$(call stamp,$@,eco/wires.py $(ECO_FLOW)/patched.def $(ECO_FLOW)/scratch_routed.def)

$(ECO_FLOW)/spliced.def: $(ECO_FLOW)/splice.stamp
	@python3 eco/wires.py splice --patched $(ECO_FLOW)/patched.def --routed $(ECO_FLOW)/scratch_routed.def \
		--nets $(ECO_FLOW)/scratch.def.nets --lef-tech $(ECO_TECH_LEF) --out $@

# Edited nets, with their connections and whole wires
$(ECO_FLOW)/edits.tcl: $(ECO_FLOW)/spliced.def
	@python3 eco/wires.py edits --start $(ECO_START)/final.def --spliced $< --out $@

# Final database, parasitics and drop, with no second fill
# The edited nets are written into release 1.3.1's own database, so that
# every other object keeps its order and attributes.
$(ECO_FLOW)/final.stamp: $(ECO_FLOW)/edits.tcl FORCE
	@$(call stamp,$@,eco/finish.tcl $(ECO_SETUP) $(ECO_START)/final.odb $(ECO_FLOW)/edits.tcl)

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.stamp
	@echo "eco finish"
	@RESULTS_DIR=$(ECO_FLOW) REPORTS_DIR=$(ECO_FLOW)/reports ECO_START_DB=$(ECO_START)/final.odb ECO_EDITS=$(ECO_FLOW)/edits.tcl \
		$(PINNED) $(ROUTER) eco/finish.tcl > $(ECO_LOGS)/finish.log 2>&1 || { tail -20 $(ECO_LOGS)/finish.log; exit 1; }
	@grep -h "^edited" $(ECO_LOGS)/finish.log

$(ECO_FLOW)/gds.stamp: $(ECO_FLOW)/final.odb FORCE
	@$(call stamp,$@,flow/gds.py $(ECO_FLOW)/final.def)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/gds.stamp
	@echo "eco gds"
	@klayout -zz -rd def_path=$(ECO_FLOW)/final.def -rd gds_path=$@ -r flow/gds.py > $(ECO_LOGS)/gds.log 2>&1 || \
		{ tail -20 $(ECO_LOGS)/gds.log; exit 1; }

# Synthesis of the patched RTL
# Sign-off compares the ECO's netlist with it, as the RTL's own netlist.
eco14-synth: $(ECO)/synth/$(TOP).v

$(ECO)/synth.stamp: $(ECO)/design.json FORCE
	@$(call stamp,$@,$(ECO_RTL) tools/synth.tcl tools/tools.mk $(filter-out $(PERIOD_STAMP),$(FUNC_SDC)) $(ECO_START)/period.txt)

$(ECO)/synth/$(TOP).v: $(ECO)/synth.stamp
	@echo "eco synthesis"
	@mkdir -p $(ECO_LOGS)
	@$(SYNTHESIS) netlist $(ECO)/synth $(TOP) $(ECO_RTL) > $(ECO_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_LOGS)/synth.log

# Hand-off views of the ECO layout
# The shift mode's constraints leave scan_en free.
ECO_VIEWS := BUILD=$(ECO_FLOW) VIEWS=$(ECO)/views LAYOUT_FROM=eco14 GRADES="$(ECO_GRADES)" \
	GRADE_PERIOD_$(TOP)_eco14=1000 GRADE_PERIOD_$(TOP)_eco14_1100mhz=909 \
	MODE_SDC_shift=constraints/$(TOP)_shift_capture.sdc

eco14-views: $(ECO_FLOW)/final.gds
	@$(MAKE) --no-print-directory views $(ECO_VIEWS)

# The LEF abstract must not change
eco14-lef-equal: eco14-views views
	@if cmp -s $(VIEWS)/$(TOP).lef $(ECO)/views/$(TOP).lef; then \
		echo "eco14-lef-equal: PASS, release 1.4's LEF equals release 1.3.1's"; \
	else diff $(VIEWS)/$(TOP).lef $(ECO)/views/$(TOP).lef | head -20; echo "eco14-lef-equal: FAIL, the LEF changed"; exit 1; fi

# Views of both releases side by side
eco14-views-compare: eco14-views views
	@mkdir -p $(ECO)/compare
	@for pair in "$(TOP) $(TOP)_eco14" "$(TOP)_1100mhz $(TOP)_eco14_1100mhz"; do set -- $$pair; \
		python3 scripts/views_compare.py $(VIEWS) $(ECO)/views --old-grade $$1 --new-grade $$2 --added-lines shift \
			| tee $(ECO)/compare/views_$$2.txt; [ $${PIPESTATUS[0]} -eq 0 ] || exit 1; done

# Sign-off of both grades of release 1.4
eco14-signoff-run: eco14-views $(ECO)/synth/$(TOP).v
	@mkdir -p $(ECO_LOGS)
	@status=0; for grade in $(ECO_GRADES); do \
		signoff run signoff/$$grade.toml $(SIGNOFF_FLAGS) --out build/signoff/$$grade 2>&1 | tee $(ECO_LOGS)/signoff_$$grade.log; \
		grep -q '^SIGNOFF PASS' $(ECO_LOGS)/signoff_$$grade.log || status=1; \
	done; exit $$status

# Project checks on the ECO layout
ECO_LAYOUT := VERIFY_NETLIST=$(ECO_FLOW)/final.v VERIFY_DIR=$(ECO_VERIFY) RTL="$(ECO_RTL)" \
	FLOORPLAN_PLACED_DEF=$(ECO_FLOW)/final.def SHARE_DEF=$(ECO_FLOW)/final.def
ECO_LAYOUT_STEPS := scan-sim xprop-sim slvt-share

.PHONY: $(addprefix eco14-,$(ECO_LAYOUT_STEPS))

$(addprefix eco14-,$(ECO_LAYOUT_STEPS)): eco14-%: $(ECO_FLOW)/final.gds
	@$(MAKE) --no-print-directory $* $(ECO_LAYOUT)

# Before and after tables
eco14-mask-table: $(ECO_FLOW)/final.gds
	@$(MAKE) --no-print-directory mask-table MASK_BEFORE=$(ECO_START)/final.gds MASK_AFTER=$(ECO_FLOW)/final.gds

# Both releases' sign-off runs must be in build/signoff already.
eco14-timing-compare:
	@for pair in "$(TOP) $(TOP)_eco14" "$(TOP)_1100mhz $(TOP)_eco14_1100mhz"; do set -- $$pair; \
		$(MAKE) --no-print-directory timing-compare COMPARE_BEFORE=build/signoff/$$1 COMPARE_AFTER=build/signoff/$$2 \
			COMPARE_TABLE=$(ECO)/compare/timing_$$2.rst || exit 1; done

eco14-timing-compare-fails:
	@$(MAKE) --no-print-directory timing-compare-fails COMPARE_BEFORE=build/signoff/$(TOP)

ECO_SIGNOFF_STEPS := eco14-signoff-run eco14-lef-equal eco14-views-compare eco14-vector-diff eco14-vector-diff-fails \
	eco14-test-mode-fails eco14-old-vectors-fail eco14-gate-enables eco14-gate-enables-fails eco14-scan-sim \
	scan-capture-sim scan-capture-sim-fails eco14-xprop-sim \
	eco14-slvt-share eco14-mask-table mask-table-fails eco14-timing-compare eco14-timing-compare-fails

signoff-eco14: eco14-views
	@$(call run_steps,$(ECO_SIGNOFF_STEPS),,release 1.4,$(foreach grade,$(ECO_GRADES),$(ECO_LOGS)/signoff_$(grade).log))

# Checks of the patched copy in CI
.PHONY: signoff-ci-eco14 signoff-ci-eco14-1100mhz

signoff-ci-eco14: eco14-sources
	signoff run signoff/$(TOP)_eco14.toml --only lock,design,bench,coverage,mutants --out $(CHECKS)/signoff_eco14

signoff-ci-eco14-1100mhz: eco14-sources
	signoff run signoff/$(TOP)_eco14_1100mhz.toml --only lock,design,bench,coverage,mutants --out $(CHECKS)/signoff_eco14_1100mhz

# Test enables of the clock gates in the netlist
# Every gate's SE must follow scan_en through buffers alone, and release
# 1.3.1's netlist, whose gates follow test_mode, must fail.
.PHONY: eco14-gate-enables eco14-gate-enables-fails

eco14-gate-enables: $(ECO_FLOW)/final.gds $(CELL_STUBS)
	@python3 tests/scan/gate_enables.py --netlist $(ECO_FLOW)/final.v --cells $(CELL_STUBS) --port scan_en

eco14-gate-enables-fails: $(CELL_STUBS)
	@echo "gate enables of release 1.3.1's netlist, which must fail"
	@if python3 tests/scan/gate_enables.py --netlist $(ECO_START)/final.v --cells $(CELL_STUBS) --port scan_en \
		> $(ECO_LOGS)/gate_enables_release.log 2>&1; then cat $(ECO_LOGS)/gate_enables_release.log; \
		echo "eco14-gate-enables-fails: FAIL, release 1.3.1's netlist passed"; exit 1; fi
	@grep "follow\|FAIL" $(ECO_LOGS)/gate_enables_release.log | tail -3
	@echo "eco14-gate-enables-fails: PASS, release 1.3.1's gates follow test_mode"
