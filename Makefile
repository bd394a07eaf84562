# Tuba-TLC build

include tools/tools.mk
include tests/verify.mk
include tests/scan_traffic/traffic.mk
include tests/mutants_seed2/mutants.mk
include tests/core_reset/core_reset.mk
include scripts/checks.mk
include scripts/placement.mk
include scripts/hold.mk

TOP := tuba_tlc
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SHELL := /bin/bash
BUILD := build/flow
LOGS := $(BUILD)/logs
NETLIST := $(BUILD)/synth/$(TOP).v
# Clock period of the layout
# One layout serves the specification's 1.0 GHz and the 1.1 GHz grade, so
# synthesis and the layout flow close it at the grade's 909 ps. The
# constraints take the clk_core period from CLK_CORE_PERIOD_PS, and each
# sign-off configuration sets its own for its modes. A stamp, written as
# make reads this file, holds the value, so that a new period redoes
# synthesis and every stage after it.
LAYOUT_PERIOD_PS := 909
export CLK_CORE_PERIOD_PS := $(LAYOUT_PERIOD_PS)
PERIOD_STAMP := $(BUILD)/period.txt
$(shell mkdir -p $(BUILD) && echo "clk_core $(LAYOUT_PERIOD_PS) ps" > $(PERIOD_STAMP).new && \
	if cmp -s $(PERIOD_STAMP).new $(PERIOD_STAMP); then rm $(PERIOD_STAMP).new; else mv $(PERIOD_STAMP).new $(PERIOD_STAMP); fi)
FUNC_SDC := constraints/tuba_tlc_func.sdc constraints/tuba_tlc_common.sdc constraints/tuba_tlc_period.sdc $(PERIOD_STAMP)
FLOW_SETUP := flow/settings.tcl flow/read_libraries.tcl flow/read_constraints.tcl $(FUNC_SDC)
VIEWER := openroad -no_splash -exit
EXTRACTION := openroad -no_splash -exit

# The placer and router run on eight threads, pinned to their own cores.
LAYOUT_CORES ?= 7-14
PINNED := taskset -c $(LAYOUT_CORES)

export RESULTS_DIR := $(BUILD)
export REPORTS_DIR := $(BUILD)/reports
export NETLIST

.PHONY: all synth floorplan place cts global-route route eco finish gds views signoff signoff-run signoff-timing picture failing-groups timing-groups \
	check-floorplan check-floorplan-fails check-floorplan-chains-fails early hold-buffer-table FORCE
.DELETE_ON_ERROR:

all: place picture check-floorplan

# Stamps
# A stamp holds the hashes of a step's inputs and is rewritten only when they
# change, so a step reruns on new content and never on a new date alone.
stamp = mkdir -p $(dir $(1)) $(LOGS) && sha256sum $(2) > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# Synthesis
synth: $(NETLIST)

$(BUILD)/synth.stamp: FORCE
	@$(call stamp,$@,$(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC))

$(NETLIST): $(BUILD)/synth.stamp
	@echo "synthesis"
	@$(SYNTHESIS) netlist $(BUILD)/synth $(TOP) $(RTL) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@$(SYNTHESIS) units $(BUILD)/synth $(TOP) $(RTL) > $(LOGS)/synth_units.log 2>&1 || { tail -20 $(LOGS)/synth_units.log; exit 1; }
	@grep -h "FLOW-040" $(LOGS)/synth.log

# Layout stages
# Each stage reads the database of the one before and saves its own as .odb
# and .def; its stamp covers its script, the common setup and that database.
define layout_stage
$(BUILD)/$(1).stamp: $(3) FORCE
	@$$(call stamp,$$@,flow/$(2).tcl $$(FLOW_SETUP) $(3))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@echo "$(2)"
	@$$(PINNED) $$(ROUTER) flow/$(2).tcl > $$(LOGS)/$(1).log 2>&1 || { tail -20 $$(LOGS)/$(1).log; exit 1; }
