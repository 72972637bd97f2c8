// ===========================================================================
// htd_reset_sync.sv  core and data-path reset generation
// ===========================================================================

module htd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic dp_hold,
  output logic core_rst_n,
  output logic dp_rst_n
);

  logic sync1_q;
  logic sync2_q;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync1_q <= 1'b0;
      sync2_q <= 1'b0;
    end else begin
      sync1_q <= 1'b1;
      sync2_q <= sync1_q;
    end
  end

  // test-mode bypass
  assign core_rst_n = test_mode ? rst_n : sync2_q;
  assign dp_rst_n   = test_mode ? rst_n : (sync2_q & ~dp_hold);

endmodule
