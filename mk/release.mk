# =============================================================================
# release.mk    Rebuild of a named release from its commit
# =============================================================================

RELEASE             ?=
RELEASES            ?= build/releases
RELEASE_FOLDER      ?= $(RELEASES)/$(RELEASE)
RELEASE_LIST        ?= runs/releases.sha256

.PHONY: release release-check

# =============================================================================
# Releases
# =============================================================================

# Each release is rebuilt with the make goals and the thread count of its own
# clean run, and its checksums are known at that thread count only.
RELEASE_NAMES       := 1.0 1.1 2.0 2.1 3.0 3.1 4.0 5.0

RELEASE_COMMIT_1.0  := e042423
RELEASE_GOALS_1.0   := gds
RELEASE_THREADS_1.0 := 8

RELEASE_COMMIT_1.1  := 5d1dd2d
RELEASE_GOALS_1.1   := gds eco1
RELEASE_THREADS_1.1 := 8

RELEASE_COMMIT_2.0  := 073b183
RELEASE_GOALS_2.0   := gds
RELEASE_THREADS_2.0 := 8

# Release 2.1 is an ECO of the release 2.0 layout, which is rebuilt first in
# its own folder beside it and given to the release's make as its base.
RELEASE_COMMIT_2.1  := d4db252
RELEASE_GOALS_2.1   := eco2
RELEASE_THREADS_2.1 := 8
RELEASE_BASE_2.1    := 2.0

# Release 3.0 is a new layout of the release 2.1 function at the 1.1 GHz
# grade's constraints.
RELEASE_COMMIT_3.0  := eaaebbc
RELEASE_GOALS_3.0   := gds
RELEASE_THREADS_3.0 := 8

# Release 3.1 is the release 3.0 layout with the release 3.1 testbench, so
# its layout is built from the same design files.
RELEASE_COMMIT_3.1  := 2c53da5
RELEASE_GOALS_3.1   := gds
RELEASE_THREADS_3.1 := 8

# Release 4.0 is a new layout of the release 3.1 function in the compact die.
RELEASE_COMMIT_4.0  := cb25afa
RELEASE_GOALS_4.0   := gds
RELEASE_THREADS_4.0 := 8

# From release 5.0 on a release may hold both parts, listed in
# RELEASE_PARTS_N, and each goal is then made for each part in turn.

# Release 5.0 holds both parts. The base part keeps the release 4.0 layout,
# and the deep-history part is a new layout.
RELEASE_COMMIT_5.0  := 8f8a911
RELEASE_GOALS_5.0   := gds
RELEASE_THREADS_5.0 := 8
RELEASE_PARTS_5.0   := scafell_tce scafell_tce_h256

# =============================================================================
# Rebuild
# =============================================================================

# The folder must not exist, so that no earlier build is taken for this one.
# The make of the release gets none of this make's variables, because a
# BUILD or THREADS given here would move or change its build.
release:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release: RELEASE must be one of $(RELEASE_NAMES)"; exit 1; }
	@test ! -e $(RELEASE_FOLDER) || { echo "release: $(RELEASE_FOLDER) exists; remove it or set RELEASES"; exit 1; }
	$(if $(RELEASE_BASE_$(RELEASE)),$(MAKE) --no-print-directory $(RELEASES)/$(RELEASE_BASE_$(RELEASE))/release.ok)
	mkdir -p $(RELEASE_FOLDER)
	git archive --output=$(RELEASE_FOLDER)/source.tar $(RELEASE_COMMIT_$(RELEASE))
	tar -xf $(RELEASE_FOLDER)/source.tar -C $(RELEASE_FOLDER)
	rm $(RELEASE_FOLDER)/source.tar
	@for goal in $(RELEASE_GOALS_$(RELEASE)); do \
	    for part in $(or $(RELEASE_PARTS_$(RELEASE)),-); do \
	        args="$$goal"; log=$(RELEASE_FOLDER)/$$goal.log; \
	        [ "$$part" = - ] || { args="$$goal PART=$$part"; log=$(RELEASE_FOLDER)/$$goal.$$part.log; }; \
	        echo "release $(RELEASE): make $$args THREADS=$(RELEASE_THREADS_$(RELEASE)) in $(RELEASE_FOLDER)"; \
	        start=$$(date +%s); \
	        (cd $(RELEASE_FOLDER) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u BUILD -u PART \
	            make $$args THREADS=$(RELEASE_THREADS_$(RELEASE)) \
	            $(if $(RELEASE_BASE_$(RELEASE)),RELEASES=$(abspath $(RELEASES)))) > $$log 2>&1 \
	            || { tail -20 $$log; echo "release $(RELEASE): make $$args failed"; exit 1; }; \
	        echo "release $(RELEASE): make $$args took $$(( $$(date +%s) - start )) s"; \
	    done; \
	done
	@$(MAKE) --no-print-directory release-check RELEASE=$(RELEASE) RELEASE_FOLDER=$(RELEASE_FOLDER)

# =============================================================================
# Checksums
# =============================================================================

# Every file that the list gives for the release, against its built copy.
# A GDS is compared without its dates, which hold the time of the run.
release-check:
	@rows="$$(awk -v release="$(RELEASE)" '$$1 == release' $(RELEASE_LIST))"; \
	test -n "$$rows" || { echo "release: $(RELEASE_LIST) lists no file of release '$(RELEASE)'"; exit 1; }; \
	echo "$$rows" | { \
	    failed=0; \
	    while read release kind listed file; do \
	        path=$(RELEASE_FOLDER)/$$file; \
	        case $$kind in \
	        def) built=$$(sha256sum < $$path | cut -c1-64) ;; \
	        gds) built=$$(python3 scripts/gds_checksum.py $$path | cut -c1-64) ;; \
	        *) echo "release $(RELEASE): $$file has the unknown kind '$$kind'"; failed=1; continue ;; \
	        esac; \
	        if [ -n "$$built" ] && [ "$$built" = "$$listed" ]; then \
	            echo "release $(RELEASE): $$kind $$file matches"; \
	        else \
	            echo "release $(RELEASE): $$kind $$file differs, listed $$listed, built $${built:-nothing}"; \
	            failed=1; \
	        fi; \
	    done; \
	    exit $$failed; \
	} || { echo "release $(RELEASE): FAIL against $(RELEASE_LIST)"; exit 1; }; \
	echo "release $(RELEASE): every file matches $(RELEASE_LIST)"

# =============================================================================
# Base of a metal-only ECO
# =============================================================================

# Release 2.1 changes the routed release 2.0 layout, so make builds release
# 2.0 once and stamps it. A folder that exists without the stamp is only
# compared with the list, because make release refuses an existing folder.
.PRECIOUS: $(RELEASES)/%/release.ok
$(RELEASES)/%/release.ok:
	@if [ -e $(RELEASES)/$* ]; then \
	    $(MAKE) --no-print-directory release-check RELEASE=$* RELEASE_FOLDER=$(RELEASES)/$*; \
	else \
	    $(MAKE) --no-print-directory release RELEASE=$* RELEASE_FOLDER=$(RELEASES)/$*; \
	fi
	touch $@
