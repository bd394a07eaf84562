# Release 1.1: functional ECO of the release 1.0 layout

ECO := build/eco1
ECO_START := build/flow
ECO_FLOW := $(ECO)/flow
ECO_LOGS := $(ECO)/logs
ECO_PATCH := eco/history_miss.patch
ECO_CONFIG := signoff/$(TOP)_eco1.toml
ECO_SIGNOFF_OUT := build/signoff/$(TOP)_eco1
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL := $(addprefix $(ECO)/,$(DESIGN_FILES))
ECO_SOURCES := $(DESIGN_FILES) tb/tuba_tlc_tb.sv model/tlc_model.py model/gen_vectors.py design.json
SLOW_LIBS = $(shell echo 'source flow/settings.tcl; puts [join $$slow_libs " "]' | tclsh)

.PHONY: eco1 eco1-sources eco1-equivalence eco1-views signoff-eco1 bench-history-fails eco1-views-compare \
	eco1-views-compare-fails eco1-patch-fails

eco1: $(ECO_FLOW)/final.gds

# Patched copy of the sources
# The RTL, model and bench of release 1.0 are copied and patched, the copy's
# design.json names the copies, and the patched generator writes the vectors.
eco1-sources: $(ECO)/design.json

$(ECO)/sources.stamp: FORCE
	@$(call stamp,$@,$(ECO_PATCH) eco/eco.mk $(ECO_SOURCES))

$(ECO)/design.json: $(ECO)/sources.stamp
	@echo "eco sources"
	@rm -rf $(ECO)/rtl $(ECO)/tb $(ECO)/model $(ECO)/tests && mkdir -p $(ECO_LOGS)
	@cp -r rtl tb model $(ECO)/
	@patch -s -p1 -d $(ECO) < $(ECO_PATCH)
	@python3 -c 'import json, sys; copy = sys.argv[1]; design = json.load(open("design.json")); \
		design["files"] = [copy + "/" + name for name in design["files"]]; \
		design["bench"]["files"] = [copy + "/" + name for name in design["bench"]["files"]]; \
		design["bench"]["data"] = [copy + "/tests/cases/*.hex"]; \
		design["model"] = copy + "/" + design["model"]; \
		json.dump(design, open(copy + "/design.json.new", "w"), indent=2)' $(ECO)
	@python3 $(ECO)/model/gen_vectors.py --output $(ECO)/tests/cases > $(ECO_LOGS)/vectors.log 2>&1 || \
		{ tail -20 $(ECO_LOGS)/vectors.log; exit 1; }
	@tail -1 $(ECO_LOGS)/vectors.log
	@mv $(ECO)/design.json.new $@

# Synthesis of the patched RTL
$(ECO)/synth.stamp: $(ECO)/design.json FORCE
	@$(call stamp,$@,$(ECO_RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC))

$(ECO)/synth/$(TOP).v: $(ECO)/synth.stamp
	@echo "eco synthesis"
	@mkdir -p $(ECO_LOGS)
	@$(SYNTHESIS) netlist $(ECO)/synth $(TOP) $(ECO_RTL) > $(ECO_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_LOGS)/synth.log

# Netlist of the start layout
$(ECO)/start.stamp: $(ECO_START)/11_eco.odb FORCE
	@$(call stamp,$@,tests/scan/write_netlist.tcl $(ECO_START)/11_eco.odb)

$(ECO)/start.v: $(ECO)/start.stamp
	@echo "eco start netlist"
	@mkdir -p $(ECO_LOGS)
	@NETLIST_LAYOUT=$(ECO_START)/11_eco.odb NETLIST_OUT=$@ $(ROUTER) tests/scan/write_netlist.tcl > $(ECO_LOGS)/start.log 2>&1 || \
		{ tail -20 $(ECO_LOGS)/start.log; exit 1; }

# Logic patch
# The next state of each register is compared between the start layout and
# the new synthesis, and the changed logic is copied into an edit script.
$(ECO)/edit.stamp: $(ECO)/start.v $(ECO)/synth/$(TOP).v FORCE
	@$(call stamp,$@,eco/logic_patch.py $(ECO)/start.v $(ECO)/synth/$(TOP).v)

$(ECO)/edit.tcl: $(ECO)/edit.stamp
	@echo "eco logic patch"
	@python3 eco/logic_patch.py --layout $(ECO)/start.v --synthesis $(ECO)/synth/$(TOP).v --liberty $(SLOW_LIBS) \
		--tcl $@ --report $(ECO)/patch.txt > $(ECO_LOGS)/patch.log 2>&1 || { tail -20 $(ECO_LOGS)/patch.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_LOGS)/patch.log

