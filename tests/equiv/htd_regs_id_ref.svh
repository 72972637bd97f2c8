// ===========================================================================
// htd_regs_id_ref.svh  release 1.4 ID register read of htd_regs
// ===========================================================================

  assign status = {8'd0, lib_version, 4'd0, mbist_running, lib_held, inv_busy, no_set, set_in_use};

  localparam logic [31:0] ID_VALUE         = 32'h4854_4401;

  always_comb begin
    read_refused = 1'b0;
    case (rd_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_LINE_LEN:    read_value = {21'd0, line_len};
