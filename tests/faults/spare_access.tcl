# =============================================================================
# spare_access.tcl  spare cell added after routing, for check_spare_access
# =============================================================================

# Deliberate bad input: the first cluster's multiplexer is removed and made
# again in the same place, with its inputs on the same tie net, as a script
# that adds a spare after routing would leave it. The router never saw it,
# so its pins have no access point, and check_spare_access must fail.

read_db $::env(HTD_CHECK_ODB)
set block [ord::get_db_block]

set victim ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_x\d+_y\d+_mux2$} [$inst getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "no spare multiplexer in the database"
}

set name   [$victim getName]
set master [$victim getMaster]
set orient [$victim getOrient]
set box    [$victim getBBox]
set tie    [[$victim findITerm S] getNet]
$victim setDoNotTouch 0
odb::dbInst_destroy $victim

set copy [odb::dbInst_create $block $master $name]
$copy setOrient $orient
$copy setLocation [$box xMin] [$box yMin]
$copy setPlacementStatus FIRM
foreach pin {A0 A1 S} {
  [$copy findITerm $pin] connect $tie
}
$copy setDoNotTouch 1
puts "made $name again"
write_db $::env(HTD_FAULT_ODB)
