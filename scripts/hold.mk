# Hold margin targets

HOLD_DIR := build/hold
HOLD_RUN ?= build/signoff/tuba_tlc_1100mhz
HOLD_LAYOUT ?= build/flow/final
HOLD_MARGIN_FLAGS = --margin $(shell sed -n 's/^set eco_hold_margin //p' flow/settings.tcl) \
	--port-margin $(shell sed -n 's/^set port_hold_allowance //p' constraints/tuba_tlc_layout.sdc)
HOLD_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz

.PHONY: hold-slacks hold-difference hold-difference-fails hold-cell-table

# Hold slack of the routed layout as the flow times it
$(HOLD_DIR)/flow.tsv: $(HOLD_LAYOUT).spef scripts/hold_slacks.tcl
	@mkdir -p $(HOLD_DIR)
	@echo "hold slacks of $(HOLD_LAYOUT).odb"
	@RESULTS_DIR=$(HOLD_DIR) REPORTS_DIR=$(HOLD_DIR) HOLD_DB=$(HOLD_LAYOUT).odb HOLD_SPEF=$(HOLD_LAYOUT).spef HOLD_OUT=$@ \
		$(PINNED) $(ROUTER) scripts/hold_slacks.tcl > $(HOLD_DIR)/flow.log 2>&1 || { tail -5 $(HOLD_DIR)/flow.log; rm -f $@; exit 1; }
	@tail -1 $(HOLD_DIR)/flow.log

hold-slacks: $(HOLD_DIR)/flow.tsv

# Flow against sign-off, endpoint by endpoint
# Every endpoint's difference must stay within the margin that the layout's
# last hold repair aims at, and a port path's within the allowance of the
# layout constraints.
hold-difference: $(HOLD_DIR)/flow.tsv
	@python3 scripts/hold_difference.py $(HOLD_DIR)/flow.tsv $(HOLD_RUN) $(HOLD_MARGIN_FLAGS) | tee $(HOLD_DIR)/difference.txt; \
		exit $${PIPESTATUS[0]}

# The comparison must fail on a sign-off table cut short, on margins that the
# layout cannot meet, and on the flow's slacks under layout constraints that
# raise the minimum output delays by the allowance instead of lowering them.
HOLD_BAD_SDC := $(HOLD_DIR)/raised_outputs/tuba_tlc_layout.sdc

$(HOLD_DIR)/raised_outputs/flow.tsv: $(HOLD_LAYOUT).spef scripts/hold_slacks.tcl constraints/tuba_tlc_layout.sdc
	@mkdir -p $(dir $@)
	@sed -e 's|\[file join \[file dirname \[info script\]\] tuba_tlc_func.sdc\]|$(CURDIR)/constraints/tuba_tlc_func.sdc|' \
		-e '/^set_output_delay/s/-min \[expr {-$$port_hold_allowance}\]/-min $$port_hold_allowance/' \
		constraints/tuba_tlc_layout.sdc > $(HOLD_BAD_SDC)
	@if [ $$(grep -c '^set_output_delay.*-min $$port_hold_allowance ' $(HOLD_BAD_SDC)) -ne 4 ]; then \
		echo "the copy with raised output delays does not change the four output lines"; exit 1; fi
	@echo "hold slacks of $(HOLD_LAYOUT).odb with the minimum output delays raised"
	@RESULTS_DIR=$(dir $@) REPORTS_DIR=$(dir $@) HOLD_DB=$(HOLD_LAYOUT).odb HOLD_SPEF=$(HOLD_LAYOUT).spef HOLD_OUT=$@ HOLD_SDC=$(HOLD_BAD_SDC) \
		$(PINNED) $(ROUTER) scripts/hold_slacks.tcl > $(dir $@)flow.log 2>&1 || { tail -5 $(dir $@)flow.log; rm -f $@; exit 1; }
hold-difference-fails: $(HOLD_DIR)/flow.tsv $(HOLD_DIR)/raised_outputs/flow.tsv
	@mkdir -p $(HOLD_DIR)/cut/timing/func/FF $(HOLD_DIR)/cut/timing/shift/FF
	@head -n 20000 $(HOLD_RUN)/timing/func/FF/sta.tsv > $(HOLD_DIR)/cut/timing/func/FF/sta.tsv
	@cp $(HOLD_RUN)/timing/shift/FF/sta.tsv $(HOLD_DIR)/cut/timing/shift/FF/sta.tsv
	@missed=0; \
	for case in "cut:$(HOLD_DIR)/flow.tsv:$(HOLD_DIR)/cut:has no end row:" \
		"tight:$(HOLD_DIR)/flow.tsv:$(HOLD_RUN):exceeds its margin:--margin -100 --port-margin -100" \
		"raised:$(HOLD_DIR)/raised_outputs/flow.tsv:$(HOLD_RUN):exceeds its margin .Output ports.:$(HOLD_MARGIN_FLAGS)"; do \
		name=$${case%%:*}; rest=$${case#*:}; table=$${rest%%:*}; rest=$${rest#*:}; run=$${rest%%:*}; rest=$${rest#*:}; \
		reason=$${rest%%:*}; flags=$${rest#*:}; \
		log=$(HOLD_DIR)/fails_$$name.log; \
		if python3 scripts/hold_difference.py $$table $$run $$flags > $$log 2>&1; then \
			echo "the hold difference passed the $$name case"; missed=1; \
		elif grep "^FAIL .*$$reason" $$log; then :; \
		else tail -3 $$log; echo "the hold difference failed the $$name case, but without \"$$reason\""; missed=1; fi; \
	done; \
	if [ $$missed = 0 ]; then echo "PASS  hold difference fails: all three cases failed, as they must"; \
	else echo "FAIL  hold difference fails"; exit 1; fi

# Delay per area of the kit's hold cells against the buffers
hold-cell-table:
	@mkdir -p $(HOLD_DIR)
	@python3 scripts/hold_cell_table.py $(HOLD_LIBERTY) | tee $(HOLD_DIR)/cells.txt; exit $${PIPESTATUS[0]}
