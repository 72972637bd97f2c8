# =============================================================================
# cts_prepare.tcl  macro clock pins held off the tree
# =============================================================================

# The tree builder would balance the SRAM clock pins with the flops. They
# are taken off here and hung on a short branch after their unit's gate
# once the tree is built (cts_repair.tcl), so that every macro is clocked
# ahead of the flops around it.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {A_CLK A_BIST_CLK B_CLK B_BIST_CLK}} {
      continue
    }
    set net [$iterm getNet]
    set gate [[$net getFirstOutput] getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      utl::error FLW 930 "[$inst getName]/$pin is not clocked from a clock gate"
    }
    lappend ::macro_clock_pins [list [$gate getName] [$inst getName] $pin]
    $iterm disconnect
  }
}
utl::info FLW 931 "[llength $::macro_clock_pins] macro clock pins held off the tree"
