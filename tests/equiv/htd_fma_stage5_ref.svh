// ===========================================================================
// htd_fma_stage5_ref.svh  earlier behavioural rounding of FMA stage 5
// ===========================================================================

  logic        round_up;
  logic [24:0] rounded;
  logic [22:0] rounded_fraction;
  logic signed [10:0] final_exp;
  logic [22:0] final_fraction;
  logic [31:0] packed_result;

  assign round_up = s4_round && (s4_sticky || s4_significand[0]);
  assign rounded  = {1'b0, s4_significand} + {24'd0, round_up};
  assign rounded_fraction = rounded[22:0];

  always_comb begin
    if (rounded[24]) begin
      final_exp      = s4_exp + 11'sd1;
      final_fraction = 23'd0;
    end else begin
      final_exp      = s4_exp;
      final_fraction = rounded_fraction;
    end
  end

  always_comb begin
    if (s4_nan) begin
      packed_result = QuietNan;
    end else if (s4_inf) begin
      packed_result = {s4_inf_sign, 8'hff, 23'd0};
    end else if (s4_zero) begin
      packed_result = 32'd0;
    end else if (final_exp >= 11'sd255) begin
      packed_result = {s4_sign, 8'hff, 23'd0};
    end else if (final_exp <= 11'sd0) begin
      packed_result = 32'd0;
    end else begin
      packed_result = {s4_sign, final_exp[7:0], final_fraction};
