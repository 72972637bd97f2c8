# =============================================================================
# rebuffer_chains.tcl  removal of one-load buffer chains left by repair_timing
# =============================================================================

# repair_timing's rebuffer move leaves chains of single-load buffers behind:
# on run r15's database the worst LIB-to-FMA path ran through four sg13g2_buf_1
# in series (rebuffer35473 to 35475 from the repair after the tree, 36124 from
# the one after global routing), and on this flow's clock-tree database its
# worst path ran through two such chains of four, 0.9 ns of delay that drove
# nothing else. A rebuffer cell whose input net has no other load and is
# driven by another buffer only adds delay: it is removed, and its driver
# takes its loads. The repair that follows restores any drive that a load
# then lacks.

proc ::htd_rebuffer_chains {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]
        || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"
        || [llength [$input getBTerms]] != 0 || [llength [$output getBTerms]] != 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 1 && $driver ne ""
        && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  # remove_buffers without names would strip every buffer, the tree too.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  utl::info FLW 935 "[llength $names] rebuffer cells removed that another buffer drove alone"
  return [llength $names]
}
