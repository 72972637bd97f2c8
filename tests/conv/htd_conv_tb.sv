// ===========================================================================
// htd_conv_tb.sv  every LIB sample through the converter
// ===========================================================================

module htd_conv_tb;

  logic [15:0] sample;
  logic [31:0] value;
  logic [31:0] expected;
  int          errors = 0;

  htd_inv_conv u_conv (
    .sample (sample),
    .value  (value)
  );

  initial begin
    for (int i = 0; i < 65536; i++) begin
      sample = 16'(i);
      #1;
      expected = htd_model_pkg::fp_from_int16(sample);
      if (value !== expected) begin
        errors++;
        if (errors <= 8) begin
          $display("sample %h: converter %h, model %h", sample, value, expected);
        end
      end
    end
    if (errors == 0) begin
      $display("PASS 65536 samples equal the model's conversion");
    end else begin
      $display("FAIL %0d of 65536 samples differ from the model", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
