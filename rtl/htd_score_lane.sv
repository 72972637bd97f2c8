// ===========================================================================
// htd_score_lane.sv  eight-filter MAC lane with score rounding
// ===========================================================================

module htd_score_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_live,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [2:0]  in_filter,
  input  logic [15:0] in_sample,
  input  logic [15:0] in_coef,
  input  logic [47:0] exponents,
  output logic        score_valid,
  output logic [15:0] score,
  output logic        busy
);

  // -------------------------------------------------------------------------
  // Product
  // -------------------------------------------------------------------------

  // The product is formed as two 16 x 8 partial products, which are added
  // into the ring sum in the next stage, because a full 16 x 16 multiply
  // does not fit one cycle at the slow corner.
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [2:0]         product_filter;
  logic signed [23:0] product_high;
  logic signed [24:0] product_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid  <= 1'b0;
      product_first  <= 1'b0;
      product_last   <= 1'b0;
      product_filter <= '0;
      product_high   <= '0;
      product_low    <= '0;
    end else begin
      product_valid  <= in_valid;
      product_first  <= in_valid & in_first;
      product_last   <= in_valid & in_last;
      product_filter <= in_filter;
      if (in_valid & in_live) begin
        product_high <= $signed(in_sample) * $signed(in_coef[15:8]);
        product_low  <= $signed(in_sample) * $signed({1'b0, in_coef[7:0]});
      end else begin
        product_high <= '0;
        product_low  <= '0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Accumulator ring
  // -------------------------------------------------------------------------

  // The eight sums rotate on every clock, and bands start only on an
  // eight-cycle frame, so the sum of the filter being multiplied is always
  // at the head. An empty slot adds a zero product.
  //
  // Each sum is kept as a low ring of bits 18:0 and a high ring of bits
  // 37:19. The high half is added one cycle after the low half, with the
  // low carry, so that no adder is wider than 21 bits.
  logic [18:0]        ring_low  [8];
  logic [18:0]        ring_high [8];
  logic [18:0]        head_low;
  logic [18:0]        head_high;
  logic [20:0]        sum_low;
  logic [18:0]        sum_high;

  logic               carry_first;
  logic               carry_last;
  logic [2:0]         carry_filter;
  logic [1:0]         carry_low;
  logic signed [12:0] carry_product_high;
  logic signed [5:0]  carry_product_low;

  assign head_low = product_first ? 19'd0 : ring_low[0];
  assign sum_low  = 21'(head_low) + 21'({product_high[10:0], 8'b0}) + 21'(product_low[18:0]);

  assign head_high = carry_first ? 19'd0 : ring_high[0];
  assign sum_high  = head_high + 19'(carry_product_high) + 19'(carry_product_low) + 19'(carry_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        ring_low[i]  <= '0;
        ring_high[i] <= '0;
      end
      carry_first        <= 1'b0;
      carry_last         <= 1'b0;
      carry_filter       <= '0;
      carry_low          <= '0;
      carry_product_high <= '0;
      carry_product_low  <= '0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        ring_low[i]  <= ring_low[i + 1];
        ring_high[i] <= ring_high[i + 1];
      end
      ring_low[7]  <= sum_low[18:0];
      ring_high[7] <= sum_high;

      carry_first        <= product_first;
      carry_last         <= product_last;
      carry_filter       <= product_filter;
      carry_low          <= sum_low[20:19];
      carry_product_high <= product_high[23:11];
      carry_product_low  <= product_low[24:19];
    end
  end

  // -------------------------------------------------------------------------
  // Final sum
  // -------------------------------------------------------------------------

  // The sum of the last band is complete one cycle after its high half is
  // written, when its low half has moved on by one place.
  logic               final_valid;
  logic [2:0]         final_filter;
  logic signed [37:0] final_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid  <= 1'b0;
      final_filter <= '0;
    end else begin
      final_valid  <= carry_last;
      final_filter <= carry_filter;
    end
  end

  assign final_sum = {ring_high[7], ring_low[6]};

  // -------------------------------------------------------------------------
  // Exponent shift
  // -------------------------------------------------------------------------

  // The sum is scaled by 2^14 and shifted right by E, which leaves twice the
  // score plus the rounding bit. Clamping to 17 bits here keeps the rounding
  // stage narrow and gives the same saturated result.
  logic [5:0]         exponent;
  logic signed [51:0] scaled;
  logic signed [51:0] shifted;
  logic               shifted_high;
  logic               shifted_low;
  logic               twice_valid;
  logic signed [16:0] twice;

  assign exponent     = exponents[6 * final_filter +: 6];
  assign scaled       = {final_sum, 14'b0};
  assign shifted      = scaled >>> exponent;
  assign shifted_high = ~shifted[51] & (|shifted[50:16]);
  assign shifted_low  = shifted[51] & ~(&shifted[50:16]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twice_valid <= 1'b0;
      twice       <= '0;
    end else begin
      twice_valid <= final_valid;
      if (shifted_high) begin
        twice <= 17'sh0ffff;
      end else if (shifted_low) begin
        twice <= 17'sh10000;
      end else begin
        twice <= shifted[16:0];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Rounding and saturation
  // -------------------------------------------------------------------------

  // floor((t + 1) / 2) is t / 2 plus the dropped bit, which overflows only
  // at t = 65535.
  logic [15:0] halved;
  logic        round_up;

  assign halved   = twice[16:1];
  assign round_up = twice[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score       <= '0;
    end else begin
      score_valid <= twice_valid;
      if (round_up & (halved == 16'h7fff)) begin
        score <= 16'h7fff;
      end else begin
        score <= halved + 16'(round_up);
      end
    end
  end

  assign busy = product_valid | carry_last | final_valid | twice_valid | score_valid;

endmodule
