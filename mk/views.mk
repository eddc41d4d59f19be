# =============================================================================
# views.mk    Hand-off views of the final layout
# =============================================================================


# Every file that chip integration takes, in one folder: the layout, the
# abstract, the netlist, parasitics and a Liberty view of func mode at each
# corner, and the constraints of each mode at each corner for each speed
# grade, written from the routed database. One layout serves both grades.
# Every session that times the block holds one corner. With both loaded, the
# cells are linked to the slow files, so the fast files' own timing groups
# are passed by and the fast view gets the slow clock-to-output delays. Logs,
# the timer's libraries and the readback stay beside the folder. The timer
# reads the Liberty files that sign-off reads, so the views agree with the
# signed-off timing.
VIEWS             ?= $(BUILD)/views
VIEWS_WORK        ?= $(VIEWS).work
VIEWS_DEPENDS     ?= gds
VIEW_GRADES       := 1100 1000
VIEW_MODES        := func shift capture
VIEW_CORNERS      := slow fast
VIEW_SETS          = $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(grade).$(mode).$(corner))))

# The Liberty views carry the constraints of the 1.1 GHz grade only, the
# grade that the layout is built and timed for, whatever GRADE make is given.
VIEW_LIBERTY_GRADE := 1100

VIEWS_LOGS         = $(VIEWS_WORK)/views.log \
                     $(foreach set,$(VIEW_SETS),$(VIEWS_WORK)/sdc.$(set).log) \
                     $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/liberty.$(corner).log)
READBACK_LOGS      = $(foreach set,$(VIEW_SETS),$(VIEWS_WORK)/readback/timing.$(set).log) \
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
	@DATABASE=$(RESULTS)/6_final.odb VIEWS=$(VIEWS) RCX_RULES="$(call flow_setting,RCX_RULES)" \
	    $(LAYOUT_TCL) flow/write_views.tcl > $(VIEWS_WORK)/views.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/views.log; exit 1; }
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(PART).gds

	@for grade in $(VIEW_GRADES); do \
	    for corner in $(VIEW_CORNERS); do \
	        for mode in $(VIEW_MODES); do \
	            echo "views: constraints of $$mode mode at the $$corner corner, grade $$grade"; \
	            log=$(VIEWS_WORK)/sdc.$$grade.$$mode.$$corner.log; \
	            DATABASE=$(RESULTS)/6_final.odb GRADE=$$grade MODE=$$mode CORNER=$$corner \
	                LIBS="$$(cat $(VIEWS_WORK)/$$corner.libs)" SPEF=$(VIEWS)/$(PART).$$corner.spef \
	                OUTPUT=$(VIEWS)/$(PART).$$grade.$$mode.$$corner.sdc \
	                $(LAYOUT_TCL) flow/write_mode_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	        done; \
	    done; \
	done

	@for corner in $(VIEW_CORNERS); do \
	    echo "views: Liberty view of func mode at the $$corner corner, grade $(VIEW_LIBERTY_GRADE)"; \
	    DATABASE=$(RESULTS)/6_final.odb GRADE=$(VIEW_LIBERTY_GRADE) CORNER=$$corner \
	        LIBS="$$(cat $(VIEWS_WORK)/$$corner.libs)" SDC=constraints/func.sdc SPEF=$(VIEWS)/$(PART).$$corner.spef \
	        LIBERTY=$(VIEWS)/$(PART).$$corner.lib TIMING_VIEW=1 \
	        $(LAYOUT_TCL) flow/write_timing_view.tcl > $(VIEWS_WORK)/liberty.$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_WORK)/liberty.$$corner.log; exit 1; }; \
	done
	$(call check_dropped_groups,$(VIEWS_LOGS))
	$(MAKE) --no-print-directory views-readback

# Every view read back in fresh sessions, each SDC file with the Liberty
# files of its own corner. It fails on a missing file, a file that does not
# read, a constraint that matches nothing, an unconstrained endpoint or a
# fast clock whose period is not that of the file's grade.
views-readback:
	GRADES="$(VIEW_GRADES)" SLOW_LIBS="$$(cat $(VIEWS_WORK)/slow.libs)" FAST_LIBS="$$(cat $(VIEWS_WORK)/fast.libs)" \
	    TECH_LEF="$(call flow_setting,TECH_LEF)" PYTHON_EXE=$(PYTHON_EXE) THREADS=$(THREADS) \
	    scripts/views_readback.sh $(VIEWS) $(VIEWS_WORK)/readback
	$(call check_dropped_groups,$(READBACK_LOGS))
