# Verification targets

VERIFY_DIR := build/verify
VERIFY_TIME_LIMIT := 600
FAKERAM_MODEL := tb/models/fakeram_256x64.v
KIT_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: scan-sim scan-sim-fails xprop-sim xprop-sim-fails verify-netlist bench-test-mode-fails grade-bench grade-bench-fails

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

# Testbench at the 1.1 GHz grade
# The locked vectors place every crossing for a 1.0 ns clk_core, so the grade
# runs the locked testbench on vectors that the generator writes for its own
# period. Each run starts in GRADE_DIR, where tests/cases holds those vectors.
GRADE_DIR := build/grade_bench
GRADE_PERIOD_NS ?= $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design_1100mhz.json"))["clocks"] if c["port"] == "clk_core"))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a[6:] for a in json.load(open("design.json"))["bench"]["plusargs"] if a.startswith("+test=")))')
BENCH_JOBS ?= 4
BENCH_FILES = $(RTL) tb/models/ICGx1_ASAP7_75t_L.v $(TIE_MODELS) $(FAKERAM_MODEL) tb/tuba_tlc_tb.sv

$(GRADE_DIR)/files.f: $(TIE_MODELS) FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(abspath $(BENCH_FILES)) > $@

grade-bench: $(GRADE_DIR)/files.f
	@if [ -z "$(GRADE_PERIOD_NS)" ] || [ -z "$(BENCH_RUNS)" ]; then \
		echo "grade-bench: FAIL, no clk_core period or no bench runs read"; exit 1; fi; \
	echo "vectors at clk_core $(GRADE_PERIOD_NS) ns in $(GRADE_DIR)/tests/cases"; \
	rm -rf $(GRADE_DIR)/tests; \
	python3 model/gen_vectors.py --core-period $(GRADE_PERIOD_NS) --output $(GRADE_DIR)/tests/cases \
		> $(GRADE_DIR)/vectors.log 2>&1 || { tail -5 $(GRADE_DIR)/vectors.log; echo "grade-bench: FAIL, no vectors"; exit 1; }; \
	grep -v '^ ' $(GRADE_DIR)/vectors.log | tail -1; \
	if JOBS=$(BENCH_JOBS) TIME_LIMIT=$(VERIFY_TIME_LIMIT) \
		SIMULATE="$(call SIMULATE,$(abspath $(GRADE_DIR)/files.f),tuba_tlc_tb,)" \
		bash tests/bench_runs.sh $(GRADE_DIR) $(GRADE_PERIOD_NS) $(GRADE_DIR)/logs $(BENCH_RUNS); then \
		echo "grade-bench: PASS, every run passed at +period_ns=$(GRADE_PERIOD_NS) on the grade's vectors"; \
	else echo "grade-bench: FAIL"; exit 1; fi

# The config run on the locked vectors must fail at the grade's period.
grade-bench-fails: $(GRADE_DIR)/files.f
	@if [ -z "$(GRADE_PERIOD_NS)" ]; then echo "grade-bench-fails: FAIL, no clk_core period read"; exit 1; fi; \
	echo "config run on the locked vectors at +period_ns=$(GRADE_PERIOD_NS), which must fail"; \
	log=$(GRADE_DIR)/locked_config.log; \
	timeout $(VERIFY_TIME_LIMIT) $(call SIMULATE,$(GRADE_DIR)/files.f,tuba_tlc_tb,+test=config +period_ns=$(GRADE_PERIOD_NS)) \
		> $$log 2>&1; status=$$?; \
	grep -m 4 "^ERROR" $$log; \
	if [ $$status -eq 124 ]; then echo "grade-bench-fails: FAIL, the run ran out of time"; exit 1; fi; \
	if grep -q "^BENCH PASS" $$log || ! grep -q "^BENCH FAIL" $$log; then \
		echo "grade-bench-fails: FAIL, the run did not fail"; exit 1; fi; \
	echo "grade-bench-fails: PASS, the config run failed on the locked vectors"
