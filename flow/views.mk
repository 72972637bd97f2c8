# =============================================================================
# views.mk  hand-off views of the final database
# =============================================================================

# Included by the Makefile once FINAL_ODB is set.
VIEWS_DIR    ?= build/views
VIEWS_STAMPS := $(VIEWS_DIR)/stamps
VIEWS_LOGS   := $(VIEWS_DIR)/logs
VIEWS_FAULT  := $(VIEWS_DIR)/fault

VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift mbist

VIEWS_TCL = VIEWS_ODB=$(FINAL_ODB) VIEWS_DIR=$(VIEWS_DIR) \
            openroad -no_splash -exit -threads $(NUM_CORES) flow/views.tcl

.PHONY: views check-views check-views-fault

views: $(VIEWS_STAMPS)/views.done

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# The stamp hashes the final database and GDS themselves, not the repair
# stage's inputs, so that views are never kept from an earlier layout.
$(VIEWS_STAMPS)/views.in: $(ECO_STAMPS)/eco.done FORCE
	@scripts/stamp.sh $@ $(FINAL_ODB) $(ECO_RESULTS)/6_final.gds flow/views.tcl $(SDC_FILES)

$(VIEWS_DIR)/htd.gds: $(VIEWS_STAMPS)/views.in
	cp $(ECO_RESULTS)/6_final.gds $@

# Abstract, netlists and the parasitics of every corner
$(VIEWS_STAMPS)/physical.done: $(VIEWS_STAMPS)/views.in
	@mkdir -p $(VIEWS_LOGS)
	VIEWS_KIND=physical $(VIEWS_TCL) > $(VIEWS_LOGS)/physical.log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/physical.log; false; }
	@touch $@

# Timing models, one session for each corner
$(VIEWS_STAMPS)/model_%.done: $(VIEWS_STAMPS)/physical.done
	VIEWS_KIND=model VIEWS_CORNER=$* $(VIEWS_TCL) > $(VIEWS_LOGS)/model_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/model_$*.log; false; }
	@touch $@

# Constraints, one session for each mode
$(VIEWS_STAMPS)/sdc_%.done: $(VIEWS_STAMPS)/physical.done
	VIEWS_KIND=sdc VIEWS_MODE=$* $(VIEWS_TCL) > $(VIEWS_LOGS)/sdc_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/sdc_$*.log; false; }
	@touch $@

$(VIEWS_STAMPS)/views.done: $(VIEWS_DIR)/htd.gds $(VIEWS_STAMPS)/physical.done \
                            $(foreach corner,$(VIEW_CORNERS),$(VIEWS_STAMPS)/model_$(corner).done) \
                            $(foreach mode,$(VIEW_MODES),$(VIEWS_STAMPS)/sdc_$(mode).done)
	@touch $@

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-views: $(VIEWS_STAMPS)/views.done
	$(PYTHON_EXE) scripts/check_views.py $(VIEWS_DIR) --jobs $(NUM_CORES)

# The check must name the pin that a copy of the abstract has lost.
check-views-fault: $(VIEWS_STAMPS)/views.done
	@mkdir -p $(VIEWS_FAULT)
	sed '/^  PIN in_valid$$/,/^  END in_valid$$/d' $(VIEWS_DIR)/htd.lef > $(VIEWS_FAULT)/htd.lef
	! cmp -s $(VIEWS_DIR)/htd.lef $(VIEWS_FAULT)/htd.lef
	! $(PYTHON_EXE) scripts/check_views.py $(VIEWS_DIR) --jobs $(NUM_CORES) --lef $(VIEWS_FAULT)/htd.lef \
	  --work $(VIEWS_FAULT)/check > $(VIEWS_FAULT)/check.txt 2>&1
	grep "htd.lef: in_valid missing" $(VIEWS_FAULT)/check.txt
	@echo "check_views rejects the abstract without in_valid"
	sed '/^    pin("scan_en") {$$/,/^    }$$/{/^    pin\|^    }$$\|^      direction\|^      capacitance/!d}' $(VIEWS_DIR)/htd_slow.lib > $(VIEWS_FAULT)/htd_slow.lib
	! cmp -s $(VIEWS_DIR)/htd_slow.lib $(VIEWS_FAULT)/htd_slow.lib
	! $(PYTHON_EXE) scripts/check_views.py $(VIEWS_DIR) --jobs $(NUM_CORES) --liberty $(VIEWS_FAULT)/htd_slow.lib \
	  --work $(VIEWS_FAULT)/check_arcs > $(VIEWS_FAULT)/check_arcs.txt 2>&1
	grep "htd_slow.lib: scan_en has no timing arc" $(VIEWS_FAULT)/check_arcs.txt
	@echo "check_views rejects the slow model without the arcs of scan_en"
