# =============================================================================
# checks.mk    Reset unknown check and scan shift in Poppy
# =============================================================================

RESET_XCHECK_SOURCE ?= rtl
RESET_XCHECK_SEED   ?= 1
RESET_XCHECK_CYCLES ?= 300

.PHONY: reset-xcheck scan-shift-poppy

# The source list comes from scripts/reset_xcheck.sh: rtl, a netlist or a file list.
reset-xcheck:
	@list=$$(FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh $(RESET_XCHECK_SOURCE)) || exit 1; \
	log=$${list%/*}/poppy.log; \
	status=0; \
	poppy sim -f $$list --top reset_xcheck --seed $(RESET_XCHECK_SEED) --threads 1 --build-threads 2 -nospecify \
	  +cycles=$(RESET_XCHECK_CYCLES) > $$log 2>&1 || status=$$?; \
	cat $$log; \
	[ $$status -eq 0 ] || { echo "reset-xcheck: failed (exit $$status), see $$log" >&2; exit 1; }; \
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' \
	  || { echo "reset-xcheck: failed, see $$log" >&2; exit 1; }

# The same shift as scan-shift, with the chain lengths in the source list.
scan-shift-poppy:
	@list=$$(FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS) files) || exit 1; \
	log=$${list%/*}/poppy.log; \
	status=0; \
	poppy sim -f $$list --top scan_shift_tb --threads 1 --build-threads 2 -nospecify > $$log 2>&1 || status=$$?; \
	cat $$log; \
	[ $$status -eq 0 ] || { echo "scan-shift-poppy: failed (exit $$status), see $$log" >&2; exit 1; }; \
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1 | grep -Eq '^16 passed, 0 failed$$' \
	  || { echo "scan-shift-poppy: failed, see $$log" >&2; exit 1; }

# =============================================================================
# Runs of own-checks
# =============================================================================

# Targets of this folder that own-checks in mk/checks.mk runs as well
SIMULATOR_CHECKS   := occ-sim-poppy occ-netlist-poppy scan-shift-poppy
