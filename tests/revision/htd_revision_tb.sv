// ===========================================================================
// htd_revision_tb.sv  ID register and IDCODE for one revision
// ===========================================================================

`timescale 1ns/1ps

module htd_revision_tb;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam real         CLK_HALF_NS = 4.1665;
  localparam real         TCK_HALF_NS = 40.0;
  localparam int          LIMIT_NS    = 200_000;

  localparam logic [23:0] ID_BASE     = 24'h48_5444;
  localparam logic [27:0] IDCODE_BASE = 28'h485_4001;

  localparam logic [7:0]  ADDR_ID     = 8'h00;
  localparam logic [7:0]  TAG         = 8'hC3;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic [63:0] in_data     = '0;
  logic        in_valid    = 1'b0;
  logic        in_last     = 1'b0;
  wire         in_ready;
  wire  [31:0] out_data;
  wire         out_valid;
  wire         out_last;
  logic        out_ready   = 1'b1;
  logic        jtag_tck    = 1'b0;
  logic        jtag_tms    = 1'b1;
  logic        jtag_tdi    = 1'b0;
  logic        jtag_trst_n = 1'b0;
  wire         jtag_tdo;
  wire  [7:0]  scan_out;

  htd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_last     (in_last),
    .in_ready    (in_ready),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_ready   (out_ready),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  // -------------------------------------------------------------------------
  // Verdict
  // -------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(string what);
    $display("REVISION FAIL %s", what);
    errors++;
  endfunction

  initial begin
    #(LIMIT_NS * 1ns);
    $display("REVISION FAIL no verdict after %0d ns", LIMIT_NS);
    $finish;
  end

  // -------------------------------------------------------------------------
  // Register read
  // -------------------------------------------------------------------------

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] header;

    // Ports are driven and read at the falling edge, half a cycle away
    // from the registers that drive in_ready and the outputs.
    @(negedge clk);
    in_data  = {4'd3, 8'd0, 28'd0, TAG, 8'd0, address};
    in_valid = 1'b1;
    in_last  = 1'b1;
    while (!in_ready) @(negedge clk);
    @(negedge clk);
    in_valid = 1'b0;
    in_last  = 1'b0;

    // Reply header, then its data beat
    while (!(out_valid && out_data[31:28] == 4'd2)) @(negedge clk);
    header = out_data;
    if (out_last) fail($sformatf("reply header 0x%08h ends its packet", header));
    do @(negedge clk); while (!out_valid);
    value = out_data;
    if (!out_last) fail("reply data beat without out_last");

    if (header[27:24] != 4'd1 || header[23:16] != TAG || header[8] || header[7:0] != address)
      fail($sformatf("reply header 0x%08h, expected 0x21%02h00%02h", header, TAG, address));
  endtask

  // -------------------------------------------------------------------------
  // Test access port
  // -------------------------------------------------------------------------

  // TDO changes on the falling edge, so it is taken at the rising edge
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF_NS * 1ns);
    jtag_tck = 1'b1;
    tdo      = jtag_tdo;
    #(TCK_HALF_NS * 1ns);
    jtag_tck = 1'b0;
  endtask

  // From Test-Logic-Reset, whose instruction is IDCODE, through one DR scan
  task automatic read_idcode(output logic [31:0] value);
    logic tdo;

    repeat (5) tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);

    for (int i = 0; i < 32; i++) begin
      tck_cycle(i == 31, 1'b0, tdo);
      value[i] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  // -------------------------------------------------------------------------
  // Test
  // -------------------------------------------------------------------------

  initial begin
    logic [7:0]  revision;
    logic [31:0] id_expected;
    logic [31:0] idcode_expected;
    logic [31:0] id;
    logic [31:0] idcode;

    if (!$value$plusargs("revision=%h", revision)) begin
      $display("REVISION FAIL no +revision=<hex> given");
      $finish;
    end
    id_expected     = {ID_BASE, revision};
    idcode_expected = {revision[3:0], IDCODE_BASE};
    $display("revision 0x%02h: ID 0x%08h and IDCODE 0x%08h expected", revision, id_expected,
             idcode_expected);

    // Resets
    repeat (4) @(posedge clk);
    jtag_trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    read_register(ADDR_ID, id);
    if (id != id_expected) fail($sformatf("ID read 0x%08h, expected 0x%08h", id, id_expected));

    read_idcode(idcode);
    if (idcode != idcode_expected)
      fail($sformatf("IDCODE shifted 0x%08h, expected 0x%08h", idcode, idcode_expected));

    if (errors == 0) $display("REVISION PASS ID 0x%08h, IDCODE 0x%08h", id, idcode);
    $finish;
  end

endmodule
