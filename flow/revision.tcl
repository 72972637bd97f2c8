# =============================================================================
# revision.tcl  dont_touch on the revision cells, before the floorplan's repair
# =============================================================================

# Each revision bit is a tie-high and a tie-low cell (flow/revision_cells.v).
# The floorplan's dead-logic removal would delete the one whose output is
# open, and its tie-fanout repair would replace the one that drives the bit
# by a tie cell at every load, so both are marked dont_touch first. Sourced
# as PRE_FLOORPLAN_TCL.

set revision_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_rev[./]u_bit[0-7][./]tie_(hi|lo)$} [$inst getName]]} {
    lappend revision_cells [$inst getName]
  }
}
if {[llength $revision_cells] != 16} {
  utl::error FLW 1001 "[llength $revision_cells] revision cells found, 16 expected"
}
set_dont_touch [get_cells $revision_cells]
utl::info FLW 1002 "dont_touch on [llength $revision_cells] revision cells"
