// ===========================================================================
// htd_inv_quant.sv  filter value to 16-bit coefficient, two stages
// ===========================================================================

module htd_inv_quant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] value,
  input  logic [5:0]  exponent,
  input  logic        zeroed,
  output logic [15:0] coefficient
);

  // =========================================================================
  // Alignment
  // =========================================================================

  logic [7:0]  value_exp;
  logic [23:0] significand;
  logic signed [9:0] shift;
  logic [23:0] halves;

  assign value_exp   = value[30:23];
  assign significand = {1'b1, value[22:0]};

  // value * 2^E has its last place 2^(value_exp - 150 + E). The shift keeps
  // one bit below the point, so that adding one and halving rounds half away
  // from zero on the magnitude.
  assign shift = 10'sd149 - $signed({2'b00, value_exp}) - $signed({4'd0, exponent});

  always_comb begin
    if (shift > 10'sd24) begin
      halves = 24'd0;
    end else if (shift < 10'sd8) begin
      halves = 24'hffffff;
    end else begin
      halves = significand >> shift[4:0];
    end
  end

  // Only the low 17 bits of halves reach the 16-bit result, so only they
  // are registered. The wrap of an all-ones value to zero is kept.
  logic [16:0] halves_q;
  logic        negative_q;
  logic        zero_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halves_q   <= '0;
      negative_q <= 1'b0;
      zero_q     <= 1'b1;
    end else begin
      halves_q   <= halves[16:0];
      negative_q <= value[31];
      zero_q     <= zeroed || (value_exp == 8'd0);
    end
  end

  // =========================================================================
  // Rounding and sign
  // =========================================================================

  logic [15:0] magnitude;

  assign magnitude = 16'((halves_q + 17'd1) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient <= '0;
    end else if (zero_q) begin
      coefficient <= 16'd0;
    end else if (negative_q) begin
      coefficient <= 16'(-magnitude);
    end else begin
      coefficient <= magnitude;
    end
  end

endmodule
