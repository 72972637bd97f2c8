// ===========================================================================
// htd_inv_conv.sv  signed 16-bit sample to binary32
// ===========================================================================

module htd_inv_conv (
  input  logic [15:0] sample,
  output logic [31:0] value
);

  logic        sign;
  logic [15:0] magnitude;
  logic [15:0] shift_8;
  logic [15:0] shift_4;
  logic [15:0] shift_2;
  logic [15:0] aligned;
  logic [3:0]  leading_zeros;

  assign sign = sample[15];

  // Magnitude
  // Bit i of -sample is sample[i] xor the OR of the bits below it. The OR
  // prefix is a Kogge-Stone tree whose levels are kept through synthesis:
  // left to ABC's area mapping, the negation became a ripple chain of about
  // 2.2 ns at the slow corner on the LIB-to-operand paths (run r18).
  (* keep *) logic [15:0] any_1;
  (* keep *) logic [15:0] any_2;
  (* keep *) logic [15:0] any_4;
  (* keep *) logic [15:0] any_8;

  for (genvar i = 0; i < 16; i++) begin : g_prefix
    if (i >= 1) begin : g_1
      assign any_1[i] = sample[i] | sample[i-1];
    end else begin : g_1_low
      assign any_1[i] = sample[i];
    end
    if (i >= 2) begin : g_2
      assign any_2[i] = any_1[i] | any_1[i-2];
    end else begin : g_2_low
      assign any_2[i] = any_1[i];
    end
    if (i >= 4) begin : g_4
      assign any_4[i] = any_2[i] | any_2[i-4];
    end else begin : g_4_low
      assign any_4[i] = any_2[i];
    end
    if (i >= 8) begin : g_8
      assign any_8[i] = any_4[i] | any_4[i-8];
    end else begin : g_8_low
      assign any_8[i] = any_4[i];
    end
  end

  assign magnitude[0] = sample[0];
  for (genvar i = 1; i < 16; i++) begin : g_negate
    assign magnitude[i] = sample[i] ^ (sign & any_8[i-1]);
  end

  // Normalization in four shift stages of 8, 4, 2 and 1 bits, each taken
  // when the bits it would shift out are zero. A priority loop over the
  // sixteen bits mapped to a ripple chain of about 1.5 ns (run r18).
  assign leading_zeros[3] = (magnitude[15:8] == 8'd0);
  assign shift_8          = leading_zeros[3] ? {magnitude[7:0], 8'd0} : magnitude;
  assign leading_zeros[2] = (shift_8[15:12] == 4'd0);
  assign shift_4          = leading_zeros[2] ? {shift_8[11:0], 4'd0} : shift_8;
  assign leading_zeros[1] = (shift_4[15:14] == 2'd0);
  assign shift_2          = leading_zeros[1] ? {shift_4[13:0], 2'd0} : shift_4;
  assign leading_zeros[0] = ~shift_2[15];
  assign aligned          = leading_zeros[0] ? {shift_2[14:0], 1'b0} : shift_2;

  // Every 16-bit value fits the significand, so the conversion is exact.
  assign value = (sample == 16'd0) ? 32'd0
               : {sign, 8'd142 - {4'd0, leading_zeros}, aligned[14:0], 8'd0};

endmodule