endef

# Stages after placement time both corners with the test controls free
CORNER_SETUP := flow/read_corners.tcl flow/report.tcl constraints/tuba_tlc_layout.sdc

# A layout made elsewhere (LAYOUT_FROM) is taken as it is, so that its
# views are made without these stages.
ifeq ($(LAYOUT_FROM),)
$(eval $(call layout_stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call layout_stage,2_pins,pins,$(BUILD)/1_floorplan.odb))
$(eval $(call layout_stage,3_power,power,$(BUILD)/2_pins.odb))
$(eval $(call layout_stage,4_scan_swap,scan_swap,$(BUILD)/3_power.odb))
$(eval $(call layout_stage,5_global_place,global_place,$(BUILD)/4_scan_swap.odb))
$(eval $(call layout_stage,6_scan_stitch,scan_stitch,$(BUILD)/5_global_place.odb))
$(eval $(call layout_stage,7_detail_place,detail_place,$(BUILD)/6_scan_stitch.odb flow/spare_cells.tcl))

$(eval $(call layout_stage,8_cts,cts,$(BUILD)/7_detail_place.odb flow/scan_reorder.tcl $(CORNER_SETUP)))
$(eval $(call layout_stage,9_global_route,global_route,$(BUILD)/8_cts.odb flow/downsize.tcl $(CORNER_SETUP)))
$(eval $(call layout_stage,10_route,route,$(BUILD)/9_global_route.odb $(CORNER_SETUP)))
$(eval $(call layout_stage,11_eco,eco,$(BUILD)/10_route.odb $(BUILD)/10_route.spef $(CORNER_SETUP)))
$(eval $(call layout_stage,final,finish,$(BUILD)/11_eco.odb $(CORNER_SETUP)))

# Parasitics of the routed layouts
# The router's own extraction gave up to a fifth more wire capacitance than
# OpenROAD's extraction with the kit's rules, which sign-off uses, and so
# hold slack up to 8 ps better than sign-off's. The ECO and every later
# figure take OpenROAD's extraction instead.
define extraction
$(BUILD)/$(1)_spef.stamp: $(BUILD)/$(1).odb FORCE
	@$$(call stamp,$$@,flow/extract.tcl flow/settings.tcl $(BUILD)/$(1).def)

$(BUILD)/$(1).spef: $(BUILD)/$(1)_spef.stamp
	@echo "extraction $(1)"
	@EXTRACT_DEF=$(BUILD)/$(1).def EXTRACT_SPEF=$$@ $$(PINNED) $$(EXTRACTION) flow/extract.tcl > $$(LOGS)/extract_$(1).log 2>&1 || \
		{ tail -20 $$(LOGS)/extract_$(1).log; rm -f $$@; exit 1; }
endef

$(eval $(call extraction,10_route))
$(eval $(call extraction,final))

# Figures of the final layout
$(BUILD)/final_report.stamp: $(BUILD)/final.spef FORCE
	@$(call stamp,$@,flow/final_report.tcl $(FLOW_SETUP) $(CORNER_SETUP) $(BUILD)/final.odb $(BUILD)/final.spef)

$(BUILD)/reports/final.txt: $(BUILD)/final_report.stamp
	@echo "final report"
	@$(PINNED) $(ROUTER) flow/final_report.tcl > $(LOGS)/final_report.log 2>&1 || { tail -20 $(LOGS)/final_report.log; exit 1; }

# GDS
# The final DEF is streamed with the kit's layer map and the cells' own
# drawings, which stay instances.
$(BUILD)/gds.stamp: $(BUILD)/final.odb FORCE
	@$(call stamp,$@,flow/gds.py $(BUILD)/final.def)

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	@echo "gds"
	@klayout -zz -rd def_path=$(BUILD)/final.def -rd gds_path=$@ -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
endif

floorplan: $(BUILD)/4_scan_swap.odb

place: $(BUILD)/7_detail_place.odb

