# =============================================================================
# revision_eco.tcl  metal-only change of the revision on the routed database
# =============================================================================
#
# Sets the revision that the ID register (bits 7:0) and the IDCODE (bits
# 31:28, the low four bits) report, on the final routed database, by moving
# each changed bit's net u_rev.u_bitN.q from one tie cell of its pair to the
# other (specification, section 8.8; integration notes, section 10.2). No
# cell is added, removed, moved or resized. The sequence is the one that
# the sign-off command's help on closing gives for a metal-only ECO:
# incremental global routing around the edit, the changed nets' wires
# destroyed, then detailed routing.
#
# HTD_ECO_INPUT and HTD_ECO_OUTPUT name the databases read and written in
# the results folder, and HTD_REVISION the new revision (0 to 255).

source $::env(SCRIPTS_DIR)/load.tcl
set input  $::env(HTD_ECO_INPUT)
set output $::env(HTD_ECO_OUTPUT)
load_design $input.odb $input.sdc

set block    [ord::get_db_block]
set revision [expr {$::env(HTD_REVISION)}]
if {![string is integer -strict $revision] || $revision < 0 || $revision > 255} {
  utl::error FLW 1021 "HTD_REVISION must be 0 to 255, not $::env(HTD_REVISION)"
}
source $::env(PRE_GLOBAL_ROUTE_TCL)

proc revision_cell {bit kind} {
  set inst [[ord::get_db_block] findInst "u_rev.u_bit$bit.tie_$kind"]
  if {$inst eq "NULL"} {
    utl::error FLW 1022 "revision cell u_rev.u_bit$bit.tie_$kind not found"
  }
  return $inst
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 1023 "[$inst getName] has no signal output"
}

# The revision as the layout has it now: a bit is 1 where the tie-high cell
# drives the bit's net.
proc layout_revision {} {
  set value 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set net [[ord::get_db_block] findNet "u_rev.u_bit$bit.q"]
    if {$net eq "NULL"} {
      utl::error FLW 1024 "net u_rev.u_bit$bit.q not found"
    }
    set hi [[output_iterm [revision_cell $bit hi]] getNet]
    set lo [[output_iterm [revision_cell $bit lo]] getNet]
    if {$hi eq $net && $lo ne $net} {
      set value [expr {$value | (1 << $bit)}]
    } elseif {!($lo eq $net && $hi ne $net)} {
      utl::error FLW 1025 "u_rev.u_bit$bit.q is driven by neither or both cells of its pair"
    }
  }
  return $value
}

set before [layout_revision]
utl::info FLW 1026 [format "revision 0x%02X in %s, 0x%02X wanted" $before $input $revision]

global_route -start_incremental

set changed {}
for {set bit 0} {$bit < 8} {incr bit} {
  set want [expr {($revision >> $bit) & 1}]
  if {$want == (($before >> $bit) & 1)} {
    continue
  }
  set net  [$block findNet "u_rev.u_bit$bit.q"]
  set from [revision_cell $bit [expr {$want ? "lo" : "hi"}]]
  set to   [revision_cell $bit [expr {$want ? "hi" : "lo"}]]
  # OpenROAD refuses to connect or disconnect a pin of a dont_touch cell
  # (ODB-0369, ODB-0370), so the flag is cleared around the edit.
  $from setDoNotTouch 0
  $to setDoNotTouch 0
  [output_iterm $from] disconnect
  [output_iterm $to] connect $net
  $from setDoNotTouch 1
  $to setDoNotTouch 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed [$net getName]
  utl::info FLW 1027 "bit $bit: [$net getName] moved from [$from getName] to [$to getName]"
}

if {[layout_revision] != $revision} {
  utl::error FLW 1028 [format "revision 0x%02X after the edit, 0x%02X wanted" [layout_revision] $revision]
}

global_route -end_incremental -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log

if {![design_is_routed]} {
  utl::error FLW 1029 "the changed design has unrouted nets"
}
utl::info FLW 1030 [format "revision 0x%02X set on %d nets: %s" $revision [llength $changed] [join $changed ", "]]

write_db $::env(RESULTS_DIR)/$output.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
