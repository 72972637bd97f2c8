// ===========================================================================
// htd_fma.sv  pipelined binary32 fused multiply-add
// ===========================================================================

module htd_fma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result
);

  localparam logic [31:0] QuietNan = 32'h7fc0_0000;

  // -------------------------------------------------------------------------
  // Stage 1: unpack, exponent arithmetic, partial products
  // -------------------------------------------------------------------------

  logic        a_sign;
  logic        b_sign;
  logic        c_sign;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [7:0]  c_exp;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic [23:0] c_sig;
  logic        product_sign;
  logic        product_zero;
  logic        product_inf;
  logic        special_nan;
  logic        special_inf;
  logic        special_sign;
  logic signed [10:0] align_raw;
  logic        c_on_top;
  logic [6:0]  align_shift;
  logic signed [10:0] exp_base;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign c_sign = c[31];
  assign a_exp  = a[30:23];
  assign b_exp  = b[30:23];
  assign c_exp  = c[30:23];

  // An exponent field of 0 is zero whatever the fraction.
  assign a_zero = (a_exp == 8'd0);
  assign b_zero = (b_exp == 8'd0);
  assign c_zero = (c_exp == 8'd0);
  assign a_inf  = (a_exp == 8'd255) && (a[22:0] == 23'd0);
  assign b_inf  = (b_exp == 8'd255) && (b[22:0] == 23'd0);
  assign c_inf  = (c_exp == 8'd255) && (c[22:0] == 23'd0);
  assign a_nan  = (a_exp == 8'd255) && (a[22:0] != 23'd0);
  assign b_nan  = (b_exp == 8'd255) && (b[22:0] != 23'd0);
  assign c_nan  = (c_exp == 8'd255) && (c[22:0] != 23'd0);

  // The multiplier takes the significands with the hidden bit always set,
  // and a zero operand clears the partial products at their registers. The
  // exponent test then runs beside the multiplier instead of ahead of it.
  assign a_mant = {1'b1, a[22:0]};
  assign b_mant = {1'b1, b[22:0]};
  assign c_sig = c_zero ? 24'd0 : {1'b1, c[22:0]};

  assign product_sign = a_sign ^ b_sign;
  assign product_zero = a_zero || b_zero;
  assign product_inf  = a_inf || b_inf;

  // Infinities and NaNs
  assign special_nan = a_nan || b_nan || c_nan
                    || (a_inf && b_zero) || (b_inf && a_zero)
                    || (product_inf && c_inf && (product_sign != c_sign));
  assign special_inf  = product_inf || c_inf;
  assign special_sign = product_inf ? product_sign : c_sign;

  // The window is 76 bits. The product sits in bits 48:1, and the addend
  // starts in bits 74:51 and moves right by align_shift. Bit 0 collects the
  // addend bits shifted out.
  assign align_raw = $signed({3'b000, a_exp}) + $signed({3'b000, b_exp})
                   - $signed({3'b000, c_exp}) - 11'sd100;

  // An addend more than two bits above the product is placed at the top.
  // The product then only acts as sticky, which rounds the same way.
  assign c_on_top = product_zero || (!c_zero && (align_raw < 0));

  always_comb begin
    if (c_on_top) begin
      align_shift = 7'd0;
    end else if (align_raw > 11'sd74) begin
      align_shift = 7'd74;
    end else begin
      align_shift = align_raw[6:0];
    end
  end

  // Biased exponent of window bit 75
  assign exp_base = c_on_top ? $signed({3'b000, c_exp}) + 11'sd1
                             : $signed({3'b000, a_exp}) + $signed({3'b000, b_exp}) - 11'sd99;

  logic [31:0] s1_product_0;
  logic [31:0] s1_product_1;
  logic [31:0] s1_product_2;
  logic [23:0] s1_c_sig;
  logic [6:0]  s1_shift;
  logic signed [10:0] s1_exp;
  logic        s1_product_sign;
  logic        s1_c_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_product_0    <= '0;
      s1_product_1    <= '0;
      s1_product_2    <= '0;
      s1_c_sig        <= '0;
      s1_shift        <= '0;
      s1_exp          <= '0;
      s1_product_sign <= 1'b0;
      s1_c_sign       <= 1'b0;
      s1_nan          <= 1'b0;
      s1_inf          <= 1'b0;
      s1_inf_sign     <= 1'b0;
    end else begin
      s1_product_0    <= product_zero ? 32'd0 : a_mant * b_mant[7:0];
      s1_product_1    <= product_zero ? 32'd0 : a_mant * b_mant[15:8];
      s1_product_2    <= product_zero ? 32'd0 : a_mant * b_mant[23:16];
      s1_c_sig        <= c_sig;
      s1_shift        <= align_shift;
      s1_exp          <= exp_base;
      s1_product_sign <= product_sign;
      s1_c_sign       <= c_sign;
      s1_nan          <= special_nan;
      s1_inf          <= special_inf;
      s1_inf_sign     <= special_sign;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 2: product sum, addend alignment
  // -------------------------------------------------------------------------

  logic [47:0] product;
  logic [97:0] c_shifted;
  logic [75:0] c_window;

  // The multiply is split over two stages, three 24 x 8 products first.
  assign product   = {16'd0, s1_product_0} + {8'd0, s1_product_1, 8'd0} + {s1_product_2, 16'd0};
  assign c_shifted = {s1_c_sig, 74'd0} >> s1_shift;
  assign c_window  = {1'b0, c_shifted[97:24], |c_shifted[23:0]};

  logic [47:0] s2_product;
  logic [75:0] s2_c_window;
  logic signed [10:0] s2_exp;
  logic        s2_product_sign;
  logic        s2_c_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_product      <= '0;
      s2_c_window     <= '0;
      s2_exp          <= '0;
      s2_product_sign <= 1'b0;
      s2_c_sign       <= 1'b0;
      s2_nan          <= 1'b0;
      s2_inf          <= 1'b0;
      s2_inf_sign     <= 1'b0;
    end else begin
      s2_product      <= product;
      s2_c_window     <= c_window;
      s2_exp          <= s1_exp;
      s2_product_sign <= s1_product_sign;
      s2_c_sign       <= s1_c_sign;
      s2_nan          <= s1_nan;
      s2_inf          <= s1_inf;
      s2_inf_sign     <= s1_inf_sign;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 3: add or subtract to a magnitude
  // -------------------------------------------------------------------------

  logic [76:0] p_window;
  logic [75:0] sum;
  logic [76:0] p_minus_c;
  logic [75:0] c_minus_p;
  logic        subtract;
  logic [75:0] magnitude;
  logic        magnitude_sign;

  assign p_window  = {28'd0, s2_product, 1'b0};
  assign subtract  = s2_product_sign ^ s2_c_sign;
  assign sum       = p_window[75:0] + s2_c_window;
  assign p_minus_c = p_window - {1'b0, s2_c_window};
  assign c_minus_p = s2_c_window - p_window[75:0];

  always_comb begin
    if (!subtract) begin
      magnitude      = sum;
      magnitude_sign = s2_product_sign;
    end else if (p_minus_c[76]) begin
      magnitude      = c_minus_p;
      magnitude_sign = s2_c_sign;
    end else begin
      magnitude      = p_minus_c[75:0];
      magnitude_sign = s2_product_sign;
    end
  end

  logic [75:0] s3_magnitude;
  logic        s3_sign;
  logic signed [10:0] s3_exp;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_inf_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_magnitude <= '0;
      s3_sign      <= 1'b0;
      s3_exp       <= '0;
      s3_nan       <= 1'b0;
      s3_inf       <= 1'b0;
      s3_inf_sign  <= 1'b0;
    end else begin
      s3_magnitude <= magnitude;
      s3_sign      <= magnitude_sign;
      s3_exp       <= s2_exp;
      s3_nan       <= s2_nan;
      s3_inf       <= s2_inf;
      s3_inf_sign  <= s2_inf_sign;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 4: normalize
  // -------------------------------------------------------------------------

  logic [6:0]  leading_zeros;
  logic [75:0] normalized;
  logic        magnitude_zero;

  // Leading-zero count as a tree of pairs. Ones padded below the magnitude
  // stop the count at 76.
  logic [127:0] count_input;
  logic         node_valid [8][128];
  logic [6:0]   node_count [8][128];

  assign count_input = {s3_magnitude, {52{1'b1}}};

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      node_valid[0][i] = count_input[127-i];
      node_count[0][i] = 7'd0;
    end
    for (int level = 1; level < 8; level++) begin
      for (int i = 0; i < 128; i++) begin
        if (i < (128 >> level)) begin
          node_valid[level][i] = node_valid[level-1][2*i] || node_valid[level-1][2*i+1];
          if (node_valid[level-1][2*i]) begin
            node_count[level][i] = node_count[level-1][2*i];
          end else begin
            node_count[level][i] = node_count[level-1][2*i+1] | (7'd1 << (level - 1));
          end
        end else begin
          node_valid[level][i] = 1'b0;
          node_count[level][i] = 7'd0;
        end
      end
    end
    leading_zeros = node_count[7][0];
  end

  assign magnitude_zero = (s3_magnitude == 76'd0);
  assign normalized     = s3_magnitude << leading_zeros;

  logic [23:0] s4_significand;
  logic        s4_round;
  logic        s4_sticky;
  logic        s4_zero;
  logic        s4_sign;
  logic signed [10:0] s4_exp;
  logic        s4_nan;
  logic        s4_inf;
  logic        s4_inf_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_significand <= '0;
      s4_round       <= 1'b0;
      s4_sticky      <= 1'b0;
      s4_zero        <= 1'b0;
      s4_sign        <= 1'b0;
      s4_exp         <= '0;
      s4_nan         <= 1'b0;
      s4_inf         <= 1'b0;
      s4_inf_sign    <= 1'b0;
    end else begin
      s4_significand <= normalized[75:52];
      s4_round       <= normalized[51];
      s4_sticky      <= |normalized[50:0];
      s4_zero        <= magnitude_zero;
      s4_sign        <= s3_sign;
      s4_exp         <= s3_exp - $signed({4'd0, leading_zeros});
      s4_nan         <= s3_nan;
      s4_inf         <= s3_inf;
      s4_inf_sign    <= s3_inf_sign;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 5: round to nearest even, range, specials
  // -------------------------------------------------------------------------

  logic        round_up;
  logic [24:0] rounded;
  logic signed [10:0] exp_up;
  logic signed [10:0] final_exp;
  logic [22:0] final_fraction;
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_result;

  assign round_up = s4_round && (s4_sticky || s4_significand[0]);

  // Rounding increment
  // Bit i of the sum flips when round_up is set and every bit below it is
  // one. The AND prefix is a Kogge-Stone tree whose levels are kept through
  // synthesis: left to ABC's area mapping, the increment became a ripple
  // chain of about 2.5 ns at the slow corner into the result register
  // (run r18's placed design).
  (* keep *) logic [23:0] ones_1;
  (* keep *) logic [23:0] ones_2;
  (* keep *) logic [23:0] ones_4;
  (* keep *) logic [23:0] ones_8;
  (* keep *) logic [23:0] ones_16;

  for (genvar i = 0; i < 24; i++) begin : g_prefix
    if (i >= 1) begin : g_1
      assign ones_1[i] = s4_significand[i] & s4_significand[i-1];
    end else begin : g_1_low
      assign ones_1[i] = s4_significand[i];
    end
    if (i >= 2) begin : g_2
      assign ones_2[i] = ones_1[i] & ones_1[i-2];
    end else begin : g_2_low
      assign ones_2[i] = ones_1[i];
    end
    if (i >= 4) begin : g_4
      assign ones_4[i] = ones_2[i] & ones_2[i-4];
    end else begin : g_4_low
      assign ones_4[i] = ones_2[i];
    end
    if (i >= 8) begin : g_8
      assign ones_8[i] = ones_4[i] & ones_4[i-8];
    end else begin : g_8_low
      assign ones_8[i] = ones_4[i];
    end
    if (i >= 16) begin : g_16
      assign ones_16[i] = ones_8[i] & ones_8[i-16];
    end else begin : g_16_low
      assign ones_16[i] = ones_8[i];
    end
  end

  assign rounded[0]  = s4_significand[0] ^ round_up;
  assign rounded[24] = round_up & ones_16[23];
  for (genvar i = 1; i < 24; i++) begin : g_increment
    assign rounded[i] = s4_significand[i] ^ (round_up & ones_16[i-1]);
  end

  // Range of both exponents, chosen by the carry out of the rounding
  assign exp_up         = s4_exp + 11'sd1;
  assign final_exp      = rounded[24] ? exp_up : s4_exp;
  assign final_fraction = rounded[24] ? 23'd0 : rounded[22:0];
  assign overflow       = rounded[24] ? (exp_up >= 11'sd255) : (s4_exp >= 11'sd255);
  assign underflow      = rounded[24] ? (exp_up <= 11'sd0) : (s4_exp <= 11'sd0);

  always_comb begin
    if (s4_nan) begin
      packed_result = QuietNan;
    end else if (s4_inf) begin
      packed_result = {s4_inf_sign, 8'hff, 23'd0};
    end else if (s4_zero) begin
      packed_result = 32'd0;
    end else if (overflow) begin
      packed_result = {s4_sign, 8'hff, 23'd0};
    end else if (underflow) begin
      packed_result = 32'd0;
    end else begin
      packed_result = {s4_sign, final_exp[7:0], final_fraction};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 32'd0;
    end else begin
      result <= packed_result;
    end
  end

endmodule
