# Formal checks of surviving mutants

FORMAL_DIR := build/formal
FORMAL_CASE = bash tests/formal/run_case.sh $(FORMAL_DIR)/$(1) $(2) $(3) $(4) $(5) $(6) $(7)

.PHONY: proof-mutant-103 proof-mutant-103-fails proof-mutant-103-test-mode proof-mutant-103-gates-on-test-mode

# Mutant 103, partial_valid stuck at 1, in functional mode
proof-mutant-103:
	@$(call FORMAL_CASE,functional,scan_en,partial_valid_high,0,0,proof) && \
		echo "proof-mutant-103: PASS, mutant 103 changes no used output with test_mode and scan_en low" || \
		{ echo "proof-mutant-103: FAIL"; exit 1; }

# The same miter must find partial_valid stuck at 0, which stops every estimate.
proof-mutant-103-fails:
	@$(call FORMAL_CASE,visible,scan_en,partial_valid_low,0,0,counterexample,1) && \
		echo "proof-mutant-103-fails: PASS, the miter gave a counterexample for partial_valid stuck at 0" || \
		{ echo "proof-mutant-103-fails: FAIL, the miter found no difference for partial_valid stuck at 0"; exit 1; }

# Test mode with the gates' test enable on scan_en, as the RTL has it
proof-mutant-103-test-mode:
	@$(call FORMAL_CASE,test_mode,scan_en,partial_valid_high,1,0,proof) && \
		echo "proof-mutant-103-test-mode: PASS, mutant 103 changes no used output in test mode with the gates on scan_en" || \
		{ echo "proof-mutant-103-test-mode: FAIL"; exit 1; }

# With the gates' test enable moved back to test_mode, as in release 1.3.1,
# test mode opens every gate, so an LMS lane takes the error of a dropped
# beat. This run must give a counterexample.
proof-mutant-103-gates-on-test-mode:
	@$(call FORMAL_CASE,gates_on_test_mode,test_mode,partial_valid_high,1,0,late_counterexample,2) && \
		echo "proof-mutant-103-gates-on-test-mode: PASS, mutant 103 changes a tap write in test mode with the gates on test_mode" || \
		{ echo "proof-mutant-103-gates-on-test-mode: FAIL, no counterexample"; exit 1; }
