# =============================================================================
# mutant_tests.mk    Tests and proofs of the surviving mutants
# =============================================================================

.PHONY: mutant-tests

# Each mutant is applied to its own copy of rtl/ under build/mutants. The
# target passes only when every test passes on rtl/ and fails on its mutant,
# and every proof is proved.
mutant-tests:
	tests/mutants/run_mutant_tests.sh
