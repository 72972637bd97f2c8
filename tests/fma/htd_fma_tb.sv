// ===========================================================================
// htd_fma_tb.sv  FMA against the model near the exponent range ends
// ===========================================================================

module htd_fma_tb;

  localparam int Vectors = 200000;
  localparam int Settle  = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] result;
  logic [31:0] expected;
  int          errors = 0;
  int          overflows = 0;
  int          underflows = 0;

  htd_fma u_fma (
    .clk    (clk),
    .rst_n  (rst_n),
    .a      (a),
    .b      (b),
    .c      (c),
    .result (result)
  );

  always #5 clk = ~clk;

  // Operand with its exponent drawn from a window
  function automatic logic [31:0] operand(int low, int high);
    logic [7:0] exponent;
    exponent = 8'(low + $urandom_range(high - low));
    return {1'($urandom), exponent, 23'($urandom)};
  endfunction

  initial begin
    a = '0;
    b = '0;
    c = '0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    for (int i = 0; i < Vectors; i++) begin
      // Products whose exponent lands from 2^90 up past the largest
      // finite value, or near the smallest normal, and addends of any size
      case (i % 4)
        0: begin
          a = operand(170, 254);
          b = operand(217 - (int'(a[30:23]) - 127), 254);
        end
        1: begin
          a = operand(1, 90);
          b = operand(1, 127);
        end
        default: begin
          a = operand(1, 254);
          b = operand(1, 254);
        end
      endcase
      c = (i % 3 == 0) ? 32'd0 : operand(1, 254);
      repeat (Settle) @(negedge clk);
      expected = htd_model_pkg::fp_fma(a, b, c);
      if (expected[30:23] == 8'hff) begin
        overflows++;
      end
      if (expected[30:0] == 31'd0) begin
        underflows++;
      end
      if (result !== expected) begin
        errors++;
        if (errors <= 8) begin
          $display("%h * %h + %h: FMA %h, model %h", a, b, c, result, expected);
        end
      end
    end

    $display("%0d vectors, %0d overflowing and %0d zero results", Vectors, overflows, underflows);
    if (errors == 0 && overflows > 0 && underflows > 0) begin
      $display("PASS every result equals the model's");
    end else begin
      $display("FAIL %0d results differ from the model", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
