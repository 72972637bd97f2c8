// ===========================================================================
// htd_clock_gate.sv  latch-based clock gate of the kit
// ===========================================================================

module htd_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // The cell is dont_use in the Liberty, so it is placed only here.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (en),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
