# ----------------------------------------------------------------------------
# bench.mk
# Testbench runs on the four-state simulator
# ----------------------------------------------------------------------------

THREADS           ?= 4
BENCH_SIM_DIR     ?= build/tb/sim_$(BENCH_GRADE)

# Fast clock periods of the speed grade, the base grade where GRADE is unset.
# A run that sets its own periods keeps them, since they come first.
BENCH_GRADE        = $(or $(GRADE),1000)
bench_periods_1000 = +period_ns=1.0 +noc_period_ns=1.25
bench_periods_1100 = +period_ns=0.909 +noc_period_ns=1.136
BENCH_PERIOD_ARGS  = $(or $(bench_periods_$(BENCH_GRADE)),$(error GRADE must be 1000 or 1100, not '$(BENCH_GRADE)'))
BENCH_SIM          = poppy sim -f $(BENCH_SIM_DIR)/bench.f --top scafell_tce_tb \
                     --timescale 1ns/1ps --threads $(THREADS) --seed 1

# ============================================================================
# Runs
# ============================================================================

# The same runs and files as scripts/run_bench.sh, one log each.
.PHONY: bench-sim
bench-sim:
	@echo "bench-sim: grade $(BENCH_GRADE), $(BENCH_PERIOD_ARGS)"
	@mkdir -p $(BENCH_SIM_DIR)
	@scripts/run_bench.sh files > $(BENCH_SIM_DIR)/bench.f
	@scripts/run_bench.sh runs > $(BENCH_SIM_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r run; do \
	  name=$${run%% *}; name=$${name#+test=}; log=$(BENCH_SIM_DIR)/$$name.log; \
	  $(BENCH_SIM) $$run $(BENCH_PERIOD_ARGS) > $$log 2>&1 < /dev/null; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); printf '%-18s pass\n' $$name; \
	  else \
	    failed=$$((failed + 1)); printf '%-18s FAIL  %s\n' $$name "$$(grep -m 1 'BENCH FAIL' $$log)"; \
	  fi; \
	done < $(BENCH_SIM_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Locals set in timed loops
# ============================================================================

# Every timed loop of the testbench that sets a local, probed in Verilator with
# and without its variable-lifetime pass and in poppy, at the grade's periods.
# LOCALS_TB checks another testbench folder, such as the planted copy.
LOCALS_OUT        ?= build/locals
LOCALS_TB         ?= tb
LOCALS_RUNS       ?=

.PHONY: locals-check locals-planted locals-repro
locals-check:
	TB=$(abspath $(LOCALS_TB)) OUT=$(abspath $(LOCALS_OUT))/check_$(BENCH_GRADE) RUNS="$(LOCALS_RUNS)" \
	    PERIODS="$(BENCH_PERIOD_ARGS)" tools/check_locals.sh

# The check must fail on a copy of tb/ with read_meets_pin in its faulty form.
locals-planted:
	python3 tests/locals/plant.py tb $(LOCALS_OUT)/tb_planted
	@if $(MAKE) --no-print-directory locals-check LOCALS_TB=$(LOCALS_OUT)/tb_planted LOCALS_RUNS=register_ring \
	    LOCALS_OUT=$(LOCALS_OUT)/planted > $(LOCALS_OUT)/planted.log 2>&1; then \
	    echo "locals-planted: the check passed the planted copy"; exit 1; \
	else \
	    grep -a 'CHECK FAIL' $(LOCALS_OUT)/planted.log | head -5; echo "locals-planted: the check failed the planted copy, as it must"; \
	fi

locals-repro:
	OUT=$(LOCALS_OUT)/repro tools/locals_repro.sh
