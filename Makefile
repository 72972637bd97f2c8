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

.PHONY: all synth floorplan place checks fault-floorplan image ci-flow clean-flow synth-repeat fault-synth-repeat FORCE

all: ci-flow

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/timing.done
checks:    $(STAMPS)/checks.done
fault-floorplan: $(STAMPS)/fault.done
image:     $(REPORTS)/htd_placed.png

ci-flow: place checks fault-floorplan image synth-repeat fault-synth-repeat

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The netlist does not depend on the SDC (ABC takes the period from the
# config), so constraint edits restart the flow at the floorplan. That stage
# first writes the flow's copy of the SDC (1_synth.sdc) again, since every
# later stage loads the copy.

$(STAMPS)/synth.in: FORCE
	@scripts/stamp.sh $@ $(RTL) $(FLOW_CONFIG) flow/synth.tcl flow/synth_map.tcl flow/synth_units.tcl flow/revision_cells.v scripts/unit_cells.py rtl="$(RTL)"

$(STAMPS)/synth.done: $(STAMPS)/synth.in
	@mkdir -p $(REPORTS)
	$(ORFS) do-yosys-canonicalize do-yosys
	scripts/unit_cells.py $(REPORTS)/synth_units.json --flat $(REPORTS)/synth_flat.json --top htd \
	  --output $(REPORTS)/synth_units.txt \
	  $(foreach lib,$(SLOW_LIBERTY),--liberty $(lib))
	cp $(LOGS)/1_2_yosys.log $(REPORTS)/synth.log
	@touch $@

# A second synthesis of the same inputs, in a work folder of its own, must
# give the same netlist byte for byte. The fault target shows that the
# comparison fails on a netlist with one cell name changed.
REPEAT_DIR := build/synth_repeat
REPEAT_NETLIST := $(REPEAT_DIR)/results/ihp-sg13g2/htd/base/1_2_yosys.v

synth-repeat: $(STAMPS)/synth.done
	rm -rf $(REPEAT_DIR)
	$(ORFS) WORK_HOME=$(CURDIR)/$(REPEAT_DIR) HTD_REPORTS=$(CURDIR)/$(REPEAT_DIR)/reports \
	  do-yosys-canonicalize do-yosys > $(REPEAT_DIR).log 2>&1 || { tail -n 20 $(REPEAT_DIR).log; exit 1; }
	scripts/same_netlist.sh $(RESULTS)/1_2_yosys.v $(REPEAT_NETLIST)

fault-synth-repeat: $(STAMPS)/synth.done
	@mkdir -p $(REPEAT_DIR)
	sed '0,/^ *sg13g2_buf_1 /s//  sg13g2_buf_2 /' $(RESULTS)/1_2_yosys.v > $(REPEAT_DIR)/fault.v
	! scripts/same_netlist.sh $(RESULTS)/1_2_yosys.v $(REPEAT_DIR)/fault.v

# -----------------------------------------------------------------------------
# Floorplan, macros, scan replacement and power grid
# -----------------------------------------------------------------------------

$(STAMPS)/floorplan.in: $(STAMPS)/synth.done FORCE
	@scripts/stamp.sh $@ $(RESULTS)/1_2_yosys.v $(SDC_FILES) $(FLOW_CONFIG) \
	  flow/tracks.tcl flow/fastroute.tcl flow/revision.tcl flow/scan.tcl flow/pins.tcl flow/macros.tcl \
	  flow/rows.tcl flow/pdn.tcl flow/supply_pins.tcl flow/set_rc.tcl sdc=$(SDC)

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.in
	$(ORFS) do-1_synth do-floorplan
	@touch $@

# -----------------------------------------------------------------------------
# Placement and timing
# -----------------------------------------------------------------------------

$(STAMPS)/place.in: $(STAMPS)/floorplan.done FORCE
	@scripts/stamp.sh $@ $(STAMPS)/floorplan.in flow/pins.tcl flow/spares.tcl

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
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_8_check_floorplan \
	  HTD_SYNTH_UNITS=$(CURDIR)/$(REPORTS)/synth_units.txt
	@touch $@

# The check must reject a rotated macro and a pin on the wrong edge, and
# spare clusters that are missing, in a halo or not tied.
FAULT_ODB  := $(CURDIR)/$(FLOW_DIR)/faults/floorplan_rotated_macro.odb
SPARES_ODB := $(CURDIR)/$(FLOW_DIR)/faults/floorplan_spares.odb

$(STAMPS)/fault.in: $(STAMPS)/place.done FORCE
	@scripts/stamp.sh $@ $(STAMPS)/place.in scripts/check_floorplan.tcl tests/faults/floorplan_rotated_macro.tcl \
	  tests/faults/floorplan_spares.tcl

$(STAMPS)/fault.done: $(STAMPS)/fault.in
	@mkdir -p $(dir $(FAULT_ODB))
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/faults/floorplan_rotated_macro.tcl \
	  RUN_LOG_NAME_STEM=fault_floorplan_build HTD_CHECK_ODB=$(FAULT_ODB)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=fault_floorplan_check HTD_CHECK_ODB=$(FAULT_ODB) \
	  HTD_SYNTH_UNITS=$(CURDIR)/$(REPORTS)/synth_units.txt
	grep -q "u_lib.u_macro is R0, MX expected" $(LOGS)/fault_floorplan_check.log
	grep -q "pin out_valid is west, east expected" $(LOGS)/fault_floorplan_check.log
	@echo "check_floorplan rejects the rotated macro and the misplaced pin"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/faults/floorplan_spares.tcl \
	  RUN_LOG_NAME_STEM=fault_spares_build HTD_CHECK_ODB=$(SPARES_ODB)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=fault_spares_check HTD_CHECK_ODB=$(SPARES_ODB) \
	  HTD_SYNTH_UNITS=$(CURDIR)/$(REPORTS)/synth_units.txt
	grep -q "^FAIL: spare spare_x[0-9]*_y[0-9]*_inv_a is over the halo of u_lib.u_macro" $(LOGS)/fault_spares_check.log
	grep -q "^FAIL: .* um from the nearest spare cluster, 150 um allowed" $(LOGS)/fault_spares_check.log
	grep -q "^FAIL: input spare_x[0-9]*_y[0-9]*_mux2/S is not tied in its cluster" $(LOGS)/fault_spares_check.log
	grep -q "^FAIL: revision bit 3: tie cells are not side by side" $(LOGS)/fault_spares_check.log
	grep -q "^FAIL: revision bit 5: a tie cell has a supply pin off VDD or VSS" $(LOGS)/fault_spares_check.log
	grep -q "^FAIL: spare spare_x[0-9]*_y[0-9]*_mux2 is not dont_touch" $(LOGS)/fault_spares_check.log
	grep -q "^FAIL: the row site at .* um from the nearest spare cluster, 150 um allowed" $(LOGS)/fault_spares_check.log
	@echo "check_floorplan rejects a missing, a misplaced and an untied spare cluster, and a split or unpowered revision pair"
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

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------

# These stages run in their own ORFS work folder on a copy of the placed
# database, so that the stages above are never written from here.
POST_DIR     := build/post
POST_STAMPS  := $(POST_DIR)/stamps
POST_REPORTS := $(POST_DIR)/reports
POST_RESULTS := $(POST_DIR)/results/ihp-sg13g2/htd/base

ORFS_POST := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(CURDIR)/flow/post.mk WORK_HOME=$(CURDIR)/$(POST_DIR) \
             NUM_CORES=$(NUM_CORES) HTD_RTL="$(abspath $(RTL))" HTD_SDC=$(abspath $(SDC)) \
             HTD_REPORTS=$(CURDIR)/$(POST_REPORTS)

MODES := func shift mbist

.PHONY: scan check-scan cts hotspot grt tree-timing route-timing grt-image route finish

scan:         $(POST_STAMPS)/scan.done
check-scan:   $(POST_STAMPS)/check_scan.done
cts:          $(POST_STAMPS)/cts.done
hotspot:      $(POST_STAMPS)/hotspot.done
tree-timing:  $(POST_STAMPS)/tree_timing.done
grt:          $(POST_STAMPS)/grt.done
route-timing: $(POST_STAMPS)/route_timing.done
grt-image:    $(POST_REPORTS)/htd_congestion.png
route:        $(POST_STAMPS)/route.done
finish:       $(POST_STAMPS)/finish.done

$(POST_STAMPS)/scan.in: $(STAMPS)/place.done FORCE
	@scripts/stamp.sh $@ $(STAMPS)/place.in flow/config.mk flow/scan_stitch.tcl

$(POST_STAMPS)/scan.done: $(POST_STAMPS)/scan.in
	@mkdir -p $(POST_RESULTS) $(POST_REPORTS)
	cp $(RESULTS)/3_place.odb $(POST_RESULTS)/3_place_unstitched.odb
	cp $(RESULTS)/3_place.sdc $(POST_RESULTS)/3_place.sdc
	$(ORFS_POST) run RUN_SCRIPT=$(CURDIR)/flow/scan_stitch.tcl RUN_LOG_NAME_STEM=3_10_scan_stitch
	@touch $@

$(POST_STAMPS)/check_scan.in: $(POST_STAMPS)/scan.done FORCE
	@scripts/stamp.sh $@ $(POST_STAMPS)/scan.in scripts/check_scan.tcl

$(POST_STAMPS)/check_scan.done: $(POST_STAMPS)/check_scan.in
	HTD_CHECK_ODB=$(POST_RESULTS)/3_place.odb openroad -no_splash -exit scripts/check_scan.tcl \
	  > $(POST_REPORTS)/check_scan.txt 2>&1
	@touch $@

$(POST_STAMPS)/cts.in: $(POST_STAMPS)/check_scan.done FORCE
	@scripts/stamp.sh $@ $(POST_STAMPS)/scan.in flow/post.mk flow/cts_prepare.tcl flow/cts_repair.tcl flow/rebuffer_chains.tcl $(SDC_FILES)

$(POST_STAMPS)/cts.done: $(POST_STAMPS)/cts.in
	$(ORFS_POST) do-4_1_cts do-4_cts
	@touch $@

$(POST_STAMPS)/tree_timing.in: $(POST_STAMPS)/cts.done FORCE
	@scripts/stamp.sh $@ $(POST_STAMPS)/cts.in scripts/tree_timing.tcl

$(POST_STAMPS)/tree_timing.done: $(POST_STAMPS)/tree_timing.in
	$(foreach mode,$(MODES),$(foreach corner,slow fast, \
	  MODE=$(mode) CORNER=$(corner) ODB=$(POST_RESULTS)/4_cts.odb \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/tree_timing.tcl \
	  > $(POST_REPORTS)/cts_$(mode)_$(corner).txt 2>&1 &&)) true
	@touch $@

# IR hot-spot repair: straps, via stacks and clock-buffer padding in the
# regions of flow/hotspots.tcl, then timing repair. It rewrites 4_cts.odb,
# and with no regions it changes nothing. HTD_HOTSPOTS, a Tcl list of
# {x0 y0 x1 y1} in um, replaces the file's regions for a trial run; it is
# part of the stamp when set, so a new list reruns the stage, and an empty
# one leaves the stamp as it was without it.
HTD_HOTSPOTS ?=
export HTD_HOTSPOTS

$(POST_STAMPS)/hotspot.in: $(POST_STAMPS)/cts.done FORCE
	@scripts/stamp.sh $@ $(POST_STAMPS)/cts.in flow/hotspot.tcl flow/hotspots.tcl flow/diodes.tcl \
	  $(if $(HTD_HOTSPOTS),hotspots="$(HTD_HOTSPOTS)")

$(POST_STAMPS)/hotspot.done: $(POST_STAMPS)/hotspot.in
	$(ORFS_POST) run RUN_SCRIPT=$(CURDIR)/flow/hotspot.tcl RUN_LOG_NAME_STEM=4_2_hotspot
	@touch $@

$(POST_STAMPS)/grt.in: $(POST_STAMPS)/hotspot.done FORCE
	@scripts/stamp.sh $@ $(POST_STAMPS)/hotspot.in flow/global_route.tcl flow/route_report.tcl flow/rebuffer_chains.tcl

$(POST_STAMPS)/grt.done: $(POST_STAMPS)/grt.in
	$(ORFS_POST) do-5_1_grt
	@touch $@

$(POST_STAMPS)/route_timing.in: $(POST_STAMPS)/grt.done FORCE
	@scripts/stamp.sh $@ $(POST_STAMPS)/grt.in scripts/tree_timing.tcl

$(POST_STAMPS)/route_timing.done: $(POST_STAMPS)/route_timing.in
	$(foreach mode,$(MODES),$(foreach corner,slow fast, \
	  MODE=$(mode) CORNER=$(corner) ODB=$(POST_RESULTS)/5_1_grt.odb SPEF=$(POST_RESULTS)/5_1_grt.spef \
	  openroad -no_splash -exit -threads $(NUM_CORES) scripts/tree_timing.tcl \
	  > $(POST_REPORTS)/grt_$(mode)_$(corner).txt 2>&1 &&)) true
	@touch $@

$(POST_STAMPS)/grt_image.in: $(POST_STAMPS)/grt.done FORCE
	@scripts/stamp.sh $@ $(POST_STAMPS)/grt.in scripts/congestion_image.tcl

$(POST_REPORTS)/htd_congestion.png: $(POST_STAMPS)/grt_image.in
	ODB=$(POST_RESULTS)/5_1_grt.odb IMAGE=$@ openroad -no_splash -exit scripts/congestion_image.tcl

# Detailed route, fill and GDS
$(POST_STAMPS)/route.in: $(POST_STAMPS)/grt.done FORCE
	@scripts/stamp.sh $@ $(POST_STAMPS)/grt.in flow/route.mk

$(POST_STAMPS)/route.done: $(POST_STAMPS)/route.in
	$(ORFS_POST) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

$(POST_STAMPS)/finish.in: $(POST_STAMPS)/route.done FORCE
	@scripts/stamp.sh $@ $(POST_STAMPS)/route.in

# Density fill only: the repair stage reports the routed design on its own
# extraction and streams the final GDS, so the flow's report and GDS of the
# unrepaired design are left out.
$(POST_STAMPS)/finish.done: $(POST_STAMPS)/finish.in
	$(ORFS_POST) do-6_1_fill do-6_1_fill.sdc
	@touch $@

# -----------------------------------------------------------------------------
# Repair on the routed database
# -----------------------------------------------------------------------------

# Timing and design-rule repair on extracted parasitics, with a detailed
# route of every net (flow/eco.tcl), then the flow's own final report and
# GDS on the result. It works in a folder of its own, so that the routed
# design stays as it was. Each round runs on the last one's database, so
# that a change to the stage restarts at its first round and a round's
# result is kept. The second round aims 0.2 ns past the setup limit, since
# the first, aimed 0.1 ns past it, ended at -0.154 ns once routed (run r09).
ECO_DIR     := build/eco
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_RESULTS := $(ECO_DIR)/results/ihp-sg13g2/htd/base

ORFS_ECO := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/eco.mk WORK_HOME=$(CURDIR)/$(ECO_DIR) \
            NUM_CORES=$(NUM_CORES) HTD_RTL="$(abspath $(RTL))" HTD_SDC=$(abspath $(SDC)) \
            HTD_REPORTS=$(CURDIR)/$(ECO_DIR)/reports

.PHONY: eco

eco: $(ECO_STAMPS)/eco.done

$(ECO_STAMPS)/eco1.in: $(POST_STAMPS)/finish.done FORCE
	@scripts/stamp.sh $@ $(POST_STAMPS)/finish.in flow/eco.mk flow/eco.tcl $(SDC_FILES)

$(ECO_STAMPS)/eco1.done: $(ECO_STAMPS)/eco1.in
	@mkdir -p $(ECO_RESULTS)
	cp $(POST_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(POST_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_0_routed.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco1 \
	  HTD_ECO_INPUT=6_0_routed HTD_ECO_OUTPUT=6_0_eco1 HTD_ECO_SETUP_MARGIN=0.10
	@touch $@

$(ECO_STAMPS)/eco.in: $(ECO_STAMPS)/eco1.done FORCE
	@scripts/stamp.sh $@ $(ECO_STAMPS)/eco1.in

$(ECO_STAMPS)/eco.done: $(ECO_STAMPS)/eco.in
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco2 \
	  HTD_ECO_INPUT=6_0_eco1 HTD_ECO_OUTPUT=6_1_fill HTD_ECO_SETUP_MARGIN=0.20
	$(ORFS_ECO) do-6_report do-gds
	@touch $@

# Picture of the final layout
.PHONY: final-image
final-image: $(ECO_DIR)/reports/htd_final.png

$(ECO_DIR)/reports/htd_final.png: $(ECO_STAMPS)/eco.done scripts/layout_image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen HTD_IMAGE_ODB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb HTD_IMAGE=$(CURDIR)/$@ \
	  openroad -no_splash -exit scripts/layout_image.tcl

# $(call highlight_image,AREA,SCRIPT): a picture of an area of the final
# layout (x0 y0 x1 y1 in um), with what SCRIPT selects highlighted
define highlight_image
@mkdir -p $(dir $@)
QT_QPA_PLATFORM=offscreen HTD_IMAGE_ODB=$(CURDIR)/$(FINAL_ODB) HTD_IMAGE=$(CURDIR)/$@ HTD_IMAGE_AREA="$(1)" openroad -gui -no_splash $(2)
endef

# Six spare clusters in band A, highlighted, on the final layout
.PHONY: spare-image
spare-image: $(ECO_DIR)/reports/htd_spares.png

$(ECO_DIR)/reports/htd_spares.png: $(ECO_STAMPS)/eco.done scripts/spare_image.tcl
	$(call highlight_image,1150 1260 1660 1530,scripts/spare_image.tcl)

# Antenna diodes in front of INV2's address and control pins, highlighted,
# with their signal wires, on the final layout
.PHONY: diode-image
diode-image: $(ECO_DIR)/reports/htd_diodes.png

$(ECO_DIR)/reports/htd_diodes.png: $(ECO_STAMPS)/eco.done scripts/diode_image.tcl
	$(call highlight_image,2360 1745 2480 1795,scripts/diode_image.tcl)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The whole sign-off run and the project's own checks of the final netlist
# and layout, the kit's rules that sign-off leaves out among them
# (flow/layout_checks.mk). Hours of work, so it stays out of CI. The hand-off
# views are built first, since sign-off compares the committed abstract and
# timing models with them ([[rebuilt]] in signoff/htd.toml). Five jobs run
# side by side, so that the two antenna decks (half an hour each, on about
# one core) never hold back the views and the sign-off run.
FINAL_ODB := $(ECO_RESULTS)/6_final.odb

.PHONY: signoff signoff-run own-checks final-floorplan-check ir-map

signoff: eco
	status=0; $(MAKE) -k -j 5 signoff-run own-checks final-image spare-image check-views layout-checks || status=$$?; \
	  $(MAKE) -k ir-map current-density current-density-wrong || status=$$?; exit $$status

signoff-run: $(ECO_STAMPS)/eco.done views
	signoff run -j $(NUM_CORES) signoff/htd.toml --record

own-checks: final-floorplan-check check-spare-access check-spare-access-wrong
	$(MAKE) -C tests/scan check
	$(MAKE) -C tests/mbist check
	$(MAKE) -C tests/reset check
	$(MAKE) -C tests/power check

# Utilization, outline, macro rows and pins of the routed design
final-floorplan-check: $(ECO_STAMPS)/eco.done
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=6_check_floorplan HTD_CHECK_ODB=$(CURDIR)/$(FINAL_ODB) \
	  HTD_SYNTH_UNITS=$(CURDIR)/$(REPORTS)/synth_units.txt HTD_CHECK_TREE=1

# Router access points on every pin of the spare and revision cells. The
# planted case, a spare made again after routing, must fail on its pins.
ACCESS_FAULT_ODB := $(CURDIR)/$(ECO_DIR)/faults/spare_access.odb

.PHONY: check-spare-access check-spare-access-wrong

check-spare-access: $(ECO_STAMPS)/eco.done
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/check_spare_access.tcl \
	  RUN_LOG_NAME_STEM=6_check_spare_access HTD_CHECK_ODB=$(CURDIR)/$(FINAL_ODB)

check-spare-access-wrong: $(ECO_STAMPS)/eco.done
	@mkdir -p $(dir $(ACCESS_FAULT_ODB))
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/tests/faults/spare_access.tcl \
	  RUN_LOG_NAME_STEM=fault_spare_access_build HTD_CHECK_ODB=$(CURDIR)/$(FINAL_ODB) \
	  HTD_FAULT_ODB=$(ACCESS_FAULT_ODB)
	! $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/scripts/check_spare_access.tcl \
	  RUN_LOG_NAME_STEM=fault_spare_access_check HTD_CHECK_ODB=$(ACCESS_FAULT_ODB)
	grep -q "^FAIL: spare_x[0-9]*_y[0-9]*_mux2/S has no access point in the routed database" \
	  $(ECO_DIR)/logs/ihp-sg13g2/htd/base/fault_spare_access_check.log
	@echo "check_spare_access rejects a spare made after routing"

# -----------------------------------------------------------------------------
# Metal-only revision change
# -----------------------------------------------------------------------------

# A trial of the change that the integration notes describe (section 10.2),
# on a copy of the final database in a folder of its own: each changed bit's
# net moves to the other tie cell of its pair by routing alone
# (flow/revision_eco.tcl), and the flow's final report and GDS follow. Then
#  - the DEF against the released one: no cell, pin or supply shape may
#    change, and only the changed bits' nets may be reconnected
#    (scripts/compare_metal_eco.py), which also lists the changed layers,
#    and its planted case, a revision cell moved in a copy, must fail;
#  - sign-off's layout and timing checks on the result (routing, antenna,
#    drc, lvs, parasitics, slack, electrical), since the detailed router
#    also routes the clock tree's trunk nets again; its RTL checks are not
#    run, since the RTL keeps the released revision;
#  - the reset bench on the result's netlist must read the new ID register
#    and IDCODE, and must reject both against the released revision 01.
# REVISION is two hex digits.
REVISION        ?= 02
REV_ECO_DIR     := build/revision_eco
REV_ECO_RESULTS := $(REV_ECO_DIR)/results/ihp-sg13g2/htd/base
REV_ECO_NETS     = $(shell python3 -c 'print(",".join("u_rev.u_bit%d.q" % b for b in range(8) if ((0x$(REVISION) ^ 0x01) >> b) & 1))')

ORFS_REV_ECO := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/flow/eco.mk WORK_HOME=$(CURDIR)/$(REV_ECO_DIR) \
                NUM_CORES=$(NUM_CORES) HTD_RTL="$(abspath $(RTL))" HTD_SDC=$(abspath $(SDC)) \
                HTD_REPORTS=$(CURDIR)/$(REV_ECO_DIR)/reports

.PHONY: revision-eco revision-eco-layout revision-eco-checks revision-eco-compare revision-image

revision-eco: revision-eco-layout
	$(MAKE) revision-eco-checks

revision-eco-layout: $(ECO_STAMPS)/eco.done
	rm -rf $(REV_ECO_DIR)
	mkdir -p $(REV_ECO_RESULTS)
	cp $(ECO_RESULTS)/6_1_fill.odb $(REV_ECO_RESULTS)/6_0_routed.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(REV_ECO_RESULTS)/6_0_routed.sdc
	$(ORFS_REV_ECO) run RUN_SCRIPT=$(CURDIR)/flow/revision_eco.tcl RUN_LOG_NAME_STEM=6_0_revision \
	  HTD_ECO_INPUT=6_0_routed HTD_ECO_OUTPUT=6_1_fill HTD_REVISION=0x$(REVISION)
	$(ORFS_REV_ECO) do-6_report do-gds

revision-eco-checks: revision-eco-compare
	signoff run -j $(NUM_CORES) signoff/htd.toml --only routing,antenna,drc,lvs,parasitics,slack,electrical \
	  -D results=$(REV_ECO_RESULTS) --out $(REV_ECO_DIR)/signoff
	$(MAKE) -C tests/reset check NETLIST=$(CURDIR)/$(REV_ECO_RESULTS)/6_final.v \
	  RUN=revision_$(REVISION) REVISION=$(REVISION)
	$(MAKE) -C tests/reset check-revision-wrong NETLIST=$(CURDIR)/$(REV_ECO_RESULTS)/6_final.v \
	  RUN=revision_$(REVISION) REVISION=01

# Bits 0 and 1 with their nets, before and after the change, side by side
# (runs/img/r22_revision_bits.png; ImageMagick joins the two pictures)
REV_IMAGE_AREA := 1505 565 1560 670

revision-image: $(REV_ECO_DIR)/reports/revision_bits.png

$(REV_ECO_DIR)/reports/revision_bits.png: $(REV_ECO_RESULTS)/6_final.odb $(FINAL_ODB) scripts/spare_image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen HTD_IMAGE_ODB=$(CURDIR)/$(FINAL_ODB) HTD_IMAGE=$(CURDIR)/$(@D)/bits_before.png \
	  HTD_IMAGE_AREA="$(REV_IMAGE_AREA)" HTD_IMAGE_NETS="u_rev.u_bit0.q u_rev.u_bit1.q" \
	  openroad -gui -no_splash scripts/spare_image.tcl
	QT_QPA_PLATFORM=offscreen HTD_IMAGE_ODB=$(CURDIR)/$(REV_ECO_RESULTS)/6_final.odb HTD_IMAGE=$(CURDIR)/$(@D)/bits_after.png \
	  HTD_IMAGE_AREA="$(REV_IMAGE_AREA)" HTD_IMAGE_NETS="u_rev.u_bit0.q u_rev.u_bit1.q" \
	  openroad -gui -no_splash scripts/spare_image.tcl
	convert $(@D)/bits_before.png -resize 500x $(@D)/bits_before_small.png
	convert $(@D)/bits_after.png -resize 500x $(@D)/bits_after_small.png
	convert $(@D)/bits_before_small.png -bordercolor white -border 6x0 $(@D)/bits_after_small.png \
	  +append -colors 128 $@

revision-eco-compare:
	python3 scripts/compare_metal_eco.py $(ECO_RESULTS)/6_final.def $(REV_ECO_RESULTS)/6_final.def \
	  --nets $(REV_ECO_NETS) > $(REV_ECO_DIR)/compare.txt || { cat $(REV_ECO_DIR)/compare.txt; false; }
	cat $(REV_ECO_DIR)/compare.txt
	sed 's/^\(    - u_rev\.u_bit0\.tie_hi .* ( [0-9]*\) [0-9]* )/\1 0 )/' $(REV_ECO_RESULTS)/6_final.def \
	  > $(REV_ECO_DIR)/moved.def
	! cmp -s $(REV_ECO_RESULTS)/6_final.def $(REV_ECO_DIR)/moved.def
	! python3 scripts/compare_metal_eco.py $(ECO_RESULTS)/6_final.def $(REV_ECO_DIR)/moved.def \
	  --nets $(REV_ECO_NETS) > $(REV_ECO_DIR)/moved.txt
	grep -q "^FAIL: COMPONENTS: 1 changed, first u_rev.u_bit0.tie_hi" $(REV_ECO_DIR)/moved.txt
	@echo "compare_metal_eco rejects a revision cell moved in the changed layout"

# IR drop map of the last sign-off run, and the hot-spot regions over the
# limit for flow/hotspots.tcl
SIGNOFF_OUT ?= build/signoff/htd

ir-map:
	mkdir -p $(POST_REPORTS)
	$(PYTHON_EXE) scripts/ir_map.py $(SIGNOFF_OUT)/ir --scale-mv 7 --png $(POST_REPORTS)/htd_ir.png \
	  --hotspots $(POST_REPORTS)/hotspots.tcl --run $(SIGNOFF_OUT)

# Supply-grid current density of the last sign-off IR run at 1.25 times its
# currents, against the technology LEF's DC limits. The planted cases, a
# south VDD ring narrowed to 1 um and a VDD current file doubled, must fail,
# the first on the ring and the second on the pins' total current.
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEFS    := $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                  RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist, \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
DENSITY_ARGS  = --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef --cell-lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
                $(foreach lef,$(SRAM_LEFS),--macro-lef $(lef))
DENSITY_DIR  := build/current_density

.PHONY: current-density current-density-wrong

current-density:
	mkdir -p $(POST_REPORTS)
	python3 scripts/current_density.py $(SIGNOFF_OUT) --def $(ECO_RESULTS)/6_final.def $(DENSITY_ARGS) \
	  > $(POST_REPORTS)/current_density.txt; status=$$?; cat $(POST_REPORTS)/current_density.txt; exit $$status

current-density-wrong:
	rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR)/doubled/ir
	sed 's/^\( *NEW TopMetal2\) 10000 \(+ SHAPE RING ( 3240 8240 )\)/\1 1000 \2/' \
	  $(ECO_RESULTS)/6_final.def > $(DENSITY_DIR)/narrowed.def
	! cmp -s $(ECO_RESULTS)/6_final.def $(DENSITY_DIR)/narrowed.def
	! python3 scripts/current_density.py $(SIGNOFF_OUT) --def $(DENSITY_DIR)/narrowed.def $(DENSITY_ARGS) \
	  > $(DENSITY_DIR)/narrowed.txt 2>&1
	grep -q "^FAIL VDD TopMetal2 ring" $(DENSITY_DIR)/narrowed.txt
	for file in VDD.log VDD.tcl VSS.log VSS.tcl VSS.current.csv; do \
	  ln -s $(abspath $(SIGNOFF_OUT))/ir/$$file $(DENSITY_DIR)/doubled/ir/$$file || exit 1; done
	awk -F, 'BEGIN { OFS = "," } NR > 1 { $$7 = 2 * $$7 } { print }' $(SIGNOFF_OUT)/ir/VDD.current.csv \
	  > $(DENSITY_DIR)/doubled/ir/VDD.current.csv
	! python3 scripts/current_density.py $(DENSITY_DIR)/doubled --def $(ECO_RESULTS)/6_final.def $(DENSITY_ARGS) \
	  > $(DENSITY_DIR)/doubled.txt 2>&1
	grep -q "VDD: pins carry .* the IR run's power gives" $(DENSITY_DIR)/doubled.txt
	@echo "the current-density check rejects a narrowed ring and doubled currents"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

include flow/views.mk
include flow/layout_checks.mk
