# Release 1.4 sources

ECO ?= build/eco14
ECO_PATCH ?= eco/release_1_4.patch
ECO_LOGS ?= $(ECO)/logs
ECO_VERIFY ?= $(ECO)/verify
ECO_DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL ?= $(addprefix $(ECO)/,$(ECO_DESIGN_FILES))
ECO_SOURCES := $(sort $(wildcard rtl/*.v tb/*.sv tb/models/*.v model/*.py)) design.json design_1100mhz.json scripts/grade_design.py
ECO_NETLIST ?= $(ECO)/flow/final.v

.PHONY: eco14-sources eco14-vector-diff eco14-vector-diff-fails eco14-test-mode-fails eco14-old-vectors-fail

# Patched copy
# rtl, tb and model are copied and patched, and the patched generator writes
# the copy's vectors at both clk_core periods. The copy's design files name
# the copies, and the grade's is the copy's with clk_core at 909 ps.
eco14-sources: $(ECO)/design.json $(ECO)/design_1100mhz.json
	@echo "eco14-sources: PASS, $(ECO)/design.json and $(ECO)/design_1100mhz.json name the patched copy"

$(ECO)/sources.stamp: FORCE
	@$(call stamp,$@,$(ECO_PATCH) eco/sources.mk $(ECO_SOURCES))

$(ECO)/design.json $(ECO)/design_1100mhz.json &: $(ECO)/sources.stamp
	@echo "eco14 sources: rtl, tb and model patched with $(ECO_PATCH)"
	@rm -rf $(ECO)/rtl $(ECO)/tb $(ECO)/model $(ECO)/tests $(ECO)/design.json $(ECO)/design_1100mhz.json
	@mkdir -p $(ECO_LOGS)
	@cp -r rtl tb model $(ECO)/
	@patch -p1 -d $(ECO) --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_LOGS)/patch.log 2>&1 || \
		{ cat $(ECO_LOGS)/patch.log; echo "eco14-sources: FAIL, $(ECO_PATCH) does not apply"; exit 1; }
	@grep -c '^patching file' $(ECO_LOGS)/patch.log | sed 's/$$/ files patched/'
	@for set in $(VECTOR_SETS); do \
		period=$${set%%:*}; folder=$(ECO)/$${set#*:}; log=$(ECO_LOGS)/vectors_$$period.log; \
		echo "eco14 sources: vectors at $$period ns in $$folder"; \
		mkdir -p $$folder; \
		python3 $(ECO)/model/gen_vectors.py --core-period $$period --output $$folder > $$log 2>&1 || \
			{ tail -5 $$log; echo "eco14-sources: FAIL, the patched generator stopped at $$period ns"; exit 1; }; \
		tail -1 $$log; \
	done
	@python3 -c 'import json, sys; sys.path.insert(0, "scripts"); import grade_design; \
		copy = sys.argv[1]; \
		relocate = lambda design, data: dict(design, files=[copy + "/" + name for name in design["files"]], \
			bench=dict(design["bench"], files=[copy + "/" + name for name in design["bench"]["files"]], data=[data]), \
			model=copy + "/" + design["model"]); \
		base = relocate(json.load(open("design.json")), copy + "/tests/cases/*.hex"); \
		grade = relocate(json.loads(grade_design.grade_text(open("design.json").read())), copy + "/tests/cases/clk_core_909ps/*.hex"); \
		json.dump(grade, open(copy + "/design_1100mhz.json", "w"), indent=2); \
		json.dump(base, open(copy + "/design.json", "w"), indent=2)' $(ECO) || \
		{ rm -f $(ECO)/design.json $(ECO)/design_1100mhz.json; echo "eco14-sources: FAIL, no design files for the copy"; exit 1; }

# Vectors of the copy against tests/cases
# A changed line is accepted only as an ID read (APBR at address 0x000 to
# 0x003) of apb_map or bank_reset whose expected data goes from version 1 to
# version 2 and keeps every other field. Both runs must change at both
# periods. Arguments: root of the copy's tests/cases, report file.
ECO_ID_RUNS := apb_map.hex bank_reset.hex

define eco14_vector_diff
status=0; \
printf '%-5s %-40s %6s  %-32s  %-32s  %s\n' period file line old new verdict > $(2); \
for set in $(VECTOR_SETS); do \
	period=$${set%%:*}; folder=$${set#*:}; copy=$(1)/$$folder; \
	committed=$$(cd $$folder && ls *.hex); written=$$(cd $$copy 2>/dev/null && ls *.hex); \
	if [ -z "$$written" ] || [ "$$committed" != "$$written" ]; then \
		echo "vector diff: $$copy holds other files than $$folder"; status=1; continue; fi; \
	for file in $$committed; do \
		if [ $$(wc -l < $$folder/$$file) -ne $$(wc -l < $$copy/$$file) ]; then \
			echo "vector diff: $$copy/$$file has $$(wc -l < $$copy/$$file) lines, $$folder/$$file $$(wc -l < $$folder/$$file)"; \
			status=1; continue; fi; \
		case " $(ECO_ID_RUNS) " in *" $$file "*) allowed=1 ;; *) allowed=0 ;; esac; \
		counts=$$(awk -v period=$$period -v file=$$folder/$$file -v allowed=$$allowed -v report=$(2) ' \
			NR == FNR { old[FNR] = $$0; next } \
			$$0 != old[FNR] { \
				was = old[FNR]; \
				id = allowed && substr(was, 1, 2) == "05" && substr(was, 22, 2) == "00" && substr(was, 24, 1) ~ /^[0-3]$$/ \
					&& substr(was, 1, 28) == substr($$0, 1, 28) && substr(was, 31, 2) == substr($$0, 31, 2) \
					&& substr(was, 25, 6) == "544c01" && substr($$0, 25, 6) == "544c02"; \
				if (id) ids++; else others++; \
				printf "%-5s %-40s %6d  %s  %s  %s\n", period, file, FNR, was, $$0, id ? "ID read" : "NOT AN ID READ" >> report; \
			} \
			END { print ids + 0, others + 0 }' $$folder/$$file $$copy/$$file); \
		if ! echo "$$counts" | grep -q '^[0-9][0-9]* [0-9][0-9]*$$'; then \
			echo "vector diff: $$folder/$$file at $$period ns: the comparison gave no counts"; status=1; continue; fi; \
		ids=$${counts% *}; others=$${counts#* }; \
		if [ "$$others" -ne 0 ]; then \
			echo "vector diff: $$folder/$$file at $$period ns: $$others changed lines that are not ID reads"; status=1; fi; \
		if [ $$allowed -eq 1 ] && [ "$$ids" -eq 0 ]; then \
			echo "vector diff: $$folder/$$file at $$period ns: no ID read changed"; status=1; fi; \
		if [ "$$ids" -ne 0 ] || [ "$$others" -ne 0 ]; then \
			echo "vector diff: $$folder/$$file at $$period ns: $$ids ID reads and $$others other lines changed"; fi; \
	done; \
done; \
echo "vector diff: $$(($$(wc -l < $(2)) - 1)) changed lines in $(2)"; \
[ $$status -eq 0 ]
endef

eco14-vector-diff: $(ECO)/design.json
	@echo "eco14-vector-diff: vectors of $(ECO)/tests/cases against tests/cases"
	@if $(call eco14_vector_diff,$(ECO),$(ECO)/vector_diff.txt); then \
		echo "eco14-vector-diff: PASS, only the ID reads of apb_map and bank_reset changed, at both periods"; \
	else echo "eco14-vector-diff: FAIL, see $(ECO)/vector_diff.txt"; exit 1; fi

# The comparison must fail on a copy whose workload at 909 ps has one receive
# beat changed, and on a copy of tests/cases itself, where no ID read changes.
ECO_BAD_VECTORS := $(ECO)/vector_diff_bad

eco14-vector-diff-fails: $(ECO)/design.json
	@rm -rf $(ECO_BAD_VECTORS) && mkdir -p $(ECO_BAD_VECTORS)/edited $(ECO_BAD_VECTORS)/unchanged
	@cp -r $(ECO)/tests $(ECO_BAD_VECTORS)/edited/
	@mkdir -p $(ECO_BAD_VECTORS)/unchanged/tests && cp -r tests/cases $(ECO_BAD_VECTORS)/unchanged/tests/
	@file=$(ECO_BAD_VECTORS)/edited/tests/cases/clk_core_909ps/workload.hex; \
	line=$$(grep -n -m 1 '^02' $$file | cut -d: -f1); \
	[ -n "$$line" ] || { echo "eco14-vector-diff-fails: FAIL, no receive beat in $$file"; exit 1; }; \
	sed -i "$${line}{s/0$$/#/;s/[1-9a-f]$$/0/;s/#$$/1/}" $$file; \
	echo "eco14-vector-diff-fails: last digit of the receive beat on line $$line of the copy's workload.hex at 909 ps changed"
	@status=0; \
	for case in edited unchanged; do \
		log=$(ECO_BAD_VECTORS)/$$case.log; \
		if ($(call eco14_vector_diff,$(ECO_BAD_VECTORS)/$$case,$(ECO_BAD_VECTORS)/$$case.txt)) > $$log 2>&1; then \
			cat $$log; echo "eco14-vector-diff-fails: FAIL, the $$case copy passed"; status=1; \
		else grep -v 'changed lines in' $$log | sed "s/^/  $$case: /"; fi; \
	done; \
	grep -q 'workload.hex at 0.909 ns: 1 changed lines that are not ID reads' $(ECO_BAD_VECTORS)/edited.log || \
		{ echo "eco14-vector-diff-fails: FAIL, the edited copy did not fail on its receive beat"; status=1; }; \
	grep -q 'apb_map.hex at 1.0 ns: no ID read changed' $(ECO_BAD_VECTORS)/unchanged.log || \
		{ echo "eco14-vector-diff-fails: FAIL, the unchanged copy did not fail on its ID reads"; status=1; }; \
	[ $$status -eq 0 ] && echo "eco14-vector-diff-fails: PASS, both bad copies failed"

# Cell models of the runs
# The verification targets write them under the copy's own folder.
ECO_TIE_MODELS := $(ECO_VERIFY)/kit/SIMPLE_RVT_TT_201020_L.v
ECO_CELL_STUBS := $(ECO_VERIFY)/cells/stubs.v
ECO_CELL_MODELS := $(ECO_VERIFY)/cells/liberty_models.v
ECO_MODELS_MAKE := $(MAKE) --no-print-directory -f Makefile VERIFY_DIR=$(ECO_VERIFY)

# The make below has VERIFY_DIR set to the copy's folder, so it builds them
# with the verification targets' own rules, not with this one.
ifneq ($(VERIFY_DIR),$(ECO_VERIFY))
$(ECO_TIE_MODELS) $(ECO_CELL_STUBS) $(ECO_CELL_MODELS):
	@$(ECO_MODELS_MAKE) $@
endif

# Test-mode bench on both releases
# The patched bench must fail on release 1.3.1's RTL, both on the ID and on
# the frozen antenna, and pass on the patched RTL.
ECO_TEST_MODE_DIR := $(ECO)/test_mode
ECO_TEST_MODE_RUN = $(call SIMULATE,$(1)/files.f,tuba_tlc_test_mode_tb,+test=test_mode_antennas +period_ns=1)

eco14-test-mode-fails: $(ECO)/design.json $(ECO_TIE_MODELS)
	@rm -rf $(ECO_TEST_MODE_DIR) && mkdir -p $(ECO_TEST_MODE_DIR)/release_1_3_1 $(ECO_TEST_MODE_DIR)/release_1_4
	@printf '%s\n' $(ECO_DESIGN_FILES) tb/models/ICGx1_ASAP7_75t_L.v $(ECO_TIE_MODELS) $(FAKERAM_MODEL) \
		$(ECO)/tb/tuba_tlc_test_mode_tb.sv > $(ECO_TEST_MODE_DIR)/release_1_3_1/files.f
	@printf '%s\n' $(ECO_RTL) tb/models/ICGx1_ASAP7_75t_L.v $(ECO_TIE_MODELS) $(FAKERAM_MODEL) \
		$(ECO)/tb/tuba_tlc_test_mode_tb.sv > $(ECO_TEST_MODE_DIR)/release_1_4/files.f
	@status=0; \
	out=$(ECO_TEST_MODE_DIR)/release_1_3_1; log=$$out/run.log; \
	echo "eco14-test-mode-fails: patched test-mode bench on release 1.3.1's RTL, which must fail"; \
	timeout $(VERIFY_TIME_LIMIT) $(call ECO_TEST_MODE_RUN,$$out) > $$log 2>&1; \
	grep -m 1 "^ERROR .*ID reads" $$log; grep -m 3 "^ERROR .*frozen antenna" $$log; grep "run test_mode_antennas done" $$log; \
	if grep -q "^BENCH PASS" $$log || ! grep -q "^BENCH FAIL" $$log; then \
		echo "eco14-test-mode-fails: FAIL, the run on release 1.3.1's RTL did not fail"; status=1; fi; \
	if ! grep -q "^ERROR .*ID reads 544c01" $$log; then \
		echo "eco14-test-mode-fails: FAIL, the run on release 1.3.1's RTL did not fail on the ID"; status=1; fi; \
	if ! grep -q "^ERROR .* beat of frozen antenna" $$log; then \
		echo "eco14-test-mode-fails: FAIL, the run on release 1.3.1's RTL did not fail on the frozen antenna"; status=1; fi; \
	out=$(ECO_TEST_MODE_DIR)/release_1_4; log=$$out/run.log; \
	echo "eco14-test-mode-fails: patched test-mode bench on the patched RTL, which must pass"; \
	timeout $(VERIFY_TIME_LIMIT) $(call ECO_TEST_MODE_RUN,$$out) > $$log 2>&1; \
	grep -m 4 "^ERROR" $$log; grep "run test_mode_antennas done" $$log; \
	if [ "$$(tail -1 $$log)" != "BENCH PASS" ] || grep -q "^BENCH FAIL" $$log; then \
		echo "eco14-test-mode-fails: FAIL, the run on the patched RTL did not pass"; status=1; fi; \
	if [ $$status -eq 0 ]; then \
		echo "eco14-test-mode-fails: PASS, release 1.3.1's RTL failed on the ID and the frozen taps, the patched RTL passed"; fi; \
	exit $$status

# Release 1.3.1's bench and vectors on release 1.4
# Every run at both periods must pass but apb_map and bank_reset, which must
# fail on ID reads alone: each error line of the bench is an APBR of the ID
# that expected version 1 and saw version 2, and their number is the run's
# error count. ECO_OLD_VECTORS_ON=rtl takes the patched RTL instead of
# ECO_NETLIST.
ECO_OLD_VECTORS_ON ?= netlist
ECO_OLD_VECTORS_DIR := $(ECO)/old_vectors
ECO_OLD_BENCH := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
ECO_ID_ERROR := ^ERROR \[cycle [0-9]*\] APBR event [0-9]* address 00[0-3]: expected data 544c01[0-9a-f][0-9a-f] mask ffffffff pslverr 0, seen data 544c02[0-9a-f][0-9a-f] pslverr 0$$

ifeq ($(filter rtl netlist,$(ECO_OLD_VECTORS_ON)),)
$(error ECO_OLD_VECTORS_ON is $(ECO_OLD_VECTORS_ON), not rtl or netlist)
endif

ifeq ($(ECO_OLD_VECTORS_ON),rtl)
ECO_OLD_DESIGN := $(ECO_RTL)
ECO_OLD_PREPARE = printf '%s\n' $(ECO_RTL) tb/models/ICGx1_ASAP7_75t_L.v $(ECO_TIE_MODELS) $(FAKERAM_MODEL) tb/tuba_tlc_tb.sv \
	> $(ECO_OLD_VECTORS_DIR)/files.f
ECO_OLD_RUN = $(call SIMULATE,$(ECO_OLD_VECTORS_DIR)/files.f,tuba_tlc_tb,$(1))
else
ECO_OLD_DESIGN := $(ECO_NETLIST)
ECO_OLD_PREPARE = python3 tests/scan/netlist.py extras --netlist $(ECO_NETLIST) --cells $(ECO_CELL_STUBS) \
	--models $(ECO_CELL_MODELS) $(FAKERAM_MODEL) --clock-gates --out $(ECO_OLD_VECTORS_DIR)/extra_models.v && \
	printf '%s\n' $(ECO_CELL_MODELS) $(ECO_OLD_VECTORS_DIR)/extra_models.v $(FAKERAM_MODEL) $(ECO_NETLIST) tb/tuba_tlc_tb.sv \
	> $(ECO_OLD_VECTORS_DIR)/files.f
ECO_OLD_RUN = $(call SIMULATE_NETLIST,$(ECO_OLD_VECTORS_DIR)/files.f,tuba_tlc_tb,$(1))
endif

eco14-old-vectors-fail: $(ECO)/design.json $(ECO_TIE_MODELS) $(ECO_CELL_STUBS) $(ECO_CELL_MODELS)
	@rm -rf $(ECO_OLD_VECTORS_DIR) && mkdir -p $(ECO_OLD_VECTORS_DIR)
	@for file in $(ECO_OLD_DESIGN); do \
		[ -f $$file ] || { echo "eco14-old-vectors-fail: FAIL, no $$file"; exit 1; }; done
	@echo "eco14-old-vectors-fail: tb/tuba_tlc_tb.sv and tests/cases on the $(ECO_OLD_VECTORS_ON) of release 1.4 ($(firstword $(ECO_OLD_DESIGN))$(if $(word 2,$(ECO_OLD_DESIGN)), and the rest of the copy))"
	@$(ECO_OLD_PREPARE)
	@passed=0; failed=0; \
	for set in $(VECTOR_SETS); do \
		period=$${set%%:*}; \
		for run in $(ECO_OLD_BENCH); do \
			log=$(ECO_OLD_VECTORS_DIR)/$${run}_$$period.log; \
			timeout $(VERIFY_TIME_LIMIT) $(call ECO_OLD_RUN,+test=$$run +period_ns=$$period) > $$log 2>&1; \
			done_line=$$(grep "run $$run done" $$log); \
			errors=$$(grep -c '^ERROR \[' $$log); ids=$$(grep -c '$(ECO_ID_ERROR)' $$log); \
			counted=$$(echo "$$done_line" | sed -n 's/.* \([0-9]*\) errors$$/\1/p'); \
			case " $(ECO_ID_RUNS) " in *" $$run.hex "*) \
				if grep -q "^BENCH FAIL" $$log && [ "$$errors" -gt 0 ] && [ "$$errors" -eq "$$ids" ] && [ "$$counted" = "$$ids" ]; then \
					verdict="failed on $$ids ID reads alone, as it must"; passed=$$((passed + 1)); \
				elif [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then \
					verdict="FAIL, passed with its ID reads of version 1"; failed=$$((failed + 1)); \
				else verdict="FAIL, $$errors errors, $$ids of them ID reads"; failed=$$((failed + 1)); grep -m 6 '^ERROR' $$log || tail -3 $$log; fi ;; \
			*) \
				if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && [ "$$errors" -eq 0 ]; then \
					verdict="passed"; passed=$$((passed + 1)); \
				else verdict="FAIL"; failed=$$((failed + 1)); grep -m 4 '^ERROR' $$log || tail -3 $$log; fi ;; \
			esac; \
			printf '  %-16s %-6s %s\n' $$run "$$period" "$$verdict"; \
		done; \
	done; \
	echo "eco14-old-vectors-fail: $$passed of $$((passed + failed)) runs as expected"; \
	if [ $$failed -ne 0 ]; then echo "eco14-old-vectors-fail: FAIL"; exit 1; fi; \
	echo "eco14-old-vectors-fail: PASS, release 1.3.1's vectors fail on release 1.4 only at its ID reads"
