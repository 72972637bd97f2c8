// ===========================================================================
// revision_cells.v  revision bits as tie-cell pairs, for synthesis only
// ===========================================================================

// Synthesis reads these in place of the RTL's htd_revision_one and
// htd_revision_zero (flow/synth_map.tcl), so that it never sees the
// revision's value and cannot fold it into the read logic. Each bit has a
// tie-high and a tie-low cell of the kit; one drives the bit's net and the
// other's output is left open, ready for a metal-only revision change.
// The flow sets dont_touch on both (flow/revision.tcl) and places them side
// by side (flow/spares.tcl).

module htd_revision_one (
  output q
);
  (* keep *) sg13g2_tiehi tie_hi (.L_HI(q));
  (* keep *) sg13g2_tielo tie_lo (.L_LO());
endmodule

module htd_revision_zero (
  output q
);
  (* keep *) sg13g2_tiehi tie_hi (.L_HI());
  (* keep *) sg13g2_tielo tie_lo (.L_LO(q));
endmodule