cts: $(BUILD)/8_cts.odb

global-route: $(BUILD)/9_global_route.odb

route: $(BUILD)/10_route.odb

eco: $(BUILD)/11_eco.odb

finish: $(BUILD)/final.odb $(BUILD)/reports/final.txt

gds: $(BUILD)/final.gds $(BUILD)/reports/final.txt

# Hand-off views
# The views are gathered in their own folder and their stamps stay with the
# flow's. SS and FF share one SPEF, because the kit's extraction rules hold a
# single process corner.
VIEWS := build/views
VIEW_STAMPS := $(BUILD)/views
VIEW_CORNERS := SS FF
HANDOFF_MODES := func shift
MODE_SDC_func ?= constraints/$(TOP)_func.sdc
MODE_SDC_shift ?= constraints/$(TOP)_shift_capture.sdc

# Speed grades
# Each grade is named by its sign-off configuration and has its own hand-off
# constraints and port-slack table. Both take the one layout's other views.
GRADES := $(TOP) $(TOP)_1100mhz
GRADE_PERIOD_$(TOP) := 1000
GRADE_PERIOD_$(TOP)_1100mhz := 909
$(foreach grade,$(GRADES),$(shell mkdir -p $(VIEW_STAMPS) && echo "clk_core $(GRADE_PERIOD_$(grade)) ps" > $(VIEW_STAMPS)/period_$(grade).txt.new && \
	if cmp -s $(VIEW_STAMPS)/period_$(grade).txt.new $(VIEW_STAMPS)/period_$(grade).txt; then rm $(VIEW_STAMPS)/period_$(grade).txt.new; \
	else mv $(VIEW_STAMPS)/period_$(grade).txt.new $(VIEW_STAMPS)/period_$(grade).txt; fi))
VIEW_FILES := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).gds \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
	$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
		$(VIEWS)/sdc/$(grade)_$(mode)_$(corner).sdc))) \
	$(foreach grade,$(GRADES),$(VIEWS)/$(grade)_port_slack.txt)

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# Copy a built file into the views
define view_copy
$(VIEW_STAMPS)/$(notdir $(1)).stamp: $(3) FORCE
	@$$(call stamp,$$@,$(2))

$(1): $(VIEW_STAMPS)/$(notdir $(1)).stamp
	@mkdir -p $$(dir $$@)
	@cp $(2) $$@
endef

$(eval $(call view_copy,$(VIEWS)/$(TOP).gds,$(BUILD)/final.gds,$(BUILD)/final.gds))
$(eval $(call view_copy,$(VIEWS)/$(TOP).v,$(BUILD)/final.v,$(BUILD)/final.odb))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_copy,$(VIEWS)/$(TOP)_$(corner).spef,$(BUILD)/final.spef,$(BUILD)/final.spef)))

# LEF abstract
$(VIEW_STAMPS)/abstract.stamp: $(BUILD)/final.odb FORCE
	@$(call stamp,$@,flow/abstract.tcl flow/settings.tcl $(BUILD)/final.odb)

$(VIEWS)/$(TOP).lef: $(VIEW_STAMPS)/abstract.stamp
	@echo "abstract"
	@mkdir -p $(VIEWS)
	@VIEW_FILE=$@ $(PINNED) $(ROUTER) flow/abstract.tcl > $(LOGS)/abstract.log 2>&1 || { tail -20 $(LOGS)/abstract.log; exit 1; }

# Constraints of the timing models
# The driving cell of the inputs is left out, because the model would add
# its delay to every arc, those from the clock pins too.
MODEL_SDC := $(addprefix $(VIEW_STAMPS)/model_sdc/,tuba_tlc_func.sdc tuba_tlc_common.sdc tuba_tlc_period.sdc)

$(VIEW_STAMPS)/model_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	@grep -v '^ *set_driving_cell' $< > $@

