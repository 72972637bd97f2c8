// ===========================================================================
// htd_mbist.sv  March C- controller for the 15 macros
// ===========================================================================

module htd_mbist (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_en,
  input  logic        start_tck,
  input  logic [2:0]  group_tck,
  input  logic        invert_tck,
  output logic        done,
  output logic        any_fail,
  output logic        aborted,
  output logic [14:0] fail,
  output logic [3:0]  first_macro,
  output logic [8:0]  first_addr,
  output logic        running,
  output logic        hold,
  input  logic        egress_idle,
  input  logic        ingest_mid_packet,
  output logic        drop_resume,
  output logic        dp_hold,
  output logic [14:0] bist_en,
  output logic [14:0] bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  input  logic [14:0] rd_all0,
  input  logic [14:0] rd_all1
);

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  // macro sets of groups 1 to 4
  localparam logic [14:0] GROUP_CORR   = 15'b000_0000_0001_1110;
  localparam logic [14:0] GROUP_INV    = 15'b000_0011_1110_0000;
  localparam logic [14:0] GROUP_LIB    = 15'b111_1100_0000_0000;
  localparam logic [14:0] GROUP_STAGE  = 15'b000_0000_0000_0001;
  localparam int          PIVOT        = 9;

  // run states
  localparam logic [3:0]  IDLE         = 4'd0;
  localparam logic [3:0]  HOLD         = 4'd1;
  localparam logic [3:0]  DP_WAIT      = 4'd2;
  localparam logic [3:0]  GROUP_ON     = 4'd3;
  localparam logic [3:0]  MARCH        = 4'd4;
  localparam logic [3:0]  DRAIN        = 4'd5;
  localparam logic [3:0]  GROUP_OFF    = 4'd6;
  localparam logic [3:0]  RELEASE      = 4'd7;
  localparam logic [3:0]  FINISH       = 4'd8;

  // -------------------------------------------------------------------------
  // Start detection and clock gate (ungated clock)
  // -------------------------------------------------------------------------

  logic       start_sync;
  logic       start_prev_q;
  logic       start_rise;
  logic       request_q;
  logic       gate_en_q;
  logic       gclk;
  logic [3:0] state_q;

  // Reset to 1 so that a start bit already high at reset release is not
  // taken as a rise. A run needs start to be seen low first.
  htd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (start_tck),
    .q     (start_sync)
  );

  assign start_rise = start_sync & ~start_prev_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_prev_q <= 1'b1;
      request_q    <= 1'b0;
      gate_en_q    <= 1'b1;
    end else begin
      start_prev_q <= start_sync;
      request_q    <= start_rise | (request_q & start_sync & (state_q != IDLE));
      gate_en_q    <= start_rise | request_q | (state_q != IDLE);
    end
  end

  htd_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // -------------------------------------------------------------------------
  // Run sequence
  // -------------------------------------------------------------------------

  logic [2:0]  group_q;
  logic        invert_q;
  logic [2:0]  current_q;
  logic [2:0]  wait_q;
  logic        mid_packet_q;
  logic        abort;
  logic        more_groups;
  logic [14:0] group_macros;
  logic        march_last;

  // march counters
  logic [2:0]  element_q;
  logic        phase_q;
  logic [8:0]  address_q;
  logic [8:0]  last_address;
  logic        two_ops;
  logic        descending;
  logic        op_write;
  logic        element_end;

  // compare pipeline, one stage a cycle from issue to registered rd_all
  logic [3:0]  pipe_read_q;
  logic [3:0]  pipe_expect_q;
  logic [8:0]  pipe_address_q [4];
  logic [14:0] rd_all0_q;
  logic [14:0] rd_all1_q;
  logic [14:0] compare_macros;
  logic [14:0] bad;
  logic [3:0]  bad_first;

  always_comb begin
    case (current_q)
      3'd1:    group_macros = GROUP_CORR;
      3'd2:    group_macros = GROUP_INV;
      3'd3:    group_macros = GROUP_LIB;
      3'd4:    group_macros = GROUP_STAGE;
      default: group_macros = '0;
    endcase
  end

  assign last_address = (current_q == 3'd4) ? 9'd255 : 9'd511;
  assign abort        = ~start_sync;
  assign more_groups  = (group_q == 3'd0) & (current_q != 3'd4);

  // march element decode: w0, r0 w1, r1 w0, down r0 w1, down r1 w0, r0
  assign two_ops      = (element_q != 3'd0) & (element_q != 3'd5);
  assign descending   = (element_q == 3'd3) | (element_q == 3'd4);
  assign op_write     = (element_q == 3'd0) | (two_ops & phase_q);
  assign element_end  = descending ? (address_q == 9'd0) : (address_q == last_address);
  assign march_last   = (element_q == 3'd5) & element_end;

  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_q      <= IDLE;
      group_q      <= '0;
      invert_q     <= 1'b0;
      current_q    <= '0;
      wait_q       <= '0;
      mid_packet_q <= 1'b0;
      running      <= 1'b0;
      hold         <= 1'b0;
      dp_hold      <= 1'b0;
      drop_resume  <= 1'b0;
      done         <= 1'b0;
      aborted      <= 1'b0;
      bist_en      <= '0;
      bist_men     <= '0;
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_addr    <= '0;
      bist_data    <= 1'b0;
      element_q    <= '0;
      phase_q      <= 1'b0;
      address_q    <= '0;
    end else begin
      wait_q      <= (wait_q == 3'd7) ? wait_q : wait_q + 3'd1;
      drop_resume <= 1'b0;
      bist_men    <= '0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;

      // abort on a fall of start, also a TAP reset
      if (abort && running && !aborted && state_q != RELEASE && state_q != FINISH) begin
        aborted <= 1'b1;
      end

      case (state_q)

        IDLE: begin
          if (request_q) begin
            state_q      <= HOLD;
            group_q      <= group_tck;
            invert_q     <= invert_tck;
            wait_q       <= '0;
            mid_packet_q <= 1'b0;
            running      <= 1'b1;
            hold         <= 1'b1;
            done         <= 1'b0;
            aborted      <= 1'b0;
          end
        end

        // Ingest stops taking beats one cycle after hold, so mid_packet
        // is sampled no earlier than two cycles after hold rises.
        HOLD: begin
          if (abort) begin
            state_q <= RELEASE;
          end else if (wait_q >= 3'd2 && egress_idle) begin
            state_q      <= DP_WAIT;
            current_q    <= (group_q == 3'd0) ? 3'd1 : group_q;
            mid_packet_q <= ingest_mid_packet;
            dp_hold      <= 1'b1;
            wait_q       <= '0;
          end
        end

        DP_WAIT: begin
          if (abort || group_macros == '0) begin
            state_q <= GROUP_OFF;
            wait_q  <= '0;
          end else if (wait_q == 3'd1) begin
            state_q <= GROUP_ON;
            bist_en <= group_macros;
            wait_q  <= '0;
          end
        end

        // two idle cycles after BIST_EN rises, as the macro requires
        GROUP_ON: begin
          if (abort) begin
            state_q <= DRAIN;
            wait_q  <= '0;
          end else if (wait_q == 3'd1) begin
            state_q   <= MARCH;
            element_q <= '0;
            phase_q   <= 1'b0;
            address_q <= '0;
          end
        end

        MARCH: begin
          bist_wen  <= op_write;
          bist_ren  <= ~op_write;
          bist_data <= element_q[0];
          bist_addr <= address_q;
          bist_men  <= group_macros;
          if (address_q[8:6] != 3'd0) begin
            bist_men[PIVOT] <= 1'b0;
          end

          if (two_ops && !phase_q) begin
            phase_q <= 1'b1;
          end else begin
            phase_q <= 1'b0;
            if (element_end) begin
              element_q <= element_q + 3'd1;
              address_q <= (element_q == 3'd2 || element_q == 3'd3) ? last_address : 9'd0;
            end else if (descending) begin
              address_q <= address_q - 9'd1;
            end else begin
              address_q <= address_q + 9'd1;
            end
          end

          if (abort || march_last) begin
            state_q <= DRAIN;
            wait_q  <= '0;
          end
        end

        // last read reaches the compare four cycles after issue
        DRAIN: begin
          if (wait_q == 3'd4) begin
            state_q <= GROUP_OFF;
            bist_en <= '0;
            wait_q  <= '0;
          end
        end

        GROUP_OFF: begin
          if (wait_q == 3'd1) begin
            wait_q <= '0;
            if (more_groups && !abort && !aborted) begin
              state_q   <= DP_WAIT;
              current_q <= current_q + 3'd1;
            end else begin
              state_q <= RELEASE;
              dp_hold <= 1'b0;
            end
          end
        end

        RELEASE: begin
          state_q     <= FINISH;
          drop_resume <= mid_packet_q;
          hold        <= 1'b0;
          running     <= 1'b0;
          done        <= 1'b1;
        end

        FINISH: begin
          state_q <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end

      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Compare and results
  // -------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pipe_read_q   <= '0;
      pipe_expect_q <= '0;
      rd_all0_q     <= '0;
      rd_all1_q     <= '0;
      for (int i = 0; i < 4; i++) begin
        pipe_address_q[i] <= '0;
      end
    end else begin
      pipe_read_q       <= {pipe_read_q[2:0], (state_q == MARCH) & ~op_write};
      pipe_expect_q     <= {pipe_expect_q[2:0], ~element_q[0]};
      pipe_address_q[0] <= address_q;
      for (int i = 1; i < 4; i++) begin
        pipe_address_q[i] <= pipe_address_q[i-1];
      end
      rd_all0_q <= rd_all0;
      rd_all1_q <= rd_all1;
    end
  end

  always_comb begin
    compare_macros = group_macros;
    if (pipe_address_q[3][8:6] != 3'd0) begin
      compare_macros[PIVOT] = 1'b0;
    end
  end

  // Compare invert makes every read a mismatch, to prove the fail path.
  assign bad = {15{pipe_read_q[3]}} & compare_macros
             & ({15{invert_q}} | (pipe_expect_q[3] ? ~rd_all1_q : ~rd_all0_q));

  always_comb begin
    bad_first = '0;
    for (int i = 14; i >= 0; i--) begin
      if (bad[i]) begin
        bad_first = 4'(i);
      end
    end
  end

  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      any_fail    <= 1'b0;
      fail        <= '0;
      first_macro <= '0;
      first_addr  <= '0;
    end else if (state_q == IDLE && request_q) begin
      any_fail    <= 1'b0;
      fail        <= '0;
      first_macro <= '0;
      first_addr  <= '0;
    end else if (bad != '0) begin
      any_fail <= 1'b1;
      fail     <= fail | bad;
      if (!any_fail) begin
        first_macro <= bad_first;
        first_addr  <= pipe_address_q[3];
      end
    end
  end

endmodule
