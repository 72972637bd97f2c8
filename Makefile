# =============================================================================
# Makefile  htd build from RTL through placement
# =============================================================================

NUM_CORES ?= 8

FLOW_DIR := build/flow
STAMPS   := $(FLOW_DIR)/stamps
REPORTS  := $(FLOW_DIR)/reports
RESULTS  := $(FLOW_DIR)/results/ihp-sg13g2/htd/base
LOGS     := $(FLOW_DIR)/logs/ihp-sg13g2/htd/base

# RTL and SDC may be pointed at other files for a trial run, for example
# make place RTL=build/flow/stub/htd_stub.sv SDC=build/flow/stub/stub.sdc
RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC ?= constraints/htd_func.sdc
SDC_FILES := $(sort $(SDC) $(wildcard constraints/*.sdc))

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
        NUM_CORES=$(NUM_CORES) HTD_RTL="$(abspath $(RTL))" HTD_SDC=$(abspath $(SDC)) \
        HTD_REPORTS=$(CURDIR)/$(REPORTS)

FLOW_CONFIG := flow/config.mk flow/htd.sdc

SLOW_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib)

.PHONY: all synth floorplan place checks fault-floorplan image ci-flow clean-flow FORCE

all: ci-flow

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/timing.done
checks:    $(STAMPS)/checks.done
fault-floorplan: $(STAMPS)/fault.done
image:     $(REPORTS)/htd_placed.png

ci-flow: place checks fault-floorplan image

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The netlist does not depend on the SDC (ABC takes the period from the
# config), so constraint edits restart the flow at the floorplan.

$(STAMPS)/synth.in: FORCE
	@scripts/stamp.sh $@ $(RTL) $(FLOW_CONFIG) flow/synth.tcl scripts/unit_cells.py rtl="$(RTL)"

$(STAMPS)/synth.done: $(STAMPS)/synth.in
	@mkdir -p $(REPORTS)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	scripts/unit_cells.py $(REPORTS)/synth_units.json --flat $(REPORTS)/synth_flat.json --top htd \
	  --output $(REPORTS)/synth_units.txt \
	  $(foreach lib,$(SLOW_LIBERTY),--liberty $(lib))
	cp $(LOGS)/1_2_yosys.log $(REPORTS)/synth.log
	@touch $@

# -----------------------------------------------------------------------------
# Floorplan, macros, scan replacement and power grid
# -----------------------------------------------------------------------------

$(STAMPS)/floorplan.in: $(STAMPS)/synth.done FORCE
	@scripts/stamp.sh $@ $(RESULTS)/1_2_yosys.v $(SDC_FILES) $(FLOW_CONFIG) \
	  flow/tracks.tcl flow/fastroute.tcl flow/scan.tcl flow/pins.tcl flow/macros.tcl \
	  flow/rows.tcl flow/pdn.tcl flow/supply_pins.tcl sdc=$(SDC)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.in
	$(ORFS) do-floorplan
	@touch $@

# -----------------------------------------------------------------------------
# Placement and timing
# -----------------------------------------------------------------------------

$(STAMPS)/place.in: $(STAMPS)/floorplan.done FORCE
	@scripts/stamp.sh $@ $(STAMPS)/floorplan.in flow/pins.tcl

$(STAMPS)/place.done: $(STAMPS)/place.in
	$(ORFS) do-place
	@touch $@

$(STAMPS)/timing.in: $(STAMPS)/place.done FORCE
	@scripts/stamp.sh $@ $(STAMPS)/place.in scripts/timing_report.tcl

$(STAMPS)/timing.done: $(STAMPS)/timing.in
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=3_6_timing_report
	@touch $@

# -----------------------------------------------------------------------------
# Checks of the placed design
# -----------------------------------------------------------------------------

$(STAMPS)/checks.in: $(STAMPS)/place.done FORCE
	@scripts/stamp.sh $@ $(STAMPS)/place.in scripts/check_flow.tcl scripts/check_floorplan.tcl

$(STAMPS)/checks.done: $(STAMPS)/checks.in
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=3_7_check_flow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_8_check_floorplan
	@touch $@

# The check must reject a rotated macro and a pin on the wrong edge.
FAULT_ODB := $(CURDIR)/$(FLOW_DIR)/faults/floorplan_rotated_macro.odb

$(STAMPS)/fault.in: $(STAMPS)/place.done FORCE
	@scripts/stamp.sh $@ $(STAMPS)/place.in scripts/check_floorplan.tcl tests/faults/floorplan_rotated_macro.tcl

$(STAMPS)/fault.done: $(STAMPS)/fault.in
	@mkdir -p $(dir $(FAULT_ODB))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/faults/floorplan_rotated_macro.tcl \
	  RUN_LOG_NAME_STEM=fault_floorplan_build HTD_CHECK_ODB=$(FAULT_ODB)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=fault_floorplan_check HTD_CHECK_ODB=$(FAULT_ODB)
	grep -q "u_lib.u_macro is R0, MX expected" $(LOGS)/fault_floorplan_check.log
	grep -q "pin out_valid is west, east expected" $(LOGS)/fault_floorplan_check.log
	@echo "check_floorplan rejects the rotated macro and the misplaced pin"
	@touch $@

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------

$(STAMPS)/image.in: $(STAMPS)/place.done FORCE
	@scripts/stamp.sh $@ $(STAMPS)/place.in scripts/layout_image.tcl

$(REPORTS)/htd_placed.png: $(STAMPS)/image.in
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_image.tcl RUN_LOG_NAME_STEM=3_9_layout_image

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/objects $(FLOW_DIR)/reports $(STAMPS)
