// ===========================================================================
// htd_model_tb.sv  self-test of the htd reference model
// ===========================================================================

module htd_model_tb;

  import htd_model_pkg::*;

  localparam int PIXELS       = 200;
  localparam int RANDOM_FMA   = 120000;
  localparam int RANDOM_OTHER = 20000;

  // Quantization alone leaves up to 2^-15 of the largest coefficient, so
  // 2^-10 leaves a wide margin for the FP32 solve. Coefficient rounding moves
  // a score by well under one LSB in these cases, so 4 LSB is loose.
  localparam real FILTER_TOLERANCE = 1.0 / 1024.0;
  localparam int  SCORE_LSB        = 4;

  // filter cases
  string       case_names       [3] = '{"full rank", "lost bands", "eight backgrounds"};
  logic [59:0] case_zero_bands  [3] = '{60'h0, 60'h800_0000_0000_0080, 60'h0};
  int          case_backgrounds [3] = '{5, 0, 8};
  int          case_empty_cem   [3] = '{-1, 5, -1};
  int          case_empty_osp   [3] = '{-1, 3, 6};

  int          passed;
  int          failed;
  bit          wrong;
  logic [63:0] random_state;

  // -------------------------------------------------------------------------
  // Bookkeeping
  // -------------------------------------------------------------------------

  function automatic void check(bit ok, string name);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40)
        $display("FAIL %s", name);
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // -------------------------------------------------------------------------
  // Double-precision reference
  // -------------------------------------------------------------------------

  function automatic real to_real(fp32_t x);
    if (x[30:23] == 8'd0)
      return 0.0;
    return $bitstoreal({x[31], 11'(int'(x[30:23]) + 896), x[22:0], 29'd0});
  endfunction

  function automatic real power_of_two(int n);
    return $bitstoreal({1'b0, 11'(n + 1023), 52'd0});
  endfunction

  function automatic real dequantize(logic signed [15:0] c, logic [5:0] e);
    return real'(c) * power_of_two(-int'(e));
  endfunction

  function automatic real absolute(real value);
    return value < 0.0 ? -value : value;
  endfunction

  // Rounds value + error to binary32 under the model rules. The error only
  // breaks a tie, since it is below half a double ulp of the value.
  function automatic fp32_t to_fp32(real value, real error);
    logic [63:0] bits;
    logic [24:0] significand;
    logic [28:0] remainder;
    int          exponent;
    bit          round_up;

    if (value == 0.0)
      return 32'h0;
    bits        = $realtobits(value);
    significand = {2'b01, bits[51:29]};
    remainder   = bits[28:0];
    exponent    = int'(bits[62:52]) - 896;

    if (remainder > 29'h1000_0000)
      round_up = 1'b1;
    else if (remainder < 29'h1000_0000)
      round_up = 1'b0;
    else if (error == 0.0)
      round_up = significand[0];
    else
      round_up = (error > 0.0) == (value > 0.0);
    if (round_up)
      significand = significand + 25'd1;
    if (significand[24]) begin
      significand = significand >> 1;
      exponent    = exponent + 1;
    end

    if (exponent < 1)
      return 32'h0;
    if (exponent > 254)
      return {bits[63], 8'hFF, 23'd0};
    return {bits[63], exponent[7:0], significand[22:0]};
  endfunction

  // Product exact in double, then an error-free sum of two doubles.
  function automatic fp32_t reference_fma(fp32_t a, fp32_t b, fp32_t c);
    real product;
    real addend;
    real sum;
    real virtual_addend;
    real error;

    product        = to_real(a) * to_real(b);
    addend         = to_real(c);
    sum            = product + addend;
    virtual_addend = sum - product;
    error          = (product - (sum - virtual_addend)) + (addend - virtual_addend);
    return to_fp32(sum, error);
  endfunction

  // Gauss-Jordan on the listed bands of m, in place
  function automatic void invert_real(ref real m [60][60], input int bands [$]);
    real pivot;
    real factor;
    int  p;

    foreach (bands[k]) begin
      p     = bands[k];
      pivot = 1.0 / m[p][p];
      foreach (bands[j]) begin
        if (bands[j] != p)
          m[p][bands[j]] = m[p][bands[j]] * pivot;
      end
      foreach (bands[i]) begin
        if (bands[i] != p) begin
          factor = m[bands[i]][p];
          foreach (bands[j]) begin
            if (bands[j] != p)
              m[bands[i]][bands[j]] = m[bands[i]][bands[j]] - factor * m[p][bands[j]];
          end
          m[bands[i]][p] = -factor * pivot;
        end
      end
      m[p][p] = pivot;
    end
  endfunction

  // -------------------------------------------------------------------------
  // fp_fma
  // -------------------------------------------------------------------------

  task automatic check_fma_directed();
    fp32_t cases [$][4];
    fp32_t a;
    fp32_t b;

    // operands                                       expected
    cases.push_back('{32'h7F80_0000, 32'h0000_0000, 32'h3F80_0000, 32'h7FC0_0000});
    cases.push_back('{32'h0000_0001, 32'hFF80_0000, 32'h0000_0000, 32'h7FC0_0000});
    cases.push_back('{32'h7F80_0000, 32'h4000_0000, 32'hFF80_0000, 32'h7FC0_0000});
    cases.push_back('{32'h7F80_0000, 32'hC000_0000, 32'hFF80_0000, 32'hFF80_0000});
    cases.push_back('{32'h3F80_0000, 32'h3F80_0000, 32'h7F80_0000, 32'h7F80_0000});
    cases.push_back('{32'h3F80_0000, 32'h0000_0000, 32'hFF80_0000, 32'hFF80_0000});
    cases.push_back('{32'h7F80_0001, 32'h3F80_0000, 32'h3F80_0000, 32'h7FC0_0000});
    cases.push_back('{32'h3F80_0000, 32'h0000_0000, 32'hFFFF_FFFF, 32'h7FC0_0000});
    cases.push_back('{32'h7FC0_0000, 32'h0000_0000, 32'h7F80_0000, 32'h7FC0_0000});
    cases.push_back('{32'h3F80_0000, 32'h3F80_0000, 32'hBF80_0000, 32'h0000_0000});
    cases.push_back('{32'h8000_0000, 32'h3F80_0000, 32'h8000_0000, 32'h0000_0000});
    cases.push_back('{32'h807F_FFFF, 32'h3F80_0000, 32'h0040_0000, 32'h0000_0000});
    cases.push_back('{32'h3F80_0000, 32'h3F80_0000, 32'h0070_0000, 32'h3F80_0000});
    cases.push_back('{32'h2000_0000, 32'h1F80_0000, 32'h0000_0000, 32'h0000_0000});
    cases.push_back('{32'h0080_0000, 32'h3F7F_FFFF, 32'h0000_0000, 32'h0000_0000});
    cases.push_back('{32'h0080_0000, 32'hBF80_0000, 32'h0000_0000, 32'h8080_0000});
    cases.push_back('{32'h7F7F_FFFF, 32'h4000_0000, 32'h0000_0000, 32'h7F80_0000});
    cases.push_back('{32'hFF7F_FFFF, 32'h3F80_0000, 32'hF300_0000, 32'hFF80_0000});
    cases.push_back('{32'h7F7F_FFFF, 32'h3F80_0000, 32'h72FF_FFFF, 32'h7F7F_FFFF});
    cases.push_back('{32'h3F80_0000, 32'h3F80_0000, 32'h3380_0000, 32'h3F80_0000});
    cases.push_back('{32'h3F80_0001, 32'h3F80_0000, 32'h3380_0000, 32'h3F80_0002});
    cases.push_back('{32'h3F80_0000, 32'h3F80_0000, 32'hB380_0000, 32'h3F7F_FFFF});
    cases.push_back('{32'h3F80_0001, 32'h3F80_0001, 32'hBF80_0002, 32'h2880_0000});
    cases.push_back('{32'h4040_0000, 32'h3EAA_AAAB, 32'hBF80_0000, 32'h3300_0000});

    foreach (cases[k])
      check(fp_fma(cases[k][0], cases[k][1], cases[k][2]) == cases[k][3],
            $sformatf("fma directed %0d: %h %h %h gives %h, expected %h", k, cases[k][0], cases[k][1],
                      cases[k][2], fp_fma(cases[k][0], cases[k][1], cases[k][2]), cases[k][3]));

    // (2^25 - 1) * 2^-151 ties between 2^-126 - 2^-150 and 2^-126
    a = to_fp32(31.0 * power_of_two(-40), 0.0);
    b = to_fp32(1082401.0 * power_of_two(-111), 0.0);
    check(fp_fma(a, b, 32'h0) == 32'h0080_0000, "fma tie rounding up to 2^-126");
    check(fp_fma(fp_negate(a), b, 32'h0) == 32'h8080_0000, "fma tie rounding up to -2^-126");
  endtask

  function automatic fp32_t random_float(int exponent_low, int exponent_high);
    int exponent;
    exponent = random_range(exponent_low, exponent_high);
    if (exponent < 1)
      exponent = 1;
    if (exponent > 254)
      exponent = 254;
    return {1'(random32()), 8'(exponent), 23'(random32())};
  endfunction

  task automatic check_fma_random();
    fp32_t a;
    fp32_t b;
    fp32_t c;
    fp32_t expected;
    fp32_t result;
    int    kind;
    int    exponent;
    int    mismatches;

    mismatches = 0;
    for (int n = 0; n < RANDOM_FMA; n++) begin
      kind = n % 7;
      case (kind)

        // anything finite, with zero and subnormal patterns
        0: begin
          a = random_float(1, 254);
          b = random_float(1, 254);
          c = random_float(1, 254);
          if (random_range(0, 15) == 0)
            a = {1'(random32()), 8'd0, 23'(random32())};
          if (random_range(0, 15) == 0)
            c = {1'(random32()), 8'd0, 23'(random32())};
        end

        // overlapping product and addend
        1: begin
          a        = random_float(100, 154);
          b        = random_float(100, 154);
          exponent = int'(a[30:23]) + int'(b[30:23]) - 127;
          c        = random_float(exponent - 30, exponent + 30);
        end

        // near cancellation
        2: begin
          a = random_float(90, 164);
          b = random_float(90, 164);
          c = fp_negate(reference_fma(a, b, 32'h0)) + 32'(random_range(-3, 3));
        end

        // short significands, so that ties are common
        3: begin
          a        = {1'(random32()), 8'(random_range(110, 144)), 12'(random32()), 11'd0};
          b        = {1'(random32()), 8'(random_range(110, 144)), 11'(random32()), 12'd0};
          exponent = int'(a[30:23]) + int'(b[30:23]) - 127;
          c        = random_range(0, 1) == 0 ? 32'h0
                                             : {1'(random32()), 8'(exponent - random_range(23, 26)), 23'd0};
        end

        // flush boundary
        4: begin
          a = random_float(20, 120);
          b = {1'(random32()), 8'(128 - int'(a[30:23]) + random_range(-1, 1)), 23'(random32())};
          c = random_range(0, 1) == 0 ? 32'h0 : random_float(1, 3);
        end

        // overflow boundary
        5: begin
          a = random_float(130, 254);
          b = {1'(random32()), 8'(381 - int'(a[30:23]) + random_range(-2, 1)), 23'(random32())};
          c = random_range(0, 1) == 0 ? 32'h0 : random_float(250, 254);
        end

        // addend far above or below the product
        default: begin
          a        = random_float(64, 190);
          b        = random_float(64, 190);
          exponent = int'(a[30:23]) + int'(b[30:23]) - 127;
          c        = random_range(0, 1) == 0 ? random_float(exponent + 20, exponent + 60)
                                             : random_float(exponent - 60, exponent - 20);
        end
      endcase

      if (a[30:23] == 8'hFF || b[30:23] == 8'hFF || c[30:23] == 8'hFF)
        continue;
      expected = reference_fma(a, b, c);
      result   = fp_fma(a, b, c);
      if (result != expected) begin
        mismatches++;
        check(1'b0, $sformatf("fma random kind %0d: %h %h %h gives %h, expected %h", kind, a, b, c, result,
                              expected));
      end else begin
        passed++;
      end
    end
    $display("fma random: %0d cases, %0d mismatches", RANDOM_FMA, mismatches);
  endtask

  // -------------------------------------------------------------------------
  // Conversions, reciprocal, quantization, scores
  // -------------------------------------------------------------------------

  task automatic check_conversions();
    logic signed [47:0] value48;
    logic signed [15:0] value16;
    logic signed [47:0] edges [$];

    edges = '{48'sd0, 48'sd1, -48'sd1, 48'sd16777217, 48'sd16777219, -48'sd16777217, 48'sd33554435,
              48'sh7FFF_FFFF_FFFF, 48'sh8000_0000_0000, 48'sh7FFF_FF80_0000, 48'sh7FFF_FFC0_0000,
              48'sh7FFF_FFBF_FFFF};
    foreach (edges[k])
      check(fp_from_int48(edges[k]) == to_fp32(real'(edges[k]), 0.0),
            $sformatf("int48 %0d gives %h", edges[k], fp_from_int48(edges[k])));

    for (int n = 0; n < RANDOM_OTHER; n++) begin
      value48 = 48'({random32(), random32()});
      value48 = value48 >>> random_range(0, 47);
      check(fp_from_int48(value48) == to_fp32(real'(value48), 0.0),
            $sformatf("int48 %0d gives %h", value48, fp_from_int48(value48)));
      value16 = 16'(random32());
      check(fp_from_int16(value16) == to_fp32(real'(value16), 0.0),
            $sformatf("int16 %0d gives %h", value16, fp_from_int16(value16)));
    end
    check(fp_from_int16(-16'sd32768) == 32'hC700_0000, "int16 -32768");
  endtask

  task automatic check_reciprocal();
    fp32_t d;
    fp32_t result;
    real   error;
    real   ulp;
    int    exact;

    check(fp_recip(32'h3F80_0000) == 32'h3F80_0000, "recip 1.0");
    check(fp_recip(32'hC000_0000) == 32'hBF00_0000, "recip -2.0");
    check(fp_recip(32'h7E80_0000) == 32'h0000_0000, "recip 2^126 seeds +0");
    check(fp_recip(32'h7F80_0000) == FP_NAN, "recip infinity");

    exact = 0;
    for (int n = 0; n < RANDOM_OTHER; n++) begin
      d      = random_float(2, 251);
      result = fp_recip(d);
      ulp    = power_of_two(int'(result[30:23]) - 150);
      error  = absolute(to_real(result) - 1.0 / to_real(d));
      check(result[31] == d[31] && error <= ulp, $sformatf("recip %h gives %h", d, result));
      if (result == to_fp32(1.0 / to_real(d), 0.0))
        exact++;
    end
    $display("recip random: %0d cases, %0d correctly rounded", RANDOM_OTHER, exact);
  endtask

  task automatic check_quantize();
    fp32_t              w [60];
    logic signed [15:0] c [60];
    logic [5:0]         e;
    logic               flag;

    foreach (w[i])
      w[i] = 32'h0;
    quantize(w, c, e, flag);
    check(flag && e == 0 && c[0] == 0, "quantize all zero");

    w[0] = 32'h3F80_0000;
    w[1] = 32'hBF00_0000;
    w[2] = 32'h3300_0000;
    quantize(w, c, e, flag);
    check(!flag && e == 14 && c[0] == 16384 && c[1] == -8192 && c[2] == 0, "quantize 1.0");

    // 1.99999 rounds to 2^15, so E drops by one
    w[0] = 32'h3FFF_FF80;
    quantize(w, c, e, flag);
    check(!flag && e == 13 && c[0] == 16384 && c[1] == -4096, "quantize 1.99999");

    w[0] = 32'h3FFF_FEFF;
    quantize(w, c, e, flag);
    check(!flag && e == 14 && c[0] == 32767, "quantize below 2^15");

    // 1.5 * 2^-14 and 2^-15 scale to 1.5 and 0.5
    w[0] = 32'h3F80_0000;
    w[1] = 32'hB8C0_0000;
    w[2] = 32'h3800_0000;
    quantize(w, c, e, flag);
    check(!flag && e == 14 && c[1] == -2 && c[2] == 1, "quantize half away from zero");

    w[0] = 32'h46FF_FF80;
    w[1] = 32'h0;
    w[2] = 32'h0;
    quantize(w, c, e, flag);
    check(flag && e == 0 && c[0] == 0, "quantize E below 0");

    w[0] = 32'h2180_0000;
    quantize(w, c, e, flag);
    check(!flag && e == 63 && c[0] == 8, "quantize E clamped to 63");

    w[0] = 32'h7F80_0000;
    quantize(w, c, e, flag);
    check(flag && c[0] == 0, "quantize infinity");
  endtask

  task automatic check_scores();
    logic signed [15:0] x [60];
    logic signed [15:0] coef [16][60];
    logic [5:0]         exp [16];
    logic signed [15:0] s [16];
    logic signed [15:0] expected [16];

    foreach (x[i])
      x[i] = 0;
    foreach (coef[f, i])
      coef[f][i] = 0;
    x[0] = 1;
    x[1] = -32768;

    coef[0][0] = 16384;   exp[0]  = 14;   expected[0]  = 8192;
    coef[1][0] = -3;      exp[1]  = 14;   expected[1]  = -1;
    coef[2][0] = -1;      exp[2]  = 14;   expected[2]  = 0;
    coef[3][0] = 1;       exp[3]  = 14;   expected[3]  = 1;
    coef[4][0] = 5;       exp[4]  = 0;    expected[4]  = 32767;
    coef[5][0] = -5;      exp[5]  = 0;    expected[5]  = -32768;
    coef[6][0] = 3;       exp[6]  = 12;   expected[6]  = 6;
    coef[7][1] = 32767;   exp[7]  = 63;   expected[7]  = 0;
    coef[8][1] = 32767;   exp[8]  = 30;   expected[8]  = -8192;
    coef[9][1] = -32767;  exp[9]  = 31;   expected[9]  = 4096;
    coef[10][0] = 7;      exp[10] = 13;   expected[10] = 7;
    coef[11][1] = 1;      exp[11] = 13;   expected[11] = -32768;
    for (int f = 12; f < 16; f++) begin
      exp[f]      = 6'(f);
      expected[f] = 0;
    end

    score_pixel(x, coef, exp, s);
    foreach (s[f])
      check(s[f] == expected[f], $sformatf("score directed %0d: %0d, expected %0d", f, s[f], expected[f]));
  endtask

  // -------------------------------------------------------------------------
  // Pivot rules
  // -------------------------------------------------------------------------

  task automatic check_invert();
    fp32_t       a [60][60];
    logic [59:0] lost;
    logic        invert_failed;

    // A(1,1) equals t = 4 * 2^-20 and is lost, A(2,2) is one ulp above it
    foreach (a[i, j])
      a[i][j] = 32'h0;
    a[0][0] = 32'h4080_0000;
    a[1][1] = 32'h3680_0000;
    a[2][2] = 32'h3680_0001;
    invert(a, 3, lost, invert_failed);
    check(!invert_failed && lost == 60'b010, $sformatf("invert threshold: lost %b", lost[2:0]));
    check(a[0][0] == 32'h3E80_0000 && a[1][1] == 32'h0 && a[2][2] == fp_recip(32'h3680_0001),
          "invert threshold: diagonal");

    // equal diagonals, so band 0 pivots first and band 1 cancels to zero
    foreach (a[i, j])
      a[i][j] = 32'h0;
    a[0][0] = 32'h3F80_0000;
    a[0][1] = 32'h3F80_0000;
    a[1][0] = 32'h3F80_0000;
    a[1][1] = 32'h3F80_0000;
    invert(a, 2, lost, invert_failed);
    check(!invert_failed && lost == 60'b10 && a[0][0] == 32'h3F80_0000 && a[0][1] == 32'h0 && a[1][0] == 32'h0,
          $sformatf("invert pivot tie: lost %b", lost[1:0]));

    // D with biased exponent 21 and 20 gives t = 2^-126 and t = +0
    foreach (a[i, j])
      a[i][j] = 32'h0;
    a[0][0] = 32'h0A80_0000;
    a[1][1] = 32'h0080_0000;
    invert(a, 2, lost, invert_failed);
    check(!invert_failed && lost == 60'b10, $sformatf("invert t of exponent 1: lost %b", lost[1:0]));
    a[0][0] = 32'h0A00_0000;
    a[0][1] = 32'h0;
    a[1][0] = 32'h0;
    a[1][1] = 32'h0080_0000;
    invert(a, 2, lost, invert_failed);
    check(!invert_failed && lost == 60'b00, $sformatf("invert t of +0: lost %b", lost[1:0]));

    foreach (a[i, j])
      a[i][j] = 32'h0;
    invert(a, 3, lost, invert_failed);
    check(invert_failed && lost == 60'b111, $sformatf("invert zero matrix: failed %b, lost %b", invert_failed,
                                                       lost[2:0]));
    invert(a, 0, lost, invert_failed);
    check(!invert_failed && lost == 60'b0, "invert empty matrix");
  endtask

  // -------------------------------------------------------------------------
  // Filter sets against a double-precision solve
  // -------------------------------------------------------------------------

  task automatic check_filters(string name, logic [59:0] zero_bands, int background_count, int empty_cem,
                               int empty_osp);
    logic signed [15:0] x [200][60];
    logic signed [47:0] r [60][60];
    logic signed [15:0] sig [8][60];
    logic signed [15:0] tgt [8][60];
    logic signed [15:0] bg [8][60];
    logic signed [15:0] cem_coef [8][60];
    logic signed [15:0] osp_coef [8][60];
    logic [5:0]         cem_exp [8];
    logic [5:0]         osp_exp [8];
    logic [7:0]         cem_flags;
    logic [7:0]         osp_flags;
    logic [59:0]        lost;
    logic               set_failed;
    logic signed [15:0] coef [16][60];
    logic [5:0]         exp [16];
    logic signed [15:0] s [16];
    logic signed [15:0] pixel [60];
    real                inverse [60][60];
    real                gram [60][60];
    real                u [60];
    real                expected_weight [60];
    real                v [8];
    real                y [8];
    real                denominator;
    real                largest;
    real                deviation;
    real                worst_filter;
    int                 worst_score;
    int                 score_error;
    int                 active [$];
    int                 backgrounds [$];
    int                 source;
    logic signed [15:0] zero_filter [60];
    longint             sum;

    // pixels, signatures, backgrounds
    for (int p = 0; p < PIXELS; p++) begin
      for (int i = 0; i < 60; i++)
        x[p][i] = zero_bands[i] ? 16'sd0 : 16'(random_range(-2047, 2047));
    end
    foreach (zero_filter[i])
      zero_filter[i] = 16'sd0;
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < 60; i++) begin
        sig[t][i] = t == empty_cem ? 16'sd0 : 16'(random_range(-2047, 2047));
        tgt[t][i] = t == empty_osp ? 16'sd0 : 16'(random_range(-2047, 2047));
        bg[t][i]  = 16'(random_range(-2047, 2047));
      end
    end
    for (int i = 0; i < 60; i++) begin
      for (int j = 0; j < 60; j++) begin
        sum = 0;
        for (int p = 0; p < PIXELS; p++)
          sum += longint'(x[p][i]) * longint'(x[p][j]);
        r[i][j] = 48'(sum);
      end
    end

    form_cem(r, sig, cem_coef, cem_exp, cem_flags, lost, set_failed);
    form_osp(tgt, bg, background_count, osp_coef, osp_exp, osp_flags);

    check(!set_failed && lost == zero_bands, $sformatf("%s: failed %b, lost %h", name, set_failed, lost));

    // CEM
    for (int i = 0; i < 60; i++) begin
      if (!zero_bands[i])
        active.push_back(i);
      for (int j = 0; j < 60; j++)
        inverse[i][j] = real'(r[i][j]);
    end
    invert_real(inverse, active);

    worst_filter = 0.0;
    for (int t = 0; t < 8; t++) begin
      if (t == empty_cem) begin
        check(cem_flags[t] && cem_exp[t] == 0 && cem_coef[t] == zero_filter, $sformatf("%s: empty CEM %0d", name, t));
        continue;
      end
      source = wrong ? (t + 1) % 8 : t;
      if (source == empty_cem)
        source = (source + 1) % 8;
      denominator = 0.0;
      foreach (active[i]) begin
        u[active[i]] = 0.0;
        foreach (active[j])
          u[active[i]] += inverse[active[i]][active[j]] * real'(sig[source][active[j]]);
        denominator += real'(sig[source][active[i]]) * u[active[i]];
      end
      largest   = 0.0;
      deviation = 0.0;
      for (int i = 0; i < 60; i++) begin
        expected_weight[i] = zero_bands[i] ? 0.0 : u[i] / denominator;
        if (absolute(expected_weight[i]) > largest)
          largest = absolute(expected_weight[i]);
        if (absolute(dequantize(cem_coef[t][i], cem_exp[t]) - expected_weight[i]) > deviation)
          deviation = absolute(dequantize(cem_coef[t][i], cem_exp[t]) - expected_weight[i]);
      end
      if (deviation / largest > worst_filter)
        worst_filter = deviation / largest;
      check(!cem_flags[t] && deviation <= FILTER_TOLERANCE * largest,
            $sformatf("%s: CEM %0d deviates %g of its largest coefficient", name, t, deviation / largest));
    end
    $display("%s: CEM worst deviation %g of the largest coefficient", name, worst_filter);

    // OSP
    for (int a = 0; a < background_count; a++) begin
      backgrounds.push_back(a);
      for (int c = 0; c < background_count; c++) begin
        gram[a][c] = 0.0;
        for (int i = 0; i < 60; i++)
          gram[a][c] += real'(bg[a][i]) * real'(bg[c][i]);
      end
    end
    invert_real(gram, backgrounds);

    worst_filter = 0.0;
    for (int t = 0; t < 8; t++) begin
      if (t == empty_osp) begin
        check(osp_flags[t] && osp_exp[t] == 0 && osp_coef[t] == zero_filter, $sformatf("%s: empty OSP %0d", name, t));
        continue;
      end
      source = wrong ? (t + 1) % 8 : t;
      if (source == empty_osp)
        source = (source + 1) % 8;
      for (int a = 0; a < background_count; a++) begin
        v[a] = 0.0;
        for (int i = 0; i < 60; i++)
          v[a] += real'(bg[a][i]) * real'(tgt[source][i]);
      end
      for (int a = 0; a < background_count; a++) begin
        y[a] = 0.0;
        for (int c = 0; c < background_count; c++)
          y[a] += gram[a][c] * v[c];
      end
      denominator = 0.0;
      for (int i = 0; i < 60; i++) begin
        u[i] = real'(tgt[source][i]);
        for (int a = 0; a < background_count; a++)
          u[i] -= real'(bg[a][i]) * y[a];
        denominator += real'(tgt[source][i]) * u[i];
      end
      largest   = 0.0;
      deviation = 0.0;
      for (int i = 0; i < 60; i++) begin
        expected_weight[i] = u[i] / denominator;
        if (absolute(expected_weight[i]) > largest)
          largest = absolute(expected_weight[i]);
        if (absolute(dequantize(osp_coef[t][i], osp_exp[t]) - expected_weight[i]) > deviation)
          deviation = absolute(dequantize(osp_coef[t][i], osp_exp[t]) - expected_weight[i]);
      end
      if (deviation / largest > worst_filter)
        worst_filter = deviation / largest;
      check(!osp_flags[t] && deviation <= FILTER_TOLERANCE * largest,
            $sformatf("%s: OSP %0d deviates %g of its largest coefficient", name, t, deviation / largest));
    end
    $display("%s: OSP worst deviation %g of the largest coefficient", name, worst_filter);

    // scores of the own signatures and of the backgrounds
    for (int t = 0; t < 8; t++) begin
      coef[t]     = cem_coef[t];
      coef[t + 8] = osp_coef[t];
      exp[t]      = cem_exp[t];
      exp[t + 8]  = osp_exp[t];
    end
    worst_score = 0;
    for (int t = 0; t < 16; t++) begin
      if (t == empty_cem || t == empty_osp + 8)
        continue;
      pixel = t < 8 ? sig[t] : tgt[t - 8];
      score_pixel(pixel, coef, exp, s);
      score_error = int'(s[t]) > 8192 ? int'(s[t]) - 8192 : 8192 - int'(s[t]);
      if (score_error > worst_score)
        worst_score = score_error;
      check(score_error <= SCORE_LSB, $sformatf("%s: filter %0d scores its own signature %0d", name, t, s[t]));
    end
    for (int a = 0; a < background_count; a++) begin
      score_pixel(bg[a], coef, exp, s);
      for (int t = 8; t < 16; t++) begin
        if (t == empty_osp + 8)
          continue;
        score_error = int'(s[t]) > 0 ? int'(s[t]) : -int'(s[t]);
        if (score_error > worst_score)
          worst_score = score_error;
        check(score_error <= SCORE_LSB, $sformatf("%s: OSP %0d scores background %0d as %0d", name, t, a, s[t]));
      end
    end
    $display("%s: worst score error %0d LSB", name, worst_score);
  endtask

  task automatic check_failed_set();
    logic signed [47:0] r [60][60];
    logic signed [15:0] sig [8][60];
    logic signed [15:0] coef [8][60];
    logic [5:0]         exp [8];
    logic [7:0]         flags;
    logic [59:0]        lost;
    logic               set_failed;
    bit                 all_zero;

    foreach (r[i, j])
      r[i][j] = 48'sd0;
    foreach (sig[t, i])
      sig[t][i] = 16'(random_range(-2047, 2047));
    form_cem(r, sig, coef, exp, flags, lost, set_failed);

    all_zero = 1'b1;
    foreach (coef[t, i])
      all_zero &= coef[t][i] == 0 && exp[t] == 0;
    check(set_failed && flags == 8'hFF && lost == {60{1'b1}} && all_zero,
          $sformatf("zero R: failed %b, flags %h, lost %h", set_failed, flags, lost));
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    passed       = 0;
    failed       = 0;
    wrong        = $test$plusargs("wrong");
    random_state = 64'h9E37_79B9_7F4A_7C15;

    check_fma_directed();
    check_fma_random();
    check_conversions();
    check_reciprocal();
    check_quantize();
    check_scores();
    check_invert();
    for (int k = 0; k < 3; k++)
      check_filters(case_names[k], case_zero_bands[k], case_backgrounds[k], case_empty_cem[k], case_empty_osp[k]);
    check_failed_set();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "model test failed");
    $finish;
  end

endmodule
