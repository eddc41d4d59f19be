# =============================================================================
# checks.mk    Reset, scan shift and capture checks in Poppy
# =============================================================================

RESET_XCHECK_SOURCE ?= rtl
RESET_XCHECK_SEED   ?= 1
RESET_XCHECK_CYCLES ?= 300

.PHONY: reset-xcheck scan-shift-poppy capture-determinism-poppy capture-determinism-netlist-poppy

# The source list comes from scripts/reset_xcheck.sh: rtl, a netlist or a file
# list. It ends with the clock periods of the speed grade that GRADE names.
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
# Capture determinism
# =============================================================================

# CAPTURE_SOURCE, CAPTURE_CHAINS and CAPTURE_MASK are set in mk/checks.mk. The
# script gives the source list with the grade's periods and one line a run,
# four runs at a time with one thread each, and judges the logs, unloads and
# dumps of every run.
CAPTURE_PATTERNS   ?= 4

define capture_poppy
	@rtl=$(if $(filter rtl %.f,$(CAPTURE_SOURCE)),1,); \
	top=$${rtl:+capture_rtl_tb}; top=$${top:-capture_netlist_tb}; \
	source="$(CAPTURE_SOURCE) $(if $(filter rtl %.f,$(CAPTURE_SOURCE)),,$(CAPTURE_CHAINS))"; \
	list=$$(FLOW_HOME=$(FLOW_HOME) scripts/capture_sim.sh $$source files) || exit 1; \
	dir=$${list%/*}; \
	rm -f $$dir/poppy_*.log $$dir/poppy_*.unload $$dir/poppy_*.vcd; \
	FLOW_HOME=$(FLOW_HOME) scripts/capture_sim.sh $$source runs \
	  | xargs -P 4 -L 1 sh -c 'name=$$1; shift; \
	      poppy sim -f "$$0" --top '$$top' --seed 1 --threads 1 --build-threads 1 -nospecify --cache '$$dir'/poppy_cache \
	        "$$@" +patterns=$(CAPTURE_PATTERNS) +output='$$dir'/poppy_$$name $(CAPTURE_PLUSARGS) \
	        > '$$dir'/poppy_$$name.log 2>&1 || true' $$list; \
	FLOW_HOME=$(FLOW_HOME) CAPTURE_MASK=$(CAPTURE_MASK) scripts/capture_sim.sh $$source verdict poppy
endef

capture-determinism-poppy:
	$(capture_poppy)

# The final netlist, which own-checks passes as SCAN_NETLIST
capture-determinism-netlist-poppy: CAPTURE_SOURCE = $(SCAN_NETLIST)
capture-determinism-netlist-poppy:
	$(capture_poppy)

# =============================================================================
# Runs of own-checks
# =============================================================================

# Targets of this folder that own-checks in mk/checks.mk runs as well
SIMULATOR_CHECKS   := occ-sim-poppy occ-netlist-poppy scan-shift-poppy capture-determinism-poppy \
                      capture-determinism-netlist-poppy
