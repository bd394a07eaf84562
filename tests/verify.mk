# Verification targets

VERIFY_DIR := build/verify
VERIFY_TIME_LIMIT := 600
FAKERAM_MODEL := tb/models/fakeram_256x64.v
KIT_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: scan-sim scan-sim-fails xprop-sim xprop-sim-fails verify-netlist bench-test-mode-fails test-mode-bench-fails vectors-current bench-period-fails

# Netlist under test
# The routed netlist is taken once the flow has written it. Until then the
# netlist of the placed layout is written here. Neither reruns the flow.
PLACED_LAYOUT ?= build/flow/7_detail_place.odb
VERIFY_NETLIST ?= $(or $(wildcard build/flow/final.v),$(VERIFY_DIR)/placed/tuba_tlc.v)

verify-netlist:
	@if [ "$(VERIFY_NETLIST)" = "$(VERIFY_DIR)/placed/tuba_tlc.v" ]; then \
		if [ ! -f $(PLACED_LAYOUT) ]; then echo "no layout $(PLACED_LAYOUT): run the flow first"; exit 1; fi; \
		if [ ! -f $(VERIFY_NETLIST) ] || [ $(PLACED_LAYOUT) -nt $(VERIFY_NETLIST) ]; then \
			echo "netlist of $(PLACED_LAYOUT)"; mkdir -p $(VERIFY_DIR)/placed; \
			NETLIST_LAYOUT=$(PLACED_LAYOUT) NETLIST_OUT=$(VERIFY_NETLIST) $(ROUTER) tests/scan/write_netlist.tcl \
				> $(VERIFY_DIR)/placed/write.log 2>&1 || { tail -5 $(VERIFY_DIR)/placed/write.log; rm -f $(VERIFY_NETLIST); exit 1; }; \
		fi; \
	elif [ ! -f $(VERIFY_NETLIST) ]; then echo "no netlist $(VERIFY_NETLIST)"; exit 1; fi

