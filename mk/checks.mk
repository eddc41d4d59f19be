# =============================================================================
# checks.mk    Clock tree, cell mix, OCC and scan checks
# =============================================================================

FLOW_HOME          ?= /opt/orfs/flow
CHECK_FLOW_CONFIG  ?= flow/config.mk
CHECK_RESULTS      ?= build/$(PART)/layout/results/asap7/$(PART)/base
CHECK_TCL          ?= openroad -exit -no_init -threads 2

# The speed grade picks the fast clock periods of the constraints and of every
# simulation below. The Makefile sets and exports GRADE.
check_grade         = case "$(GRADE)" in 1000|1100) ;; \
                        *) echo "$(1): GRADE must be 1000 or 1100, not '$(GRADE)'" >&2; exit 1 ;; esac

# A setting of the layout flow, as its own make resolves it for the design
flow_setting        = $(shell make -s --no-print-directory -f $(FLOW_HOME)/Makefile \
                        DESIGN_CONFIG=$(abspath $(CHECK_FLOW_CONFIG)) PROJECT_ROOT=$(CURDIR) \
                        WORK_HOME=$(CURDIR)/build/checks/settings print-$(1) | sed 's/^[^:]*: *//')

.PHONY: clock-tree clock-tree-all cell-mix scan-shift occ-netlist occ-faults capture-determinism own-checks

# =============================================================================
# Clock trees
# =============================================================================

DB                 ?= $(CHECK_RESULTS)/4_cts.def
CORNER             ?= slow
MODE               ?= func
SDC                ?= constraints/$(MODE).sdc
SPEF               ?=

clock-tree:
	@$(call check_grade,clock-tree); \
	case "$(CORNER)" in slow|fast) ;; *) echo "clock-tree: CORNER must be slow or fast" >&2; exit 1 ;; esac; \
	libs="$(call flow_setting,$(if $(filter fast,$(CORNER)),FAST_LIB_FILES,SLOW_LIB_FILES))"; \
	lefs="$(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)"; \
	platform="$(call flow_setting,PLATFORM_DIR)"; \
	rc="$(or $(call flow_setting,LAYER_PARASITICS_FILE),$(call flow_setting,SET_RC_TCL))"; \
	[ -n "$$(echo $$libs)" ] && [ -n "$$platform" ] && [ -n "$$rc" ] \
	  || { echo "clock-tree: $(CHECK_FLOW_CONFIG) gives no $(CORNER) libraries, PLATFORM_DIR or RC script" >&2; exit 1; }; \
	DB="$(DB)" CORNER="$(CORNER)" MODE="$(MODE)" SDC="$(SDC)" SPEF="$(SPEF)" LIBS="$$libs" LEFS="$$lefs" \
	  PLATFORM_DIR="$$platform" RC_TCL="$$rc" $(CHECK_TCL) scripts/clock_tree_report.tcl

# Every corner and mode, each from the constraints of its mode at the grade
CLOCK_TREE_LOGS    ?= build/checks/clock_tree_$(GRADE)

clock-tree-all:
	@$(call check_grade,clock-tree-all); \
	echo "clock-tree-all: grade $(GRADE), logs in $(CLOCK_TREE_LOGS)"; \
	mkdir -p $(CLOCK_TREE_LOGS); \
	failed=""; \
	for corner in slow fast; do \
	  for mode in func shift capture; do \
	    log=$(CLOCK_TREE_LOGS)/$$corner.$$mode.log; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-tree DB="$(DB)" SPEF="$(SPEF)" CORNER=$$corner MODE=$$mode \
	      SDC=constraints/$$mode.sdc > $$log 2>&1 || failed="$$failed $$corner.$$mode"; \
	    grep -q '^clock_tree_report:' $$log && sed -n '/^clock_tree_report:/,$$p' $$log || tail -n 20 $$log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-tree-all: FAIL in$$failed"; exit 1; fi; \
	echo "clock-tree-all: PASS"

# =============================================================================
# Utilization and SLVT share
# =============================================================================

PLACED_DB          ?= $(CHECK_RESULTS)/3_place.def

