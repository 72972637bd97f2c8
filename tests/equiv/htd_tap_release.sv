// ===========================================================================
// htd_tap_release.sv  htd_tap and its revision behind release 1.4 ports
// ===========================================================================

module htd_tap_release (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        core_rst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        start,
  output logic [2:0]  group,
  output logic        invert,
  input  logic        done,
  input  logic        any_fail,
  input  logic        aborted,
  input  logic [14:0] fail,
  input  logic [3:0]  first_macro,
  input  logic [8:0]  first_addr
);

  logic [7:0] revision;

  htd_revision u_rev (
    .revision (revision)
  );

  htd_tap u_tap (
    .*,
    .version (revision[3:0])
  );

endmodule
