# Scan capture and gate test enables

CAPTURE_DIR := build/verify_capture
CAPTURE_NETLIST ?= build/flow/final.v

# Gates under test
# These are the gates whose flops load without an enable of their own, so an
# open gate changes them. Each enable is the OR of valid flags, which the load
# clears, and of the core reset, which test_mode holds inactive. The other
# gates' flops keep their value through a hold multiplexer on the same enable
# and cannot show a gate that opens.
CAPTURE_GATES := $(foreach lane,0 1 2,lane_slice[$(lane)].u_lms_lane.u_step_gate.u_icg lane_slice[$(lane)].u_mac_lane.u_lane_gate.u_icg) \
	$(foreach stage,0 1 2 3 4 5 6 7 8,u_basis.stage_gate[$(stage)].u_stage_gate.u_icg) \
	$(foreach stage,fetch locate pick basis,u_tx_intake.u_$(stage)_gate.u_icg)

.PHONY: scan-capture-sim scan-capture-sim-fails gate-enables gate-enables-fails

# Bad netlist
# A copy of the netlist with every gate's SE on test_mode holds the gates as
# release 1.3.1 had them. Argument: the copy.
gates_on_test_mode = mkdir -p $(dir $(1)) && python3 tests/cases/gates_on_test_mode.py $(CAPTURE_NETLIST) $(1)
CAPTURE_BAD_NETLIST := $(CAPTURE_DIR)/gates_on_test_mode.v

# Load, capture and unload one netlist
# Arguments: netlist, folder.
capture_sim = if [ ! -f $(1) ]; then echo "no netlist $(1)"; exit 1; fi; \
	mkdir -p $(2); rm -f $(2)/sim.log; echo "scan capture on $(1), log in $(2)/sim.log"; \
	python3 tests/scan/netlist.py extras --netlist $(1) --cells $(CELL_STUBS) --models $(CELL_MODELS) $(FAKERAM_MODEL) \
		--clock-gates --out $(2)/extra_models.v > $(2)/extras.log || { cat $(2)/extras.log; exit 1; }; \
	python3 tests/scan/capture_plan.py --netlist $(1) --cells $(CELL_STUBS) --out $(2) --gates \
		$(foreach gate,$(CAPTURE_GATES),'$(gate)') || exit 1; \
	printf '%s\n' $(CELL_MODELS) $(2)/extra_models.v $(FAKERAM_MODEL) $(1) $(2)/probes.sv tests/scan/scan_capture_tb.sv \
		> $(2)/files.f; \
	timeout $(VERIFY_TIME_LIMIT) $(call SIMULATE_NETLIST,$(2)/files.f,scan_capture_tb,+plan=$(2)/plan.txt) > $(2)/sim.log 2>&1; \
	simulation=$$?; \
	grep '^capture: \|^scan capture: ' $(2)/sim.log; \
	if [ $$simulation -eq 124 ]; then echo "scan capture: the simulation ran out of time ($(VERIFY_TIME_LIMIT) s)"; \
	elif ! grep -q '^scan capture: ' $(2)/sim.log; then tail -20 $(2)/sim.log; fi

scan-capture-sim: $(CELL_STUBS) $(CELL_MODELS)
	@($(call capture_sim,$(CAPTURE_NETLIST),$(CAPTURE_DIR)/netlist); exit $$simulation); status=$$?; \
	if [ $$status -ne 0 ] || ! grep -qs '^scan capture: [1-9][0-9]* passed, 0 failed' $(CAPTURE_DIR)/netlist/sim.log; then \
		echo "scan-capture-sim: FAIL on $(CAPTURE_NETLIST) (exit $$status)"; exit 1; fi; \
	echo "scan-capture-sim: PASS, every checked gate stayed closed in capture and its flops unloaded as loaded"

# With the gates on test_mode every gate opens in capture. The run must fail
# on that alone: the load and the enables as planned, and each gate's flops
# changed.
scan-capture-sim-fails: $(CELL_STUBS) $(CELL_MODELS)
	@$(call gates_on_test_mode,$(CAPTURE_BAD_NETLIST))
	@out=$(CAPTURE_DIR)/gates_on_test_mode; mkdir -p $$out; \
	echo "scan capture on $(CAPTURE_BAD_NETLIST), which must fail on every checked gate"; \
	($(call capture_sim,$(CAPTURE_BAD_NETLIST),$$out); exit $$simulation) > $$out.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || grep -q '^scan capture: .* 0 failed' $$out/sim.log 2>/dev/null; then \
		cat $$out.log; echo "scan-capture-sim-fails: FAIL, the run passed on $(CAPTURE_BAD_NETLIST)"; exit 1; fi; \
	grep 'FAIL\|^scan capture: \|flops hold another value' $$out.log; \
	gates=$$(echo $(CAPTURE_GATES) | wc -w); \
	if ! grep -qs '^capture: loaded in [0-9]* cycles, 0 of ' $$out/sim.log || grep -qs 'before the capture edge' $$out/sim.log || \
		[ $$(grep -cEs 'other value on D ([0-9]+) clock pulses 1 held [0-9]+ changed \1: FAIL \(changed in capture\)$$' \
			$$out/sim.log) -ne $$gates ] || \
		! grep -qs "^scan capture: 0 passed, $$gates failed" $$out/sim.log; then \
		tail -20 $$out.log; echo "scan-capture-sim-fails: FAIL, the run on $(CAPTURE_BAD_NETLIST) failed for another reason"; exit 1; fi; \
	echo "scan-capture-sim-fails: PASS, every checked gate opened in capture on $(CAPTURE_BAD_NETLIST)"

# Test enables of the clock gates
# Every gate's SE must follow scan_en through buffers alone. The copy with
# the gates on test_mode must fail on every gate.
gate-enables: $(CELL_STUBS)
	@if [ ! -f $(CAPTURE_NETLIST) ]; then echo "gate-enables: FAIL, no netlist $(CAPTURE_NETLIST)"; exit 1; fi
	@python3 tests/scan/gate_enables.py --netlist $(CAPTURE_NETLIST) --cells $(CELL_STUBS) --port scan_en

gate-enables-fails: $(CELL_STUBS)
	@$(call gates_on_test_mode,$(CAPTURE_BAD_NETLIST))
	@log=$(CAPTURE_DIR)/gate_enables_fails.log; \
	echo "gate enables of $(CAPTURE_BAD_NETLIST), which must fail"; \
	if python3 tests/scan/gate_enables.py --netlist $(CAPTURE_BAD_NETLIST) --cells $(CELL_STUBS) --port scan_en > $$log 2>&1; then \
		cat $$log; echo "gate-enables-fails: FAIL, the copy with the gates on test_mode passed"; exit 1; fi; \
	grep "gates follow\|: FAIL" $$log; \
	gates=$$(sed -n 's/^gate enables: \([0-9]*\) gates follow test_mode$$/\1/p' $$log); \
	if [ -z "$$gates" ] || ! grep -q "^gate enables: FAIL, $$gates of $$gates gates do not follow scan_en$$" $$log; then \
		echo "gate-enables-fails: FAIL, the copy failed for another reason"; exit 1; fi; \
	echo "gate-enables-fails: PASS, all $$gates gates of the copy follow test_mode"
