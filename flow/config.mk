# =============================================================================
# config.mk  ORFS design configuration of htd
# =============================================================================

HTD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HTD_FLOW := $(HTD_ROOT)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = htd
export DESIGN_NICKNAME = htd
export PLATFORM        = ihp-sg13g2

# -----------------------------------------------------------------------------
# Design sources
# -----------------------------------------------------------------------------

HTD_RTL ?= $(addprefix $(HTD_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(HTD_ROOT)/design.json'))['files']))"))
export VERILOG_FILES = $(HTD_RTL)

# The flow reads one entry file, which sources the mode's own SDC by its
# absolute path, so that the SDC's relative sources still resolve once ORFS
# has copied the entry file into its results.
export HTD_SDC ?= $(HTD_ROOT)/constraints/htd_func.sdc
export SDC_FILE = $(HTD_FLOW)/htd.sdc

# -----------------------------------------------------------------------------
# Macros and corners
# -----------------------------------------------------------------------------

HTD_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist \
            RM_IHPSG13_1P_512x64_c2_bm_bist \
            RM_IHPSG13_1P_64x64_c2_bm_bist \
            RM_IHPSG13_1P_512x16_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(HTD_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(HTD_SRAMS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(HTD_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
# The kit characterizes its SRAMs at -55 C for the fast corner.
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(HTD_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(HTD_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export HTD_UNIT_REPORT        = $(WORK_HOME)/reports/synth_units.json
export HTD_FLAT_REPORT        = $(WORK_HOME)/reports/synth_flat.json

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The core is sized for 53% of cells and macros over the core once the tree
# and its repair are in (1.343 mm2 of cells in run r07), 5.77 mm2, and the
# 30.24 um margin holds the ring. The die stays 3:2.
export DIE_AREA  =  0.00  0.00 3016.32 2010.96
export CORE_AREA = 30.24 30.24 2986.08 1980.72

# Wire parasitics before extraction, fitted on a routed run's extraction
# with sign-off's corner scaling (runs/rc_correlation.rst)
export LAYER_PARASITICS_FILE = $(HTD_FLOW)/set_rc.tcl

export MAKE_TRACKS        = $(HTD_FLOW)/tracks.tcl
export FASTROUTE_TCL      = $(HTD_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
export REMOVE_ABC_BUFFERS = 1

export PRE_FLOORPLAN_TCL   = $(HTD_FLOW)/revision.tcl
export PRE_PDN_TCL         = $(HTD_FLOW)/scan.tcl
export IO_CONSTRAINTS      = $(HTD_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(HTD_FLOW)/macros.tcl
# The halo is also read after the floorplan (flow/spares.tcl), where the
# flow no longer passes MACRO_PLACE_HALO.
export HTD_MACRO_HALO      = 10
export MACRO_PLACE_HALO    = $(HTD_MACRO_HALO) $(HTD_MACRO_HALO)
export TAPCELL_TCL         = $(HTD_FLOW)/rows.tcl
export PDN_TCL             = $(HTD_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(HTD_FLOW)/supply_pins.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL   = $(HTD_FLOW)/pins.tcl
# Spare-cell clusters and the revision cells' pairs (flow/spares.tcl)
export POST_GLOBAL_PLACE_TCL  = $(HTD_FLOW)/spares.tcl
export SKIP_REPORT_METRICS    = 1
