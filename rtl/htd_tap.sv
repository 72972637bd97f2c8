// ===========================================================================
// htd_tap.sv  IEEE 1149.1 test access port with MBIST registers
// ===========================================================================

module htd_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        core_rst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        start,
  output logic [2:0]  group,
  output logic        invert,
  input  logic        done,
  input  logic        any_fail,
  input  logic        aborted,
  input  logic [14:0] fail,
  input  logic [3:0]  first_macro,
  input  logic [8:0]  first_addr,
  // IDCODE version field, the metal-programmable revision's low bits
  input  logic [3:0]  version
);

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  // instructions
  localparam logic [3:0] IR_IDCODE        = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL    = 4'b0010;
  localparam logic [3:0] IR_MBIST_STAT    = 4'b0011;
  localparam logic [3:0] IR_CAPTURE       = 4'b0101;

  // IDCODE below the version field: part 0x4854, manufacturer 0x000,
  // 0x14854001 with version 1 at release
  localparam logic [27:0] IDCODE_BASE     = 28'h485_4001;

  // -------------------------------------------------------------------------
  // Controller
  // -------------------------------------------------------------------------

  logic [3:0] state_q;
  logic [3:0] state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // -------------------------------------------------------------------------
  // Instruction register
  // -------------------------------------------------------------------------

  logic [3:0] ir_shift_q;
  logic [3:0] ir_q;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_shift_q <= IR_CAPTURE;
    end else begin
      case (state_q)
        CAPTURE_IR: ir_shift_q <= IR_CAPTURE;
        SHIFT_IR:   ir_shift_q <= {jtag_tdi, ir_shift_q[3:1]};
        default:    ;
      endcase
    end
  end

  // The instruction and MBIST_CTRL are latched on the falling edge in
  // Update-IR and Update-DR, as IEEE 1149.1 asks, so that they take effect
  // while TCK is stopped low in those states.
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // -------------------------------------------------------------------------
  // Data registers
  // -------------------------------------------------------------------------

  logic        done_sync;
  logic        done_rst_n;
  logic [31:0] status;
  logic [31:0] dr_q;
  logic [7:0]  ctrl_q;

  // The core reset clears the MBIST results at once, so it clears the
  // synchronized done with them. Otherwise a capture up to two TCK edges
  // later would read done with the results of a failing run cleared.
  assign done_rst_n = jtag_trst_n & core_rst_n;

  htd_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk   (jtag_tck),
    .rst_n (done_rst_n),
    .d     (done),
    .q     (done_sync)
  );

  // results are stable while done is high, so only done is synchronized
  assign status = done_sync ? {1'b0, aborted, first_addr, first_macro, fail, any_fail, 1'b1} : 32'd0;

  // One shift register serves every data register. TDI enters at the
  // selected register's top bit and TDO leaves from bit 0.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      dr_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE:     dr_q <= {version, IDCODE_BASE};
        IR_MBIST_CTRL: dr_q <= {24'd0, ctrl_q};
        IR_MBIST_STAT: dr_q <= status;
        default:       dr_q <= '0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (ir_q)
        IR_IDCODE:     dr_q       <= {jtag_tdi, dr_q[31:1]};
        IR_MBIST_CTRL: dr_q[7:0]  <= {jtag_tdi, dr_q[7:1]};
        IR_MBIST_STAT: dr_q       <= {jtag_tdi, dr_q[31:1]};
        default:       dr_q[0]    <= jtag_tdi;
      endcase
    end
  end

  // Test-Logic-Reset clears MBIST_CTRL, which aborts a running MBIST.
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      ctrl_q <= '0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ctrl_q <= '0;
    end else if (state_q == UPDATE_DR && ir_q == IR_MBIST_CTRL) begin
      ctrl_q <= dr_q[7:0];
    end
  end

  assign start  = ctrl_q[0];
  assign group  = ctrl_q[3:1];
  assign invert = ctrl_q[4];

  // -------------------------------------------------------------------------
  // Test data out
  // -------------------------------------------------------------------------

  logic tdo_q;

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign jtag_tdo = tdo_q;

endmodule
