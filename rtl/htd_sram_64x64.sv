// ===========================================================================
// htd_sram_64x64.sv  PIVOT macro wrapper with read capture
// ===========================================================================

module htd_sram_64x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [5:0]  bist_addr,
  input  logic        bist_data,
  output logic        rd_all0,
  output logic        rd_all1
);

  logic [63:0] dout;
  logic [63:0] rdata_q;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_BM        (wmask),
    .A_DOUT      (dout),
    .A_DLY       (1'b1),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // The read path leaves about 1.2 ns at the slow corner, so DOUT goes
  // straight into the capture flop with no enable or reset in front.
  always_ff @(posedge clk) begin
    rdata_q <= dout;
  end

  assign rdata   = rdata_q;
  assign rd_all0 = ~|rdata_q;
  assign rd_all1 = &rdata_q;

endmodule