# Cell views from Liberty
# The stubs give every cell's pin directions to the trace. The models give
# the logic of every cell with a Liberty function, which leaves out the clock
# gates, so those are added by the trace tool.
LIBERTY_DIR := $(KIT_DIR)/lib/NLDM
LIBERTY_FILES := $(foreach vt,LVT SLVT,$(addprefix $(LIBERTY_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib))
CELL_STUBS := $(VERIFY_DIR)/cells/stubs.v
CELL_MODELS := $(VERIFY_DIR)/cells/liberty_models.v

$(CELL_STUBS): $(LIBERTY_FILES) $(LIBERTY_DIR)/fakeram_256x64.lib
	@mkdir -p $(dir $@)
	@echo "cell pins from Liberty"
	@yosys -q -p "$(foreach lib,$^,read_liberty -lib $(lib);) write_verilog -noattr -blackboxes $@" \
		> $(VERIFY_DIR)/cells/stubs.log 2>&1 || { tail -5 $(VERIFY_DIR)/cells/stubs.log; rm -f $@; exit 1; }

$(CELL_MODELS): $(LIBERTY_FILES)
	@mkdir -p $(dir $@)
	@echo "cell models from Liberty"
	@yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
		> $(VERIFY_DIR)/cells/models.log 2>&1 || { tail -5 $(VERIFY_DIR)/cells/models.log; rm -f $@; exit 1; }

# Scan shift simulation
scan_sim = CELL_STUBS=$(CELL_STUBS) CELL_MODELS=$(CELL_MODELS) FAKERAM_MODEL=$(FAKERAM_MODEL) \
	TIME_LIMIT=$(VERIFY_TIME_LIMIT) SIMULATE="$(call SIMULATE_NETLIST,$(2)/files.f,scan_shift_tb,+chains=$(2)/chains.txt)" \
	bash tests/scan/scan_sim.sh $(1) $(2) $(3)

scan-sim: verify-netlist $(CELL_STUBS) $(CELL_MODELS)
	@$(call scan_sim,$(VERIFY_NETLIST),$(VERIFY_DIR)/scan)

# Each bad netlist must fail on the chain that its edit breaks.
SCAN_BAD_CASES := scan_enable_cut:2 scan_broken_link:5

scan-sim-fails: verify-netlist $(CELL_STUBS) $(CELL_MODELS)
	@for case in $(SCAN_BAD_CASES); do \
		name=$${case%:*}; chain=$${case#*:}; out=$(VERIFY_DIR)/scan_$$name; \
		echo "scan-sim on tests/cases/$$name.txt, which must fail on chain $$chain"; \
		if $(call scan_sim,$(VERIFY_NETLIST),$$out,tests/cases/$$name.txt) > $$out.log 2>&1; then \
			cat $$out.log; echo "scan-sim-fails: FAIL, the bad netlist $$name passed"; exit 1; fi; \
		grep "FAIL" $$out.log; \
		if ! grep -q "chain $$chain .*FAIL" $$out.log; then \
			echo "scan-sim-fails: FAIL, $$name did not fail on chain $$chain"; exit 1; fi; \
	done; \
	echo "scan-sim-fails: PASS, every bad netlist failed on its own chain"

# Four-state reset simulation
# The kit's cell models exist for the RVT cells only, so run-time copies are
# renamed to the LVT and SLVT cells that the netlist uses.
KIT_MODEL_FILES := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
KIT_MODELS := $(foreach vt,L SL,$(foreach file,$(KIT_MODEL_FILES) empty,$(VERIFY_DIR)/kit/$(file)_$(vt).v))

$(VERIFY_DIR)/kit/%_L.v: $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_%.v
	@mkdir -p $(dir $@)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(VERIFY_DIR)/kit/%_SL.v: $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_%.v
	@mkdir -p $(dir $@)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

$(VERIFY_DIR)/kit/empty_%.v: $(KIT_DIR)/verilog/stdcell/empty.v
	@mkdir -p $(dir $@)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

xprop_netlist = python3 tests/scan/netlist.py extras --netlist $(1) --cells $(CELL_STUBS) \
	--models $(KIT_MODELS) $(FAKERAM_MODEL) --out $(2)/extra_models.v && \
	printf '%s\n' $(KIT_MODELS) $(2)/extra_models.v $(FAKERAM_MODEL) $(1) tests/xprop/reset_xprop_tb.sv > $(2)/files.f && \
	TIME_LIMIT=$(VERIFY_TIME_LIMIT) SIMULATE="$(call SIMULATE_NETLIST,$(2)/files.f,reset_xprop_tb,)" \
	bash tests/xprop/xprop_sim.sh netlist $(2) $(3)

# The RTL instantiates the version's tie cells, whose models come from the kit.
TIE_MODELS := $(VERIFY_DIR)/kit/SIMPLE_RVT_TT_201020_L.v

xprop-sim: verify-netlist $(CELL_STUBS) $(KIT_MODELS)
	@mkdir -p $(VERIFY_DIR)/xprop_rtl $(VERIFY_DIR)/xprop
	@printf '%s\n' $(RTL) tb/models/ICGx1_ASAP7_75t_L.v $(TIE_MODELS) $(FAKERAM_MODEL) tests/xprop/reset_xprop_tb.sv \
		> $(VERIFY_DIR)/xprop_rtl/files.f
	@TIME_LIMIT=$(VERIFY_TIME_LIMIT) SIMULATE="$(call SIMULATE,$(VERIFY_DIR)/xprop_rtl/files.f,reset_xprop_tb,)" \
		bash tests/xprop/xprop_sim.sh rtl $(VERIFY_DIR)/xprop_rtl; rtl=$$?; \
	echo "xprop netlist: $(VERIFY_NETLIST)"; \
	$(call xprop_netlist,$(VERIFY_NETLIST),$(VERIFY_DIR)/xprop); netlist=$$?; \
	if [ $$rtl -ne 0 ] || [ $$netlist -ne 0 ]; then echo "xprop-sim: FAIL"; exit 1; fi; \
	echo "xprop-sim: PASS, no control output is unknown after any reset, in the RTL and the netlist"

# The bad netlist must fail in the core reset on clean_tvalid.
xprop-sim-fails: verify-netlist $(CELL_STUBS) $(KIT_MODELS)
	@out=$(VERIFY_DIR)/xprop_lost_reset; mkdir -p $$out; \
	echo "xprop-sim on tests/cases/xprop_lost_reset.txt, which must fail on clean_tvalid"; \
	python3 tests/scan/netlist.py prepare --netlist $(VERIFY_NETLIST) --cells $(CELL_STUBS) \
		--edit tests/cases/xprop_lost_reset.txt --out $$out/edited.v || exit 1; \
	if ($(call xprop_netlist,$$out/edited.v,$$out,core:0)) > $$out.log 2>&1; then \
		cat $$out.log; echo "xprop-sim-fails: FAIL, the bad netlist passed"; exit 1; fi; \
	grep -m 3 "unknown: " $$out.log; grep "passed, .* failed" $$out.log; \
	if ! grep -q "unknown: clean_tvalid x" $$out.log; then \
		echo "xprop-sim-fails: FAIL, the bad netlist failed for another reason"; exit 1; fi; \
	echo "xprop-sim-fails: PASS, the netlist with a lost reset failed"

# Test-mode run on a lost bypass
# The run must fail on a copy of the RTL whose synchronizers ignore test_mode,
# both on apb_pready after the bank reset and on the beats that the core
# cleans soon after its own reset.
BYPASS_DIR := $(VERIFY_DIR)/bench_no_bypass
BYPASS_EDIT := s/reset_out = test_mode ? ~reset_in_n : ~stage_second;/reset_out = ~stage_second;/

bench-test-mode-fails: $(TIE_MODELS)
	@rm -rf $(BYPASS_DIR); mkdir -p $(BYPASS_DIR); \
	echo "test_mode run on a copy of the RTL without the synchronizers' bypass, which must fail"; \
	for file in $(RTL); do \
		sed '$(BYPASS_EDIT)' $$file > $(BYPASS_DIR)/$$(basename $$file); \
		echo $(BYPASS_DIR)/$$(basename $$file) >> $(BYPASS_DIR)/files.f; \
	done; \
	if cmp -s rtl/tlc_sync.v $(BYPASS_DIR)/tlc_sync.v; then \
		echo "bench-test-mode-fails: FAIL, rtl/tlc_sync.v has no bypass to remove"; exit 1; fi; \
	printf '%s\n' tb/models/ICGx1_ASAP7_75t_L.v $(TIE_MODELS) $(FAKERAM_MODEL) tb/tuba_tlc_tb.sv >> $(BYPASS_DIR)/files.f; \
	log=$(BYPASS_DIR)/run.log; \
	timeout $(VERIFY_TIME_LIMIT) $(call SIMULATE,$(BYPASS_DIR)/files.f,tuba_tlc_tb,+test=test_mode +period_ns=1) > $$log 2>&1; \
	grep -m 4 "^ERROR" $$log; \
	if grep -q "BENCH PASS" $$log || ! grep -q "BENCH FAIL" $$log; then \
		echo "bench-test-mode-fails: FAIL, the run did not fail"; exit 1; fi; \
	if ! grep -q "apb_pready is 0 with the bank out of reset" $$log || ! grep -q "no cleaned beat" $$log; then \
		echo "bench-test-mode-fails: FAIL, the run failed for another reason"; exit 1; fi; \
	echo "bench-test-mode-fails: PASS, the test_mode run failed without the bypass"

# Test-mode bench on release 1.3.1's two differences
# The test-mode bench must fail on a copy of the RTL that reads version 1 and
# gives the gates' test enables test_mode, as release 1.3.1 did: on the ID
# read, and on the frozen antenna, whose taps open gates would let adapt.
# The copy is made from the RTL by two edits, each checked to have taken.
TEST_MODE_OLD_DIR := $(VERIFY_DIR)/test_mode_bench_old
TEST_MODE_OLD_VERSION := s/TIEHIx1_ASAP7_75t_L u_bit_0 (.H (version\[1\]));/TIELOx1_ASAP7_75t_L u_bit_0 (.L (version[1]));/; \
	s/TIELOx1_ASAP7_75t_L u_bit_1 (.L (version\[0\]));/TIEHIx1_ASAP7_75t_L u_bit_1 (.H (version[0]));/
TEST_MODE_OLD_ENABLES := s/\(\.scan_en *\)(scan_en)/\1(test_mode)/

test-mode-bench-fails: $(TIE_MODELS)
	@rm -rf $(TEST_MODE_OLD_DIR); mkdir -p $(TEST_MODE_OLD_DIR); \
	echo "test-mode bench on a copy of the RTL with version 1 and the gates' test enables on test_mode, which must fail"; \
	for file in $(RTL); do \
		case $$(basename $$file) in \
			tlc_version.v) sed '$(TEST_MODE_OLD_VERSION)' $$file ;; \
			tuba_tlc.v) sed '$(TEST_MODE_OLD_ENABLES)' $$file ;; \
			*) cat $$file ;; \
		esac > $(TEST_MODE_OLD_DIR)/$$(basename $$file); \
		echo $(TEST_MODE_OLD_DIR)/$$(basename $$file) >> $(TEST_MODE_OLD_DIR)/files.f; \
	done; \
	if [ $$(grep -c 'TIEHIx1' $(TEST_MODE_OLD_DIR)/tlc_version.v) -ne 1 ] || ! grep -q 'u_bit_1 (.H (version\[0\]))' $(TEST_MODE_OLD_DIR)/tlc_version.v; then \
		echo "test-mode-bench-fails: FAIL, the version edit did not take"; exit 1; fi; \
	if grep -q '(scan_en)' $(TEST_MODE_OLD_DIR)/tuba_tlc.v || ! grep -q '\.scan_en *(test_mode)' $(TEST_MODE_OLD_DIR)/tuba_tlc.v; then \
		echo "test-mode-bench-fails: FAIL, the test-enable edit did not take"; exit 1; fi; \
	printf '%s\n' tb/models/ICGx1_ASAP7_75t_L.v $(TIE_MODELS) $(FAKERAM_MODEL) tb/tuba_tlc_test_mode_tb.sv >> $(TEST_MODE_OLD_DIR)/files.f; \
	log=$(TEST_MODE_OLD_DIR)/run.log; \
	timeout $(VERIFY_TIME_LIMIT) $(call SIMULATE,$(TEST_MODE_OLD_DIR)/files.f,tuba_tlc_test_mode_tb,+test=test_mode_antennas +period_ns=1) > $$log 2>&1; \
	grep -m 1 "^ERROR .*ID reads" $$log; grep -m 2 "^ERROR .*frozen antenna" $$log; \
	if grep -q "^BENCH PASS" $$log || ! grep -q "^BENCH FAIL" $$log; then \
		echo "test-mode-bench-fails: FAIL, the run did not fail"; exit 1; fi; \
	if ! grep -q "^ERROR .*ID reads 544c01" $$log; then \
		echo "test-mode-bench-fails: FAIL, the run did not fail on the ID"; exit 1; fi; \
	if ! grep -q "^ERROR .*beat of frozen antenna" $$log; then \
		echo "test-mode-bench-fails: FAIL, the run did not fail on the frozen antenna"; exit 1; fi; \
	echo "test-mode-bench-fails: PASS, the copy failed on the ID and on the frozen antenna's taps"

