# =============================================================================
# floorplan_rotated_macro.tcl  bad floorplan for check_floorplan
# =============================================================================

# Deliberate bad input: LIB is turned to R0, so that its pins face CORR2,
# and out_valid is moved to the west edge. check_floorplan must fail on both.

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {^u_lib[./]u_macro$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name out_valid -layer Metal3 -location [list 0 $y] -pin_size {0.4 0.4} -force_to_die_boundary

write_db $::env(HTD_CHECK_ODB)