cell-mix:
	@lefs="$(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS)"; \
	DB="$(PLACED_DB)" LEFS="$$lefs" $(CHECK_TCL) scripts/cell_mix_report.tcl

# =============================================================================
# Empty row sites
# =============================================================================

# Every site of every row is covered by a cell, fill included, in the final
# layout. A blockage left over rows keeps fill out of them.
empty-sites:
	DATABASE=$(CHECK_RESULTS)/6_final.odb $(LAYOUT_TCL) scripts/empty_sites.tcl

# =============================================================================
# Scan shift
# =============================================================================

FINAL_NETLIST      ?= $(CHECK_RESULTS)/6_final.v
SCAN_NETLIST       ?= $(FINAL_NETLIST)
SCAN_CHAINS        ?= build/$(PART)/scan_chains.txt

scan-shift:
	@FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_sim.sh $(SCAN_NETLIST) $(SCAN_CHAINS) icarus

# =============================================================================
# OCC on the final netlist
# =============================================================================

OCC_NETLIST        ?= $(FINAL_NETLIST)
OCC_CHAINS         ?= $(SCAN_CHAINS)

# Captures per TEST_CONTROL setting. Each one reloads the ring chain, and a
# round of the four settings takes about ten minutes in Icarus.
OCC_NETLIST_CAPTURES ?= 1

occ-netlist:
	@FLOW_HOME=$(FLOW_HOME) scripts/occ_netlist_sim.sh $(OCC_NETLIST) $(OCC_CHAINS) icarus \
	  +captures=$(OCC_NETLIST_CAPTURES) $(OCC_PLUSARGS)

# Planted faults at the grade. Each run must fail with its own message, and
# the target passes only then. The RTL run holds clk_trc high for 0.452 ns in
# one capture window, which is short of half the period of either grade by
# more than the monitor's 2 ps tolerance. The netlist run drives the pins at
# the other grade's periods while its checks keep this grade's.
OCC_FAULT_LOGS     ?= build/checks/occ_faults_$(GRADE)
OCC_OTHER_GRADE     = $(if $(filter 1100,$(GRADE)),1000,1100)

occ-faults:
	@$(call check_grade,occ-faults); \
	mkdir -p $(OCC_FAULT_LOGS); \
	failed=""; \
	expect() { \
	  name=$$1; pattern=$$2; shift 2; \
	  log=$(OCC_FAULT_LOGS)/$$name.log; \
	  if "$$@" > $$log 2>&1; then \
	    result="FAIL (passed)"; failed="$$failed $$name"; \
	  elif grep -q "$$pattern" $$log; then \
	    result="caught"; \
	  else \
	    result="FAIL (no '$$pattern')"; failed="$$failed $$name"; \
	  fi; \
	  printf 'occ-faults: %-15s %s  %s\n' $$name "$$result" "$$(grep -m 1 "$$pattern" $$log)"; \
	}; \
	expect runt-rtl 'ERROR occ_trc high phase of 0.452 ns' \
	  env FLOW_HOME=$(FLOW_HOME) scripts/occ_sim.sh rtl icarus +runt_trc_ns=0.452; \
	expect driven-netlist 'ERROR occ_trc capture pulses' \
	  env FLOW_HOME=$(FLOW_HOME) DRIVE_GRADE=$(OCC_OTHER_GRADE) scripts/occ_netlist_sim.sh $(OCC_NETLIST) $(OCC_CHAINS) \
	  icarus +captures=1; \
	if [ -n "$$failed" ]; then echo "occ-faults: FAIL in$$failed"; exit 1; fi; \
	echo "occ-faults: PASS, every planted fault was caught"

# =============================================================================
# Capture determinism
# =============================================================================

# rtl, a file list or a netlist; a netlist also needs its chain file. The mask
# list names flops that may differ between phases, one pattern a line, and
# the specification's list is empty.
CAPTURE_SOURCE     ?= rtl
CAPTURE_CHAINS     ?= $(SCAN_CHAINS)
CAPTURE_MASK       ?=
CAPTURE_PLUSARGS   ?=

