# =============================================================================
# occ.mk    OCC simulations in Poppy
# =============================================================================

OCC_SOURCE   ?= rtl
OCC_PLUSARGS ?=
OCC_SEED     ?= 1

.PHONY: occ-sim-poppy

# The source list comes from scripts/occ_sim.sh, which also serves Icarus and
# Verilator, with the periods of the speed grade that GRADE names.
occ-sim-poppy:
	@list=$$(scripts/occ_sim.sh $(OCC_SOURCE) files) || exit 1; \
	log=$${list%/*}/poppy.log; \
	status=0; \
	poppy sim -f $$list --top occ_tb --seed $(OCC_SEED) --threads 1 --build-threads 2 -nospecify \
	  $(OCC_PLUSARGS) > $$log 2>&1 || status=$$?; \
	cat $$log; \
	[ $$status -eq 0 ] || exit 1; \
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' \
	  || { echo "occ-sim-poppy: failed, see $$log" >&2; exit 1; }

# =============================================================================
# Final netlist
# =============================================================================

.PHONY: occ-netlist-poppy

# Eight captures per setting take about 20 s here.
OCC_SIMULATOR_CAPTURES ?= 8

# OCC_NETLIST and OCC_CHAINS are set in mk/checks.mk. The script gives the
# source list with the ring chain length and the grade's periods, and also
# runs Icarus.
occ-netlist-poppy:
	@list=$$(FLOW_HOME=$(FLOW_HOME) scripts/occ_netlist_sim.sh $(OCC_NETLIST) $(OCC_CHAINS) files) || exit 1; \
	log=$${list%/*}/poppy.log; \
	status=0; \
	poppy sim -f $$list --top occ_netlist_tb --seed $(OCC_SEED) --threads 1 --build-threads 2 -nospecify \
	  +captures=$(OCC_SIMULATOR_CAPTURES) $(OCC_PLUSARGS) > $$log 2>&1 || status=$$?; \
	cat $$log; \
	[ $$status -eq 0 ] || { echo "occ-netlist-poppy: failed (exit $$status), see $$log" >&2; exit 1; }; \
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1 | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' \
	  || { echo "occ-netlist-poppy: failed, see $$log" >&2; exit 1; }
