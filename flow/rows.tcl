# =============================================================================
# rows.tcl  row cutting around the macros
# =============================================================================

# The kit has no tap or endcap cells. Rows are cut with the macro halo, so
# that no cell stands against a macro's pins or between the COEF macros.
# Rows shorter than 50 um (the STAGE channel and the slots beside R2 and R3)
# are dropped, because their rails would meet no TopMetal1 strap.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 50