# Layout change and routing
$(ECO_FLOW)/11_eco.stamp: $(ECO)/edit.tcl $(ECO_START)/11_eco.odb FORCE
	@$(call stamp,$@,eco/layout.tcl $(FLOW_SETUP) $(CORNER_SETUP) $(ECO)/edit.tcl $(ECO_START)/11_eco.odb $(ECO_START)/11_eco.spef)

$(ECO_FLOW)/11_eco.odb: $(ECO_FLOW)/11_eco.stamp
	@echo "eco layout"
	@mkdir -p $(ECO_FLOW)/reports $(ECO_LOGS)
	@RESULTS_DIR=$(ECO_FLOW) REPORTS_DIR=$(ECO_FLOW)/reports ECO_START_DB=$(ECO_START)/11_eco.odb \
		ECO_START_SPEF=$(ECO_START)/11_eco.spef ECO_EDIT=$(ECO)/edit.tcl \
		$(PINNED) $(ROUTER) eco/layout.tcl > $(ECO_LOGS)/layout.log 2>&1 || { tail -20 $(ECO_LOGS)/layout.log; exit 1; }
	@sed -n '1,11p' $(ECO_FLOW)/reports/eco1_compare.txt

# Fill, extraction and drop, by the flow's own finishing stage
$(ECO_FLOW)/final.stamp: $(ECO_FLOW)/11_eco.odb FORCE
	@$(call stamp,$@,flow/finish.tcl $(FLOW_SETUP) $(CORNER_SETUP) $(ECO_FLOW)/11_eco.odb)

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.stamp
	@echo "eco finish"
	@RESULTS_DIR=$(ECO_FLOW) REPORTS_DIR=$(ECO_FLOW)/reports $(PINNED) $(ROUTER) flow/finish.tcl \
		> $(ECO_LOGS)/finish.log 2>&1 || { tail -20 $(ECO_LOGS)/finish.log; exit 1; }

$(ECO_FLOW)/gds.stamp: $(ECO_FLOW)/final.odb FORCE
	@$(call stamp,$@,flow/gds.py $(ECO_FLOW)/final.def)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/gds.stamp
	@echo "eco gds"
	@klayout -zz -rd def_path=$(ECO_FLOW)/final.def -rd gds_path=$@ -r flow/gds.py > $(ECO_LOGS)/gds.log 2>&1 || \
		{ tail -20 $(ECO_LOGS)/gds.log; exit 1; }

# Equivalence of the patched layout with the patched RTL
eco1-equivalence: $(ECO_FLOW)/final.odb
	@NETLIST_DB=$(ECO_FLOW)/final.odb NETLIST_OUT=$(ECO)/equivalence_netlist.v \
		$(ROUTER) scripts/write_netlist.tcl > $(ECO_LOGS)/equivalence_netlist.log 2>&1 || \
		{ tail -20 $(ECO_LOGS)/equivalence_netlist.log; exit 1; }
	@$(EQUIVALENCE) $(ECO)/equivalence $(ECO)/equivalence_netlist.v $(ECO)/synth/stages $(ECO_RTL)

# Hand-off views of the ECO layout
# The views of release 1.0 are made again from the ECO's own layout, which no
# flow stage rebuilds.
ECO_VIEWS := BUILD=$(ECO_FLOW) VIEWS=$(ECO)/views LAYOUT_FROM=eco1 SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT)
ECO_LAYOUT := VERIFY_NETLIST=$(ECO_FLOW)/final.v VERIFY_DIR=$(ECO)/verify RTL="$(ECO_RTL)" \
	FLOORPLAN_PLACED_DEF=$(ECO_FLOW)/final.def SHARE_DEF=$(ECO_FLOW)/final.def

eco1-views: $(ECO_FLOW)/final.gds
	@$(MAKE) --no-print-directory views $(ECO_VIEWS)

# Sign-off of the ECO layout
# The project's own scripts that judge a layout run on the ECO's too, each
# step under the name of the target that it wraps.
ECO_VIEW_STEPS := signoff-run port-slack-view views-check
ECO_LAYOUT_STEPS := scan-sim xprop-sim slvt-share check-floorplan
ECO_SIGNOFF_STEPS := eco1-signoff-run eco1-equivalence $(addprefix eco1-,$(ECO_LAYOUT_STEPS)) eco1-port-slack-view eco1-views-check \
	eco1-views-compare eco1-views-compare-fails eco1-patch-fails

