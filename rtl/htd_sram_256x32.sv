// ===========================================================================
// htd_sram_256x32.sv  STAGE two-port macro wrapper with read capture
// ===========================================================================

module htd_sram_256x32 (
  input  logic        clk,
  input  logic        a_en,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic [31:0] a_wmask,
  input  logic        b_en,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        rd_all0,
  output logic        rd_all1
);

  logic [31:0] dout;
  logic [31:0] rdata_q;

  // BIST writes use port A and BIST reads port B, as in functional use.
  // The macro has no collision handling, and the controller issues at most
  // one operation a cycle, so the ports never meet on one address.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_BM        (a_wmask),
    .A_DOUT      (),
    .A_DLY       (1'b1),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_BM        (32'd0),
    .B_DOUT      (dout),
    .B_DLY       (1'b1),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  always_ff @(posedge clk) begin
    rdata_q <= dout;
  end

  assign b_rdata = rdata_q;
  assign rd_all0 = ~|rdata_q;
  assign rd_all1 = &rdata_q;

endmodule
