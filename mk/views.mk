# =============================================================================
# views.mk    Hand-off views of the final layout
# =============================================================================


# Every file that chip integration takes, in one folder: the layout, the
# abstract, the netlist, parasitics and a Liberty view of func mode at each
# corner, and the constraints of each mode at each corner written from the
# routed database. Every session that times the block holds one corner. With
# both loaded, the cells are linked to the slow files, so the fast files' own
# timing groups are passed by and the fast view gets the slow clock-to-output
# delays. Logs, the timer's libraries and the readback stay beside the folder.
# The timer reads the Liberty files that sign-off reads, so the views agree
# with the signed-off timing. ECO=N takes the layout of ECO N instead of the
# release layout and writes its views beside it.
VIEWS_ECO_FOLDER   = $(if $(filter 2,$(ECO)),$(ECO2),$(BUILD)/eco$(ECO))
VIEWS_RESULTS     ?= $(if $(ECO),$(VIEWS_ECO_FOLDER)/layout/results/asap7/scafell_tce/base,$(RESULTS))
VIEWS             ?= $(if $(ECO),$(VIEWS_ECO_FOLDER)/views,$(BUILD)/views)
VIEWS_WORK        ?= $(VIEWS).work
VIEWS_DEPENDS     ?= $(if $(ECO),eco$(ECO),gds)
VIEW_MODES        := func shift capture
VIEW_CORNERS      := slow fast
VIEWS_LOGS         = $(VIEWS_WORK)/views.log \
                     $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/sdc.$(mode).$(corner).log)) \
                     $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/liberty.$(corner).log)
READBACK_LOGS      = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/readback/timing.$(mode).$(corner).log)) \
                     $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/readback/liberty.$(corner).log) \
                     $(VIEWS_WORK)/readback/abstract.log $(VIEWS_WORK)/readback/gds.log

views: $(VIEWS_DEPENDS)
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)/liberty
	@echo "views: timer libraries"
	@for corner in $(VIEW_CORNERS); do \
	    case $$corner in slow) libs="$(SIGNOFF_SLOW_LIBS)" ;; fast) libs="$(SIGNOFF_FAST_LIBS)" ;; esac; \
	    for lib in $$libs; do \
	        case $$(basename $$lib) in \
	        asap7sc7p5t_SEQ_*) \
	            copy=$(VIEWS_WORK)/liberty/$$(basename $$lib); \
	            sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $$lib > $$copy; \
	            cmp -s $$lib $$copy && { echo "views: no clock gate arc changed in $$lib" >&2; exit 1; }; \
	            echo $$copy ;; \
	        *) echo $$lib ;; \
	        esac; \
	    done > $(VIEWS_WORK)/$$corner.libs; \
	done
	@echo "views: abstract, netlist and parasitics"
	@DATABASE=$(VIEWS_RESULTS)/6_final.odb VIEWS=$(VIEWS) RCX_RULES="$(call flow_setting,RCX_RULES)" \
	    $(LAYOUT_TCL) flow/write_views.tcl > $(VIEWS_WORK)/views.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/views.log; exit 1; }
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/scafell_tce.gds
	@for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        echo "views: constraints of $$mode mode at the $$corner corner"; \
	        log=$(VIEWS_WORK)/sdc.$$mode.$$corner.log; \
	        DATABASE=$(VIEWS_RESULTS)/6_final.odb MODE=$$mode CORNER=$$corner \
	            LIBS="$$(cat $(VIEWS_WORK)/$$corner.libs)" SPEF=$(VIEWS)/scafell_tce.$$corner.spef \
	            OUTPUT=$(VIEWS)/scafell_tce.$$mode.$$corner.sdc \
	            $(LAYOUT_TCL) flow/write_mode_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    done; \
	done
	@for corner in $(VIEW_CORNERS); do \
	    echo "views: Liberty view of func mode at the $$corner corner"; \
	    DATABASE=$(VIEWS_RESULTS)/6_final.odb CORNER=$$corner LIBS="$$(cat $(VIEWS_WORK)/$$corner.libs)" \
	        SDC=constraints/func.sdc SPEF=$(VIEWS)/scafell_tce.$$corner.spef \
	        LIBERTY=$(VIEWS)/scafell_tce.$$corner.lib TIMING_VIEW=1 \
	        $(LAYOUT_TCL) flow/write_timing_view.tcl > $(VIEWS_WORK)/liberty.$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_WORK)/liberty.$$corner.log; exit 1; }; \
	done
	$(call check_dropped_groups,$(VIEWS_LOGS))
	$(MAKE) --no-print-directory views-readback

# Every view read back in fresh sessions, each with the Liberty files and the
# constraints of one corner. It fails on a file that does not read, a
# constraint that matches nothing or an unconstrained endpoint.
views-readback:
	SLOW_LIBS="$$(cat $(VIEWS_WORK)/slow.libs)" FAST_LIBS="$$(cat $(VIEWS_WORK)/fast.libs)" \
	    TECH_LEF="$(call flow_setting,TECH_LEF)" PYTHON_EXE=$(PYTHON_EXE) THREADS=$(THREADS) \
	    scripts/views_readback.sh $(VIEWS) $(VIEWS_WORK)/readback
	$(call check_dropped_groups,$(READBACK_LOGS))

