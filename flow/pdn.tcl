# =============================================================================
# pdn.tcl  power grid of cells and SRAM rows
# =============================================================================

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# The rings are 5 um apart, since the kit wants 5 um beside a TopMetal2 line
# wider than 5 um over a run of more than 50 um (TM2.bR).
add_pdn_ring   -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 2.0

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring

# Metal5 straps run along the middle of a row, clear of the rails, so that
# the rail via stacks of the other net pass beside them. The pitch is a
# whole number of row pairs for that reason.
add_pdn_stripe -grid core -layer Metal5    -width 2.00 -pitch 52.92 -offset 1.89 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.00 -pitch 60.00 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.00 -pitch 60.00 -offset 20.0 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The SRAM supplies (VDD!, VDDARRAY! and VSS!) are upright Metal4 stripes.
# Metal5 straps cross them at a 15 um pitch for each net, so that PIVOT's
# VDDARRAY! stripes, only 19 um long, meet at least one.
define_pdn_grid -name sram -macro -grid_over_boundary \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
          RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -orient {R0 MX} -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -pitch 15.00 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