# Timing models, one corner a session
define timing_model
$(VIEW_STAMPS)/timing_model_$(1).stamp: $(BUILD)/final.spef $(MODEL_SDC) FORCE
	@$$(call stamp,$$@,flow/timing_model.tcl flow/settings.tcl $(BUILD)/final.odb $(BUILD)/final.spef $(MODEL_SDC))

$(VIEWS)/$(TOP)_$(1).lib: $(VIEW_STAMPS)/timing_model_$(1).stamp
	@echo "timing model $(1)"
	@mkdir -p $(VIEWS)
	@VIEW_CORNER=$(1) VIEW_SDC=$(firstword $(MODEL_SDC)) VIEW_FILE=$$@ $$(PINNED) $$(ROUTER) flow/timing_model.tcl \
		> $$(LOGS)/timing_model_$(1).log 2>&1 || { tail -20 $$(LOGS)/timing_model_$(1).log; exit 1; }
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,$(corner))))

# Hand-off constraints, one grade, mode and corner a session
# The committed port delays count from a register that the sign-off helper
# picks on the routed block. The copies take that block's mean clock arrival
# as a number, so that they read without the helper.
define handoff_sdc
$(VIEW_STAMPS)/handoff_$(1)_$(2)_$(3).stamp: $(BUILD)/final.spef FORCE
	@$$(call stamp,$$@,flow/handoff_sdc.tcl flow/settings.tcl $(BUILD)/final.odb $(BUILD)/final.spef \
		$(MODE_SDC_$(2)) constraints/$(TOP)_common.sdc constraints/$(TOP)_period.sdc $(VIEW_STAMPS)/period_$(1).txt)

$(VIEWS)/sdc/$(1)_$(2)_$(3).sdc: $(VIEW_STAMPS)/handoff_$(1)_$(2)_$(3).stamp
	@echo "hand-off constraints $(1) $(2) $(3)"
	@CLK_CORE_PERIOD_PS=$(GRADE_PERIOD_$(1)) VIEW_CORNER=$(3) VIEW_SDC=$(MODE_SDC_$(2)) VIEW_FILE=$$@ \
		$$(PINNED) $$(ROUTER) flow/handoff_sdc.tcl \
		> $$(LOGS)/handoff_sdc_$(1)_$(2)_$(3).log 2>&1 || { tail -20 $$(LOGS)/handoff_sdc_$(1)_$(2)_$(3).log; exit 1; }
endef

$(foreach grade,$(GRADES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call handoff_sdc,$(grade),$(mode),$(corner))))))

# Port-slack table and the checks of the views
include scripts/views.mk

# Scan capture, run comparison and formal checks
include tests/scan/capture.mk
include scripts/compare.mk
include tests/formal/formal.mk

# Timing groups of sign-off on the routed layout
signoff-timing: $(BUILD)/final.gds
	signoff run signoff/$(TOP)_1100mhz.toml --only slack,electrical,clocks --out $(BUILD)/signoff_timing -j 8

# Failing setup endpoints by group
# The endpoints of a sign-off run at SS are grouped by unit, and the worst
# path of each failing group is timed again on that run's parasitics, at the
# period of the run's configuration.
GROUPS_RUN ?= build/signoff/tuba_tlc_1100mhz
GROUPS_PERIOD_PS ?= 909
GROUPS_DIR := build/failing_groups

failing-groups:
	@mkdir -p $(GROUPS_DIR)
	@python3 scripts/failing_groups.py $(GROUPS_RUN)/timing/func/SS/sta.tsv --worst $(GROUPS_DIR)/worst.txt
	@if [ -s $(GROUPS_DIR)/worst.txt ]; then \
		CLK_CORE_PERIOD_PS=$(GROUPS_PERIOD_PS) GROUP_DB=$(BUILD)/final.odb GROUP_SPEF=$(GROUPS_RUN)/parasitics/SS.spef \
		GROUP_WORST=$(GROUPS_DIR)/worst.txt $(PINNED) $(ROUTER) scripts/group_paths.tcl > $(GROUPS_DIR)/paths.log 2>&1; \
		status=$$?; $(QUIET_LOG) $(GROUPS_DIR)/paths.log | grep -v STA-1212; exit $$status; fi