.PHONY: $(addprefix eco1-,$(ECO_VIEW_STEPS) $(ECO_LAYOUT_STEPS))

$(addprefix eco1-,$(ECO_VIEW_STEPS)): eco1-%: $(ECO_FLOW)/final.gds
	@$(MAKE) --no-print-directory $* $(ECO_VIEWS)

$(addprefix eco1-,$(ECO_LAYOUT_STEPS)): eco1-%: $(ECO_FLOW)/final.gds
	@$(MAKE) --no-print-directory $* $(ECO_LAYOUT)

signoff-eco1: $(ECO_FLOW)/final.gds
	@$(call run_steps,$(ECO_SIGNOFF_STEPS),,release 1.1,$(ECO_FLOW)/logs/signoff.log)

# History run on the release 1.0 RTL
# The extended core_reset run of the patched bench must fail on the RTL of
# release 1.0, whose start-up reads set HISTORY_MISS.
HISTORY_DIR := $(ECO)/bench_release_rtl

bench-history-fails: $(ECO)/design.json
	@rm -rf $(HISTORY_DIR) && mkdir -p $(HISTORY_DIR)
	@echo "core_reset run of the patched bench on the release 1.0 RTL, which must fail"
	@printf '%s\n' $(DESIGN_FILES) tb/models/ICGx1_ASAP7_75t_L.v $(FAKERAM_MODEL) $(ECO)/tb/tuba_tlc_tb.sv > $(HISTORY_DIR)/files.f
	@log=$(HISTORY_DIR)/run.log; \
	timeout $(VERIFY_TIME_LIMIT) $(call SIMULATE,$(HISTORY_DIR)/files.f,tuba_tlc_tb,+test=core_reset +period_ns=1) > $$log 2>&1; \
	grep -m 4 "^ERROR" $$log; \
	if grep -q "BENCH PASS" $$log || ! grep -q "BENCH FAIL" $$log; then \
		echo "bench-history-fails: FAIL, the run did not fail"; exit 1; fi; \
	if ! grep -q "^ERROR .*APBR event [0-9]* address 020: " $$log; then \
		echo "bench-history-fails: FAIL, the run failed for another reason"; exit 1; fi; \
	echo "bench-history-fails: PASS, the core_reset run failed on the release 1.0 RTL"

# Views of both releases side by side
# The LEF pins must match. The numbers of the timing models, the hand-off
# constraints and the port-slack table are compared as information.
eco1-views-compare: views eco1-views
	@python3 scripts/views_compare.py $(VIEWS) $(ECO)/views | tee $(ECO)/views_compare.txt; exit $${PIPESTATUS[0]}

# The comparison must fail on a LEF that lacks a pin.
eco1-views-compare-fails: eco1-views
	@rm -rf $(ECO)/views_bad && mkdir -p $(ECO)/views_bad && cp -rs $(CURDIR)/$(ECO)/views/. $(ECO)/views_bad/
	@rm $(ECO)/views_bad/$(TOP).lef && \
		awk '/^  PIN rx_tdata\[5\]$$/ { skip = 1 } !skip { print } /^  END rx_tdata\[5\]$$/ { skip = 0 }' \
		$(ECO)/views/$(TOP).lef > $(ECO)/views_bad/$(TOP).lef
	@if python3 scripts/views_compare.py $(ECO)/views $(ECO)/views_bad > $(ECO)/views_bad.log 2>&1; then \
		cat $(ECO)/views_bad.log; echo "the views comparison passed a LEF without a pin"; exit 1; fi
	@grep '^FAIL' $(ECO)/views_bad.log
	@echo "the views comparison failed on a LEF without a pin, as it must"

# The patch script must fail when the new netlist changes nothing.
eco1-patch-fails: $(ECO)/start.v $(NETLIST)
	@if python3 eco/logic_patch.py --layout $(ECO)/start.v --synthesis $(NETLIST) --liberty $(SLOW_LIBS) \
		--tcl $(ECO)/unchanged_edit.tcl --report $(ECO)/unchanged_patch.txt > $(ECO_LOGS)/unchanged_patch.log 2>&1; then \
		tail -3 $(ECO_LOGS)/unchanged_patch.log; echo "the patch script patched a netlist with no change"; exit 1; fi
	@grep '^patch: FAIL' $(ECO_LOGS)/unchanged_patch.log
	@echo "the patch script failed on the release 1.0 netlist, as it must"
