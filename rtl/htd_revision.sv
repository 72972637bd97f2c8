// ===========================================================================
// htd_revision.sv  metal-programmable revision of the ID register and IDCODE
// ===========================================================================

// The revision field of the ID register (bits [7:0]) and the version field
// of the TAP's IDCODE (bits [31:28], the revision's low four bits) come from
// this wrapper, so that a metal-only revision changes both together.
//
// Each bit is one cell of htd_revision_one or htd_revision_zero. In the RTL
// they drive a constant. Synthesis maps each to a tie-high and a tie-low
// cell of the kit, one of them connected and the other with its output
// open (flow/revision_cells.v), and the flow places the two side by side
// with dont_touch set. A revision change then moves the bit's net from one
// tie cell to the other in Metal1 to Metal5, with no base-layer change.
//
// Synthesis must not see the value, or it folds it into the read logic.
// That is why the bits are separate modules: the flow replaces them by
// cells that it does not look into.

module htd_revision (
  output logic [7:0] revision
);

  // Revision 0x01 at release: bit 0 set, bits 7:1 clear
  htd_revision_one  u_bit0 (.q(revision[0]));
  htd_revision_zero u_bit1 (.q(revision[1]));
  htd_revision_zero u_bit2 (.q(revision[2]));
  htd_revision_zero u_bit3 (.q(revision[3]));
  htd_revision_zero u_bit4 (.q(revision[4]));
  htd_revision_zero u_bit5 (.q(revision[5]));
  htd_revision_zero u_bit6 (.q(revision[6]));
  htd_revision_zero u_bit7 (.q(revision[7]));

endmodule

// One revision bit, set
module htd_revision_one (
  output logic q
);
  assign q = 1'b1;
endmodule

// One revision bit, clear
module htd_revision_zero (
  output logic q
);
  assign q = 1'b0;
endmodule