capture-determinism:
	@FLOW_HOME=$(FLOW_HOME) CAPTURE_MASK=$(CAPTURE_MASK) scripts/capture_sim.sh $(CAPTURE_SOURCE) \
	  $(if $(filter rtl %.f,$(CAPTURE_SOURCE)),,$(CAPTURE_CHAINS)) icarus $(CAPTURE_PLUSARGS)

# =============================================================================
# Own checks
# =============================================================================

# Every run goes ahead after a failure, each with its own log, and the target
# fails at the end if any run failed. SIMULATOR_CHECKS comes from tools/.
# OWN_RTL_SOURCE is rtl, or a file list of another copy of the RTL.
OWN_CHECK_LOGS     ?= build/checks/own_$(GRADE)
OWN_RTL_SOURCE     ?= rtl

own-checks:
	@$(call check_grade,own-checks); \
	echo "own-checks: grade $(GRADE), logs in $(OWN_CHECK_LOGS)"; \
	mkdir -p $(OWN_CHECK_LOGS); \
	failed=""; \
	run() { \
	  name=$$1; shift; \
	  log=$(OWN_CHECK_LOGS)/$$name.log; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) "$$@" > $$log 2>&1; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	    failed="$$failed $$name"; \
	  fi; \
	  printf 'own-checks: %-24s %s  %s\n' $$name $$result "$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1)"; \
	}; \
	run occ-rtl occ-sim; \
	run reset-xcheck-rtl reset-xcheck RESET_XCHECK_SOURCE=$(OWN_RTL_SOURCE); \
	run occ-netlist occ-netlist OCC_NETLIST=$(FINAL_NETLIST); \
	run reset-xcheck-netlist reset-xcheck RESET_XCHECK_SOURCE=$(FINAL_NETLIST); \
	run scan-shift scan-shift SCAN_NETLIST=$(FINAL_NETLIST); \
	run capture-rtl capture-determinism CAPTURE_SOURCE=$(OWN_RTL_SOURCE); \
	run capture-netlist capture-determinism CAPTURE_SOURCE=$(FINAL_NETLIST); \
	for target in $(SIMULATOR_CHECKS); do \
	  case $$target in *-netlist-*) rtl_source="" ;; *) rtl_source="CAPTURE_SOURCE=$(OWN_RTL_SOURCE)" ;; esac; \
	  run $$target $$target OCC_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) $$rtl_source; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL in$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# =============================================================================
# Testbench over clock periods
# =============================================================================

# Every bench run at each pair of clk_trc and clk_noc periods and each seed,
# at most four simulations at a time. The grid holds the pairs of both
# speed grades (1.0/1.25 and 0.909/1.136), which the script adds to any
# other grid. The target fails if any run fails or gives no verdict.
BENCH_PERIODS_BUILD ?= build/bench_periods
BENCH_PERIODS_TRC   ?= 0.9 0.909 1.0 1.1
BENCH_PERIODS_NOC   ?= 1.0 1.136 1.25 2.5
BENCH_PERIODS_SEEDS ?= 1 2 3

.PHONY: bench-periods

bench-periods:
	@PERIODS_BUILD=$(abspath $(BENCH_PERIODS_BUILD)) TRC_PERIODS="$(BENCH_PERIODS_TRC)" \
	  NOC_PERIODS="$(BENCH_PERIODS_NOC)" SEEDS="$(BENCH_PERIODS_SEEDS)" JOBS=4 scripts/bench_periods.sh

# =============================================================================
# ECO room
# =============================================================================

# ECO cells that fit in the free row runs of a final layout, by the bands of
# the 80% outline in die x (um). ECO_ROOM_BANDS= gives the total alone.
DEF                ?= $(CHECK_RESULTS)/6_final.def
LEFS               ?=
ECO_ROOM_BANDS     ?= 16.56 70.14 106.85 133.64

.PHONY: eco-room

eco-room:
	@lefs="$(or $(strip $(LEFS)),$(call flow_setting,TECH_LEF) $(call flow_setting,SC_LEF) $(call flow_setting,ADDITIONAL_LEFS))"; \
	python3 scripts/eco_room.py --def "$(DEF)" --bands "$(ECO_ROOM_BANDS)" $$lefs
