// ===========================================================================
// htd_tap_idcode_ref.svh  release 1.4 IDCODE capture of htd_tap
// ===========================================================================

  assign status = done_sync ? {1'b0, aborted, first_addr, first_macro, fail, any_fail, 1'b1} : 32'd0;

  localparam logic [31:0] IDCODE          = 32'h1485_4001;

  // One shift register serves every data register. TDI enters at the
  // selected register's top bit and TDO leaves from bit 0.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE:     dr_q <= IDCODE;
        IR_MBIST_CTRL: dr_q <= {24'd0, ctrl_q};