# Setup at SS and hold at FF by group
# Every endpoint of a sign-off run's functional mode is grouped by unit,
# failing or not, for the before-and-after tables of the run records.
timing-groups:
	@mkdir -p $(GROUPS_DIR)
	@python3 scripts/failing_groups.py $(GROUPS_RUN)/timing/func/SS/sta.tsv | tee $(GROUPS_DIR)/setup_SS.txt; exit $${PIPESTATUS[0]}
	@python3 scripts/failing_groups.py --check hold $(GROUPS_RUN)/timing/func/FF/sta.tsv | tee $(GROUPS_DIR)/hold_FF.txt; exit $${PIPESTATUS[0]}

# Sign-off of the routed layout
# The project's own scripts run on the routed layout after the sign-off
# command, each whatever the steps before it gave. Only a SIGNOFF PASS
# counts as passed, and the target fails if any step did.
# Both grades' configurations judge the one layout, each in a run of its own.
SIGNOFF_OUT := build/signoff/$(TOP)
SIGNOFF_STEPS := signoff-run signoff-run-1100mhz vectors-current bench-period-fails scan-sim xprop-sim slvt-share port-slack-view check-floorplan \
	views-check liberty-slack placement-table hold-buffer-table worst-paths views-compare views-compare-fails \
	scan-capture-sim scan-capture-sim-fails gate-enables gate-enables-fails timing-compare-fails \
	hold-difference hold-difference-fails
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(foreach grade,$(GRADES),$(LOGS)/signoff_$(grade).log)
ROUTED_LAYOUT := VERIFY_NETLIST=$(BUILD)/final.v FLOORPLAN_PLACED_DEF=$(BUILD)/final.def SHARE_DEF=$(BUILD)/final.def \
	COMPARE_BEFORE=$(SIGNOFF_OUT)

define signoff_grade
.PHONY: $(1)
$(1): views
	@mkdir -p $(LOGS)
	@signoff run signoff/$(2).toml $$(SIGNOFF_FLAGS) --out build/signoff/$(2) 2>&1 | tee $(LOGS)/signoff_$(2).log
	@grep -q '^SIGNOFF PASS' $(LOGS)/signoff_$(2).log
endef

$(eval $(call signoff_grade,signoff-run,$(TOP)))
$(eval $(call signoff_grade,signoff-run-1100mhz,$(TOP)_1100mhz))

# Run each step whatever the steps before it gave
# Arguments: steps, variables for every step, summary title, sign-off log.
define run_steps
passed=0; failed=0; summary=""; \
for step in $(1); do \
	begun=$$(date +%s); echo "== $$step"; \
	if $(MAKE) --no-print-directory $$step $(2); then passed=$$((passed + 1)); verdict=passed; \
	else failed=$$((failed + 1)); verdict=FAILED; fi; \
	line=$$(printf '%-22s %-7s %5d s' $$step $$verdict $$(( $$(date +%s) - begun ))); \
	echo "== $$line"; summary="$$summary$$line\n"; \
done; \
echo "== summary of $(3)"; printf "$$summary"; \
for log in $(4); do grep -h '^SIGNOFF ' $$log 2>/dev/null | tail -1; done; \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

signoff: views
	@$(call run_steps,$(SIGNOFF_STEPS),$(ROUTED_LAYOUT),the routed layout,$(SIGNOFF_LOGS))

# Picture of the placed layout
picture: $(BUILD)/layout.png

$(BUILD)/layout.png: $(BUILD)/7_detail_place.odb flow/picture.tcl
	@echo "picture"
	@PICTURE_DEF=$(BUILD)/7_detail_place.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
		$(VIEWER) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# Small picture of the routed layout for the documents
