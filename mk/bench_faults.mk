# =============================================================================
# bench_faults.mk    Planted faults against the top-level testbench
# =============================================================================

# Outside CI. Each patch in tests/faults is applied to its own copy of rtl/
# under build/bench_faults, and every copy must fail at both speed grades.
BENCH_FAULT_JOBS  ?= 3

.PHONY: bench-faults
bench-faults:
	JOBS=$(BENCH_FAULT_JOBS) scripts/bench_faults.sh