# Vectors of each clk_core period
# The testbench reads the vectors of its run's period, tests/cases at 1.0 ns
# and tests/cases/clk_core_909ps at the 1.1 GHz grade, both written by
# model/gen_vectors.py. The generator must give the committed files byte for
# byte at both periods.
VECTOR_DIR := $(VERIFY_DIR)/vectors
VECTOR_SETS := 1.0:tests/cases 0.909:tests/cases/clk_core_909ps

vectors-current:
	@status=0; \
	for set in $(VECTOR_SETS); do \
		period=$${set%%:*}; folder=$${set#*:}; out=$(VECTOR_DIR)/$$period; \
		rm -rf $$out; mkdir -p $$out; \
		if ! python3 model/gen_vectors.py --core-period $$period --output $$out > $$out.log 2>&1; then \
			tail -3 $$out.log; echo "vectors-current: FAIL, the generator stopped at $$period ns"; status=1; continue; fi; \
		written=$$(cd $$out && ls *.hex); committed=$$(cd $$folder && ls *.hex); \
		if [ -z "$$written" ] || [ "$$written" != "$$committed" ]; then \
			echo "vectors-current: FAIL, $$folder holds other files than the generator writes at $$period ns"; status=1; continue; fi; \
		changed=$$(for file in $$written; do cmp -s $$out/$$file $$folder/$$file || echo $$file; done); \
		if [ -n "$$changed" ]; then \
			echo "vectors-current: FAIL, at $$period ns the generator writes other files than $$folder holds:" $$changed; status=1; \
		else echo "vectors-current: $$(echo $$written | wc -w) files in $$folder are the generator's at $$period ns"; fi; \
	done; \
	exit $$status

# The testbench must fail a run whose period has no vectors, and a run at 909 ps
# given the 1.0 ns vectors. The second runs in a folder whose
# tests/cases/clk_core_909ps holds the 1.0 ns files.
PERIOD_DIR := $(VERIFY_DIR)/bench_periods
BENCH_FILES = $(RTL) tb/models/ICGx1_ASAP7_75t_L.v $(TIE_MODELS) $(FAKERAM_MODEL) tb/tuba_tlc_tb.sv

bench-period-fails: $(TIE_MODELS)
	@rm -rf $(PERIOD_DIR); mkdir -p $(PERIOD_DIR)/tests/cases/clk_core_909ps; \
	printf '%s\n' $(abspath $(BENCH_FILES)) > $(PERIOD_DIR)/files.f; \
	cp tests/cases/*.hex $(PERIOD_DIR)/tests/cases/clk_core_909ps/; \
	status=0; \
	log=$(PERIOD_DIR)/no_vectors.log; \
	echo "config run at +period_ns=0.95, which has no vectors"; \
	timeout $(VERIFY_TIME_LIMIT) $(call SIMULATE,$(PERIOD_DIR)/files.f,tuba_tlc_tb,+test=config +period_ns=0.95) > $$log 2>&1; \
	grep -m 2 "^ERROR" $$log; \
	if grep -q "^BENCH PASS" $$log || ! grep -q "^BENCH FAIL" $$log || ! grep -q "no vectors for a clk_core period of 0.9500 ns" $$log; then \
		echo "bench-period-fails: FAIL, the run at a period with no vectors did not fail on their absence"; status=1; fi; \
	log=$(PERIOD_DIR)/other_vectors.log; \
	echo "config run at +period_ns=0.909 on the 1.0 ns vectors"; \
	(cd $(PERIOD_DIR) && timeout $(VERIFY_TIME_LIMIT) $(call SIMULATE,files.f,tuba_tlc_tb,+test=config +period_ns=0.909)) > $$log 2>&1; \
	grep -m 4 "^ERROR" $$log; \
	if grep -q "^BENCH PASS" $$log || ! grep -q "^BENCH FAIL" $$log || grep -q "no vectors for a clk_core period" $$log; then \
		echo "bench-period-fails: FAIL, the run at 909 ps on the 1.0 ns vectors did not fail on their checks"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "bench-period-fails: PASS, both runs failed"; fi; \
	exit $$status
