# ===========================================================================
# Makefile  hot-spot repair stage on the placed database
# ===========================================================================

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)/../..)
BUILD     := $(ROOT)/build/hotspot_test
PLACED    := $(ROOT)/build/flow/results/ihp-sg13g2/htd/base
OPENROAD  ?= openroad
NUM_CORES ?= 4

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

RTL     := $(addprefix $(ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"))
STAGE   := $(ROOT)/flow/hotspot.tcl
CHECKER := $(HERE)/check_hotspot.tcl

# Two regions of standard-cell rows between the bottom and middle macro
# rows, each across five TopMetal1 strap gaps
HOTSPOTS := {452 400 602 550} {1725 450 1875 600}

results = $(1)/results/ihp-sg13g2/htd/base

.PHONY: check check-wrong inputs

# -----------------------------------------------------------------------------
# Stage run
# -----------------------------------------------------------------------------

# The placed database stands in for the clock-tree one, copied into a work
# folder of its own. With no tree its timing repair would spend minutes on
# violations that mean nothing there, so margins of -1 us leave it no work.
define run_stage
rm -rf $(1)
mkdir -p $(call results,$(1))
cp $(PLACED)/3_place.odb $(call results,$(1))/4_1_cts.odb
cp $(PLACED)/3_place.sdc $(call results,$(1))/4_cts.sdc
HTD_HOTSPOTS="$(HOTSPOTS)" $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/post.mk WORK_HOME=$(1) NUM_CORES=$(NUM_CORES) \
  HTD_RTL="$(RTL)" HTD_SDC=$(ROOT)/constraints/htd_func.sdc HTD_REPORTS=$(1)/reports \
  SETUP_SLACK_MARGIN=-1000 HOLD_SLACK_MARGIN=-1000 \
  run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=4_2_hotspot > $(1).log 2>&1 \
  || { tail -n 20 $(1).log; false; }
grep "FLW-0942" $(1).log
endef

# Checker run: before, after, report
check_run = HTD_HOTSPOTS="$(HOTSPOTS)" HTD_BEFORE_ODB=$(1) HTD_AFTER_ODB=$(2) \
            $(OPENROAD) -no_splash -exit $(CHECKER) > $(3) 2>&1

inputs:
	@test -f "$(FLOW_HOME)/Makefile" || { echo "HOTSPOT FAIL: FLOW_HOME holds no ORFS"; false; }
	@command -v $(OPENROAD) > /dev/null || { echo "HOTSPOT FAIL: no $(OPENROAD)"; false; }
	@test -s $(PLACED)/3_place.odb -a -s $(PLACED)/3_place.sdc \
	  || { echo "HOTSPOT FAIL: no placed database in $(PLACED), make ci-flow builds it"; false; }

# -----------------------------------------------------------------------------
# Stage as released
# -----------------------------------------------------------------------------

check: inputs
	$(call run_stage,$(BUILD)/good,$(STAGE))
	grep -q "All shapes on net VDD are connected" $(BUILD)/good.log
	grep -q "All shapes on net VSS are connected" $(BUILD)/good.log
	$(call check_run,$(call results,$(BUILD)/good)/4_1_cts.odb,$(call results,$(BUILD)/good)/4_cts.odb,$(BUILD)/good_check.txt) \
	  || { cat $(BUILD)/good_check.txt; false; }
	cat $(BUILD)/good_check.txt

# -----------------------------------------------------------------------------
# Bad outputs
# -----------------------------------------------------------------------------

# Passes only when the checker rejects the placed database given as its own
# output, the output of a stage whose strap creation is removed, and that of
# a stage whose VDD and VSS straps abut. The second still counts its straps
# in the log.
check-wrong: inputs
	@mkdir -p $(BUILD)/wrong_stage
	! $(call check_run,$(PLACED)/3_place.odb,$(PLACED)/3_place.odb,$(BUILD)/unchanged_check.txt)
	grep "^COUNT" $(BUILD)/unchanged_check.txt
	grep -q "no new TopMetal1 strap" $(BUILD)/unchanged_check.txt
	grep -q "no new via stack" $(BUILD)/unchanged_check.txt
	sed '/dbSBox_create $$swire $$strap_layer /d' $(STAGE) > $(BUILD)/wrong_stage/hotspot.tcl
	! cmp -s $(STAGE) $(BUILD)/wrong_stage/hotspot.tcl
	cp $(ROOT)/flow/hotspots.tcl $(ROOT)/flow/diodes.tcl $(BUILD)/wrong_stage/
	$(call run_stage,$(BUILD)/wrong,$(BUILD)/wrong_stage/hotspot.tcl)
	! $(call check_run,$(call results,$(BUILD)/wrong)/4_1_cts.odb,$(call results,$(BUILD)/wrong)/4_cts.odb,$(BUILD)/wrong_check.txt)
	grep "^COUNT" $(BUILD)/wrong_check.txt
	grep -q "no new TopMetal1 strap" $(BUILD)/wrong_check.txt
	sed 's/^\( *set pitch \[expr {2 \* $$half\) + \[dbu 2.0\]}\]/\1}]/' $(STAGE) > $(BUILD)/wrong_stage/hotspot.tcl
	! cmp -s $(STAGE) $(BUILD)/wrong_stage/hotspot.tcl
	$(call run_stage,$(BUILD)/abutting,$(BUILD)/wrong_stage/hotspot.tcl)
	! $(call check_run,$(call results,$(BUILD)/abutting)/4_1_cts.odb,$(call results,$(BUILD)/abutting)/4_cts.odb,$(BUILD)/abutting_check.txt)
	grep -q "TopMetal1 .* um from VS*S* .* um needed" $(BUILD)/abutting_check.txt
	@echo "the hot-spot check rejects an unchanged grid, a stage that adds no strap and abutting straps"