# A palette of 64 colours keeps the file small enough to commit.
doc/layout.png: $(BUILD)/final.odb flow/picture.tcl
	@PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$(BUILD)/layout_doc.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		$(VIEWER) flow/picture.tcl > $(LOGS)/picture_doc.log 2>&1 || { tail -20 $(LOGS)/picture_doc.log; exit 1; }
	@convert $(BUILD)/layout_doc.png -colors 64 PNG8:$@

# Hold buffers of the routed layout by the pin that they serve and by timing group
HOLD_DEF ?= $(BUILD)/final.def

hold-buffer-table: $(BUILD)/final.odb
	@mkdir -p $(BUILD)/hold_buffers
	@HOLD_DEF=$(HOLD_DEF) HOLD_OUT=$(BUILD)/hold_buffers/chains.tsv $(VIEWER) scripts/hold_buffers.tcl \
		> $(LOGS)/hold_buffers.log 2>&1 || { tail -20 $(LOGS)/hold_buffers.log; exit 1; }
	@python3 scripts/hold_buffer_table.py $(BUILD)/hold_buffers/chains.tsv | tee $(BUILD)/hold_buffers/table.txt; \
		exit $${PIPESTATUS[0]}

# Floorplan and scan targets
FLOORPLAN_PLACED_DEF ?= $(BUILD)/7_detail_place.def
CHECK_FLOORPLAN = CHECK_START_DEF=$(BUILD)/4_scan_swap.def CHECK_PLACED_DEF=$(FLOORPLAN_PLACED_DEF) \
	$(VIEWER) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/7_detail_place.odb
	@CHECK_SETTINGS=flow/settings.tcl $(CHECK_FLOORPLAN) 2>&1 | grep -v '^\[INFO\|^read\|^$$'; exit $${PIPESTATUS[0]}

check-floorplan-fails: $(BUILD)/7_detail_place.odb
	@if CHECK_SETTINGS=tests/cases/floorplan_wrong_settings.tcl $(CHECK_FLOORPLAN) > $(LOGS)/check_floorplan_fails.log 2>&1; then \
		echo "the floorplan check passed deliberately wrong settings"; exit 1; \
	else grep FAIL $(LOGS)/check_floorplan_fails.log; echo "the floorplan check failed on deliberately wrong settings, as it must"; fi

# The chain items must fail on a placed layout whose chains break a gate
# group and lose their balance.
check-floorplan-chains-fails: $(BUILD)/7_detail_place.odb
	@mkdir -p $(BUILD)/faults
	@FAULTS_FROM=$(BUILD)/7_detail_place.odb FAULTS_TO=$(BUILD)/faults/scan_chains.def \
		$(ROUTER) tests/cases/scan_chain_faults.tcl > $(LOGS)/scan_chain_faults.log 2>&1 || { tail -20 $(LOGS)/scan_chain_faults.log; exit 1; }
	@grep '^fault:' $(LOGS)/scan_chain_faults.log
	@log=$(LOGS)/check_floorplan_chains_fails.log; \
	if CHECK_SETTINGS=flow/settings.tcl CHECK_START_DEF=$(BUILD)/4_scan_swap.def CHECK_PLACED_DEF=$(BUILD)/faults/scan_chains.def \
		$(VIEWER) scripts/check_floorplan.tcl > $$log 2>&1; then echo "the floorplan check passed chains with deliberate faults"; exit 1; fi; \
	grep FAIL $$log; \
	if grep -q "^FAIL  chain 1 leaves a clock gate's group only at its end" $$log && grep -q "^FAIL  chains on clk_core balanced" $$log && \
		[ $$(grep -c '^FAIL' $$log) -eq 3 ]; then \
		echo "the floorplan check failed on the split group and the unbalanced chains, as it must"; \
	else echo "the floorplan check failed the faulty chains for another reason"; exit 1; fi

# Early sign-off of constraints and taps on the placed layout
early: $(BUILD)/7_detail_place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/7_detail_place.def --out $(BUILD)/early

