// ===========================================================================
// htd_regs_release.sv  htd_regs and its revision behind release 1.4 ports
// ===========================================================================

module htd_regs_release (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        wr_valid,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic        wr_ready,

  input  logic        rd_valid,
  input  logic [7:0]  rd_addr,
  input  logic [7:0]  rd_tag,
  output logic        rd_ready,

  output logic        reply_valid,
  input  logic        reply_ready,
  output logic [31:0] reply_data,
  output logic        reply_last,

  output logic [10:0] line_len,
  output logic [6:0]  strip_lines,

  output logic        bg_valid,
  output logic [3:0]  bg_data,
  input  logic        bg_ready,

  input  logic [3:0]  bg_count,
  input  logic [7:0]  lib_version,
  input  logic        lib_held,
  input  logic [7:0]  set_in_use,
  input  logic        no_set,
  input  logic        inv_busy,
  input  logic        mbist_running,

  input  logic        err_packet,
  input  logic        err_align,
  input  logic        pixel_staged
);

  logic [7:0] revision;

  htd_revision u_rev (
    .revision (revision)
  );

  htd_regs u_regs (.*);

endmodule
