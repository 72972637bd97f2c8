# =============================================================================
# floorplan_spares.tcl  bad spare clusters for check_floorplan
# =============================================================================

# Deliberate bad input: the cluster nearest the middle of the upper band is
# removed, a cell of another is moved into LIB's halo, an input of a third is
# cut from its tie, revision bit 3's tie-low cell is moved off its pair, and
# bit 5's tie-high cell is taken off VDD. check_floorplan must fail on each.

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {[$core yMin] + 3 * ([$core yMax] - [$core yMin]) / 4}]

# Clusters by distance from the middle of the upper band
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_x\d+_y\d+)_nand2_a$} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    lappend clusters [list $cluster [expr {hypot([$box xMin] - $centre_x, [$box yMin] - $centre_y)}]]
  }
}
set clusters [lsort -real -index 1 $clusters]
if {[llength $clusters] < 3} {
  error "[llength $clusters] spare clusters in the database, 3 needed"
}
lassign [lmap item [lrange $clusters 0 2] {lindex $item 0}] removed moved cut

# Removed cluster
foreach inst [$block getInsts] {
  if {[string match ${removed}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match ${removed}_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}

# Spare in LIB's halo
foreach inst [$block getInsts] {
  if {[regexp {^u_lib[./]u_macro$} [$inst getName]]} {
    set lib_box [$inst getBBox]
  }
}
set spare [$block findInst ${moved}_inv_a]
$spare setPlacementStatus PLACED
$spare setLocation [expr {[$lib_box xMin] - round(4 * $dbu)}] [expr {[$lib_box yMin] + round(50 * $dbu)}]

# Input cut from its tie
set mux [$block findInst ${cut}_mux2]
$mux setDoNotTouch 0
[$mux findITerm S] disconnect

# Revision bit off its pair
set low [$block findInst u_rev.u_bit3.tie_lo]
$low setPlacementStatus PLACED
$low setLocation [expr {[[$low getBBox] xMin] + round(20 * $dbu)}] [[$low getBBox] yMin]

# Revision cell off the supply
set high [$block findInst u_rev.u_bit5.tie_hi]
$high setDoNotTouch 0
[$high findITerm VDD] disconnect
$high setDoNotTouch 1

puts "removed $removed, moved ${moved}_inv_a, cut ${cut}_mux2/S"
write_db $::env(HTD_CHECK_ODB)
