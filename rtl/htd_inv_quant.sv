// ===========================================================================
// htd_inv_quant.sv  filter value to 16-bit coefficient
// ===========================================================================

module htd_inv_quant (
  input  logic [31:0] value,
  input  logic [5:0]  exponent,
  input  logic        zeroed,
  output logic [15:0] coefficient
);

  logic [7:0]  value_exp;
  logic [23:0] significand;
  logic signed [9:0] shift;
  logic [23:0] halves;
  logic [15:0] magnitude;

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

  assign magnitude = 16'((halves + 24'd1) >> 1);

  always_comb begin
    if (zeroed || (value_exp == 8'd0)) begin
      coefficient = 16'd0;
    end else if (value[31]) begin
      coefficient = 16'(-magnitude);
    end else begin
      coefficient = magnitude;
    end
  end

endmodule
