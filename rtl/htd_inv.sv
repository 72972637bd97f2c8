// ===========================================================================
// htd_inv.sv  inversion unit: Gauss-Jordan, CEM and OSP filter sets
// ===========================================================================

module htd_inv (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  output logic         gclk,

  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [5:0]   drain_row,
  input  logic [5:0]   drain_col,
  input  logic [31:0]  drain_value,
  input  logic [7:0]   drain_strip,
  input  logic         drain_last,

  output logic         lib_hold_req,
  input  logic         lib_hold_gnt,
  output logic         lib_en,
  output logic         lib_we,
  output logic [8:0]   lib_addr,
  output logic [63:0]  lib_wdata,
  output logic [63:0]  lib_wmask,
  input  logic [63:0]  lib_rdata,
  input  logic         lib_zero,
  input  logic [3:0]   bg_count,
  input  logic [7:0]   lib_version,
  input  logic         lib_changed,
  output logic         osp_forming,

  output logic         coef_valid,
  input  logic         coef_ready,
  output logic [1:0]   coef_op,
  output logic [3:0]   coef_filter,
  output logic [5:0]   coef_band,
  output logic [15:0]  coef_data,
  input  logic [7:0]   score_strip,
  input  logic         score_started,

  output logic         notice_valid,
  input  logic         notice_ready,
  output logic [31:0]  notice_data,
  output logic         notice_last,

  output logic         busy,

  output logic [3:0]   inv_en,
  output logic [3:0]   inv_we,
  output logic [35:0]  inv_addr,
  output logic [255:0] inv_wdata,
  output logic [255:0] inv_wmask,
  input  logic [255:0] inv_rdata,

  output logic         piv_en,
  output logic         piv_we,
  output logic [5:0]   piv_addr,
  output logic [63:0]  piv_wdata,
  output logic [63:0]  piv_wmask,
  input  logic [63:0]  piv_rdata
);

  // =========================================================================
  // Constants
  // =========================================================================

  localparam logic [31:0] One = 32'h3f80_0000;

  // INV words of the background copies and of the OSP projections
  localparam logic [8:0] BackgroundBase = 9'd64;
  localparam logic [8:0] ProjectionBase = 9'd128;
  localparam logic [8:0] CemBase        = 9'd450;

  // PIVOT words
  localparam logic [5:0] MultiplierBase = 6'd32;
  localparam logic [5:0] NormBase       = 6'd40;
  localparam logic [5:0] VBase          = 6'd48;
  localparam logic [5:0] YBase          = 6'd52;

  // First row-phase cycle of a Gauss-Jordan step, after the column read
  // and after the reciprocal reaches recip_x
  localparam logic [7:0] RowStart = 8'd30;

  // Cycles from the last issue of a phase until every result is written
  localparam logic [3:0] FlushWait = 4'd8;

  // Operand sources
  localparam logic [2:0] A_INV  = 3'd0;
  localparam logic [2:0] A_PIV  = 3'd1;
  localparam logic [2:0] A_LIB  = 3'd2;
  localparam logic [2:0] A_FREG = 3'd3;
  localparam logic [2:0] A_RD   = 3'd4;
  localparam logic [2:0] A_RX   = 3'd5;
  localparam logic [2:0] A_SEED = 3'd6;

  localparam logic [2:0] B_INV  = 3'd0;
  localparam logic [2:0] B_PIV  = 3'd1;
  localparam logic [2:0] B_LIB  = 3'd2;
  localparam logic [2:0] B_ONE  = 3'd3;
  localparam logic [2:0] B_RX   = 3'd4;
  localparam logic [2:0] B_FB   = 3'd5;
  localparam logic [2:0] B_SEED = 3'd6;

  localparam logic [2:0] C_ZERO = 3'd0;
  localparam logic [2:0] C_INV  = 3'd1;
  localparam logic [2:0] C_FBL  = 3'd2;
  localparam logic [2:0] C_ONE  = 3'd3;
  localparam logic [2:0] C_RX   = 3'd4;
  localparam logic [2:0] C_SEED = 3'd5;

  // Side actions at the operand stage, none when zero
  localparam logic [2:0] X_COLUMN = 3'd1;
  localparam logic [2:0] X_F01    = 3'd2;
  localparam logic [2:0] X_F23    = 3'd3;
  localparam logic [2:0] X_LOAD_D = 3'd4;
  localparam logic [2:0] X_STORE  = 3'd5;
  localparam logic [2:0] X_COEF   = 3'd6;

  // Result destinations
  localparam logic [2:0] W_NONE = 3'd0;
  localparam logic [2:0] W_LO   = 3'd1;
  localparam logic [2:0] W_INV  = 3'd2;
  localparam logic [2:0] W_PIV  = 3'd3;
  localparam logic [2:0] W_RX   = 3'd4;

  // =========================================================================
  // Types
  // =========================================================================

  typedef struct packed {
    logic        valid;
    logic [2:0]  a_src;
    logic        a_neg;
    logic        a_zero;
    logic [2:0]  b_src;
    logic [2:0]  c_src;
    logic [1:0]  bank;
    logic        half;
    logic [1:0]  lane;
    logic [2:0]  aux;
    logic [11:0] aux_data;
  } operand_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic        pair;
    logic [1:0]  mask;
    logic [1:0]  bank;
    logic [8:0]  addr;
    logic        diag;
    logic        track;
    logic [5:0]  index;
  } result_t;

  typedef enum logic [5:0] {
    ST_IDLE,
    ST_DRAIN,
    ST_WAIT,
    ST_GJ_PIVOT,
    ST_GJ_PREP,
    ST_GJ_STREAM,
    ST_HOLD,
    ST_CEM_U,
    ST_CEM_S,
    ST_FLT_LOAD,
    ST_FLT_CHECK,
    ST_FLT_RECIP,
    ST_FLT_SCALE,
    ST_FLT_EXP,
    ST_OSP_CHECK,
    ST_OSP_START,
    ST_OSP_COPY,
    ST_OSP_GRAM,
    ST_OSP_V,
    ST_OSP_Y,
    ST_OSP_P,
    ST_OSP_N,
    ST_OSP_STORE,
    ST_OSP_DONE,
    ST_RELEASE,
    ST_WAIT_SCORE,
    ST_OUT_CEM,
    ST_OUT_HOLD,
    ST_OUT_OSP,
    ST_OUT_EXP,
    ST_OUT_COMMIT,
    ST_OUT_FLUSH,
    ST_NOTICE
  } state_t;

  // =========================================================================
  // Address helpers
  // =========================================================================

  // A(row, col): bank row mod 4, word 30 * floor(row / 4) + floor(col / 2)
  function automatic logic [8:0] matrix_word(input logic [5:0] row, input logic [5:0] col);
    logic [8:0] quad;
    quad = {5'd0, row[5:2]};
    return (quad << 5) - (quad << 1) + {4'd0, col[5:1]};
  endfunction

  // u(i) of CEM target t: bank i mod 4
  function automatic logic [8:0] cem_word(input logic [5:0] band, input logic [2:0] target);
    return CemBase + {3'd0, band[5:2], 2'b00} + {7'd0, target[2:1]};
  endfunction

  // LIB signature slot, sample n
  function automatic logic [8:0] signature_word(input logic [4:0] slot, input logic [5:0] sample);
    logic [8:0] base;
    base = {4'd0, slot};
    return (base << 4) - base + {5'd0, sample[5:2]};
  endfunction

  // p(i) and q(i) of OSP filter f
  function automatic logic [8:0] projection_word(input logic [2:0] filter, input logic [5:0] band);
    logic [8:0] base;
    base = {6'd0, filter};
    return ProjectionBase + (base << 5) - (base << 1) + {4'd0, band[5:1]};
  endfunction

  // =========================================================================
  // Registers
  // =========================================================================

  state_t      state;
  state_t      wait_next;
  state_t      hold_next;
  logic [3:0]  wait_count;

  logic [7:0]  cycle;
  logic [3:0]  group;
  logic [5:0]  outer;
  logic [5:0]  round;
  logic [2:0]  slot;
  logic [3:0]  filter;

  // Gauss-Jordan
  logic        gram_mode;
  logic [5:0]  order;
  logic [5:0]  step;
  logic [5:0]  pivot;
  logic [59:0] pivoted;
  logic [59:0] band_lost;
  logic [7:0]  gram_lost;
  logic [30:0] threshold;

  // Pivot candidate
  logic        best_valid;
  logic [31:0] best_value;
  logic [5:0]  best_index;

  // Filters
  logic        osp_mode;
  logic [30:0] max_magnitude;
  logic [7:0]  cem_zeroed;
  logic [47:0] cem_exponent;
  logic [7:0]  osp_zeroed;
  logic [47:0] osp_exponent;
  logic        osp_valid;
  logic [3:0]  background_count;

  // Set
  logic [7:0]  strip;
  logic [7:0]  version_used;
  logic        failed;
  logic        osp_formed;

  // Datapath registers
  logic [31:0] recip_d;
  logic [31:0] recip_x;
  logic [31:0] multiplier [4];
  logic [31:0] pair_low;
  logic [31:0] feedback_1;
  logic [31:0] feedback_2;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] fma_result;

  // Drain
  logic        drain_ready_q;
  logic        drain_closed;
  logic        entry_valid;
  logic [5:0]  entry_row;
  logic [5:0]  entry_column;
  logic [31:0] entry_value;
  logic        entry_last;
  logic        skid_valid;
  logic [5:0]  skid_row;
  logic [5:0]  skid_column;
  logic [31:0] skid_value;
  logic        skid_last;
  logic        deferred_valid;
  logic [1:0]  deferred_bank;
  logic [8:0]  deferred_addr;
  logic        deferred_half;

  // =========================================================================
  // Clock gate
  // =========================================================================

  logic        gate_en;
  logic        sleeping;
  logic        wake;
  logic [7:0]  next_strip;

  assign next_strip = strip + 8'd1;
  assign sleeping   = (state == ST_IDLE) || (state == ST_HOLD) || (state == ST_OUT_HOLD)
                   || (state == ST_WAIT_SCORE);
  assign wake       = ((state == ST_IDLE) && drain_valid)
                   || (((state == ST_HOLD) || (state == ST_OUT_HOLD)) && lib_hold_gnt)
                   || ((state == ST_WAIT_SCORE) && score_started && (score_strip == next_strip));

  // Ungated: the enable is set by reset so that MBIST finds every macro
  // clocked, and the wake terms open the gate one cycle ahead of the FSM.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en <= 1'b1;
    end else begin
      gate_en <= !sleeping || wake;
    end
  end

  htd_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // =========================================================================
  // Drain arrival
  // =========================================================================

  // Every drain field lands in a flop here before any logic uses it,
  // because the correlation unit drives them from the far band. Ready comes
  // from a flop as well, so a skid entry holds the beat that arrives in the
  // cycle after the entry stalls.
  logic        drain_push;
  logic        drain_take;
  logic        drain_diag;
  logic        entry_free;
  logic        entry_blocked;
  logic        skid_next;

  logic [1:0]  drain_bank_row;
  logic [1:0]  drain_bank_col;
  logic [8:0]  drain_word_row;
  logic [8:0]  drain_word_col;
  logic        drain_mirror;
  logic        drain_clash;

  assign drain_bank_row = entry_row[1:0];
  assign drain_bank_col = entry_column[1:0];
  assign drain_word_row = matrix_word(entry_row, entry_column);
  assign drain_word_col = matrix_word(entry_column, entry_row);
  assign drain_mirror   = (entry_row != entry_column);
  assign drain_clash    = drain_mirror && (drain_bank_row == drain_bank_col);

  // A deferred mirror owns its bank for one cycle, and an entry that needs
  // the same bank waits behind it.
  assign entry_blocked = deferred_valid
                      && ((drain_bank_row == deferred_bank)
                          || (drain_mirror && (drain_bank_col == deferred_bank)));

  assign drain_push = drain_valid && drain_ready_q;
  assign drain_take = (state == ST_DRAIN) && entry_valid && !entry_blocked;
  assign drain_diag = drain_take && !drain_mirror;
  assign entry_free = !entry_valid || drain_take;
  assign skid_next  = !entry_free && (skid_valid || drain_push);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid  <= 1'b0;
      entry_row    <= '0;
      entry_column <= '0;
      entry_value  <= '0;
      entry_last   <= 1'b0;
      skid_valid   <= 1'b0;
      skid_row     <= '0;
      skid_column  <= '0;
      skid_value   <= '0;
      skid_last    <= 1'b0;
    end else begin
      if (entry_free) begin
        entry_valid <= skid_valid || drain_push;
        if (skid_valid) begin
          entry_row    <= skid_row;
          entry_column <= skid_column;
          entry_value  <= skid_value;
          entry_last   <= skid_last;
        end else if (drain_push) begin
          entry_row    <= drain_row;
          entry_column <= drain_col;
          entry_value  <= drain_value;
          entry_last   <= drain_last;
        end
      end
      skid_valid <= skid_next;
      if (drain_push) begin
        skid_row    <= drain_row;
        skid_column <= drain_col;
        skid_value  <= drain_value;
        skid_last   <= drain_last;
      end
    end
  end

  // Ready closes once the last beat is in, and while the skid entry is full.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drain_ready_q <= 1'b0;
      drain_closed  <= 1'b0;
    end else begin
      if (state == ST_IDLE) begin
        drain_closed <= 1'b0;
      end else if (drain_push && drain_last) begin
        drain_closed <= 1'b1;
      end
      drain_ready_q <= ((state == ST_IDLE) && drain_valid)
                    || ((state == ST_DRAIN) && !drain_closed && !(drain_push && drain_last) && !skid_next);
    end
  end

  // =========================================================================
  // Issue stage
  // =========================================================================

  operand_t    issue;
  result_t     issue_result;
  logic [3:0]  inv_read;
  logic [8:0]  inv_read_addr [4];
  logic        piv_read;
  logic [5:0]  piv_read_addr;
  logic        lib_read;
  logic [8:0]  lib_read_addr;

  logic [5:0]  groups;
  logic [5:0]  words;
  logic [7:0]  stream_x;
  logic [4:0]  stream_word;
  logic [1:0]  stream_bank;
  logic [5:0]  stream_row;
  logic [5:0]  stream_col;
  logic [7:0]  row_offset;
  logic [5:0]  row_col;
  logic [5:0]  pp_band;
  logic [2:0]  gram_a;
  logic [2:0]  y_row;
  logic [2:0]  p_background;
  logic [59:0] lost_now;
  logic        coef_credit;

  assign groups      = (order + 6'd3) >> 2;
  assign words       = (order + 6'd1) >> 1;
  assign stream_x    = cycle - 8'd3;
  assign stream_word = stream_x[7:3];
  assign stream_bank = stream_x[2:1];
  assign stream_row  = {group, stream_bank};
  assign stream_col  = {stream_word, stream_x[0]};
  assign row_offset  = cycle - RowStart;
  assign row_col     = row_offset[5:0];
  assign pp_band     = {outer[2:0], slot};
  assign gram_a      = outer[2:0];
  assign y_row       = slot;
  assign p_background = 3'(round - 6'd1);
  assign lost_now    = gram_mode ? {52'd0, gram_lost} : band_lost;

  always_comb begin
    issue         = '0;
    issue_result  = '0;
    inv_read      = '0;
    for (int k = 0; k < 4; k++) begin
      inv_read_addr[k] = '0;
    end
    piv_read      = 1'b0;
    piv_read_addr = '0;
    lib_read      = 1'b0;
    lib_read_addr = '0;

    case (state)

      // ---------------------------------------------------------------------
      // Gauss-Jordan: reciprocal, multipliers and pivot row
      // ---------------------------------------------------------------------
      ST_GJ_PREP: begin
        // Reciprocal of the pivot, one step every six cycles on direct feedback
        case (cycle)
          8'd0: begin
            issue.valid = 1'b1;
            issue.a_src = A_RD;
            issue.a_neg = 1'b1;
            issue.b_src = B_SEED;
            issue.c_src = C_ONE;
          end
          8'd6: begin
            issue.valid       = 1'b1;
            issue.a_src       = A_SEED;
            issue.b_src       = B_FB;
            issue.c_src       = C_SEED;
            issue_result.kind = W_RX;
          end
          8'd12: begin
            issue.valid = 1'b1;
            issue.a_src = A_RD;
            issue.a_neg = 1'b1;
            issue.b_src = B_FB;
            issue.c_src = C_ONE;
          end
          8'd18: begin
            issue.valid       = 1'b1;
            issue.a_src       = A_RX;
            issue.b_src       = B_FB;
            issue.c_src       = C_RX;
            issue_result.kind = W_RX;
          end
          default: begin
          end
        endcase

        // Column p into PIVOT, two rows a cycle
        if (cycle < {1'b0, groups, 1'b0}) begin
          issue.aux      = X_COLUMN;
          issue.aux_data = {5'd0, cycle[0], 6'(MultiplierBase + cycle[5:0])};
          for (int k = 0; k < 4; k++) begin
            if (k[1] == cycle[0]) begin
              inv_read[k]      = 1'b1;
              inv_read_addr[k] = matrix_word({cycle[4:1], 2'(k)}, pivot);
            end
          end
        end

        // Pivot row P(j) = A(p,j) * r, and P(p) = r
        if ((cycle >= RowStart) && (row_offset < {1'b0, words, 1'b0})) begin
          issue.valid = 1'b1;
          issue.bank  = pivot[1:0];
          issue.half  = row_col[0];
          issue.c_src = C_ZERO;
          if (row_col == pivot) begin
            issue.a_src = A_RX;
            issue.b_src = B_ONE;
          end else begin
            issue.a_src = A_INV;
            issue.b_src = B_RX;
          end
          if (!row_col[0]) begin
            inv_read[pivot[1:0]]      = 1'b1;
            inv_read_addr[pivot[1:0]] = matrix_word(pivot, row_col);
            issue_result.kind         = W_LO;
          end else begin
            issue_result.kind = W_PIV;
            issue_result.pair = 1'b1;
            issue_result.mask = 2'b11;
            issue_result.addr = {4'd0, row_col[5:1]};
          end
        end
      end

      // ---------------------------------------------------------------------
      // Gauss-Jordan: elimination of four rows at a time
      // ---------------------------------------------------------------------
      // Each group of four rows starts with two multiplier reads and one
      // idle cycle. With a gap of two, the last write of a bank would meet
      // the first read of the same bank in the next group.
      ST_GJ_STREAM: begin
        if (cycle == 8'd0) begin
          piv_read      = 1'b1;
          piv_read_addr = MultiplierBase + {1'b0, group, 1'b0};
          issue.aux     = X_F01;
        end else if (cycle == 8'd1) begin
          piv_read      = 1'b1;
          piv_read_addr = MultiplierBase + {1'b0, group, 1'b1};
          issue.aux     = X_F23;
        end else if (cycle >= 8'd3) begin
          if (stream_x[2:0] == 3'd0) begin
            piv_read      = 1'b1;
            piv_read_addr = {1'b0, stream_word};
          end
          if (!stream_x[0]) begin
            inv_read[stream_bank]      = 1'b1;
            inv_read_addr[stream_bank] = matrix_word(stream_row, stream_col);
          end
          issue.valid = (stream_row < order);
          issue.bank  = stream_bank;
          issue.half  = stream_x[0];
          if (stream_row == pivot) begin
            issue.a_src = A_PIV;
            issue.b_src = B_ONE;
            issue.c_src = C_ZERO;
          end else begin
            issue.a_src = A_FREG;
            issue.a_neg = 1'b1;
            issue.b_src = B_PIV;
            issue.c_src = (stream_col == pivot) ? C_ZERO : C_INV;
          end
          if (!stream_x[0]) begin
            issue_result.kind = W_LO;
          end else begin
            issue_result.kind = (stream_row < order) ? W_INV : W_NONE;
            issue_result.pair = 1'b1;
            issue_result.mask = {stream_col < order, 1'b1};
            issue_result.bank = stream_bank;
            issue_result.addr = matrix_word(stream_row, stream_col);
          end
          issue_result.diag  = (stream_row == stream_col) && (stream_row < order) && !pivoted[stream_row];
          issue_result.index = stream_row;
        end
      end

      // ---------------------------------------------------------------------
      // CEM step 1: u(i) = sum over j of A(i,j) d(j), eight targets interleaved
      // ---------------------------------------------------------------------
      ST_CEM_U: begin
        if ((slot == 3'd0) && !round[0]) begin
          inv_read[outer[1:0]]      = 1'b1;
          inv_read_addr[outer[1:0]] = matrix_word(outer, round);
        end
        lib_read       = 1'b1;
        lib_read_addr  = signature_word({2'b00, slot}, round);
        issue.valid    = 1'b1;
        issue.a_src    = A_INV;
        issue.a_zero   = lost_now[outer] || lost_now[round];
        issue.b_src    = B_LIB;
        issue.c_src    = (round == 6'd0) ? C_ZERO : C_FBL;
        issue.bank     = outer[1:0];
        issue.half     = round[0];
        issue.lane     = round[1:0];
        if (round == 6'd59) begin
          issue_result.kind = slot[0] ? W_INV : W_LO;
          issue_result.pair = 1'b1;
          issue_result.mask = 2'b11;
          issue_result.bank = outer[1:0];
          issue_result.addr = cem_word(outer, slot);
        end
      end

      // ---------------------------------------------------------------------
      // CEM step 2: s = sum over i of d(i) u(i)
      // ---------------------------------------------------------------------
      ST_CEM_S: begin
        if (!slot[0]) begin
          inv_read[round[1:0]]      = 1'b1;
          inv_read_addr[round[1:0]] = cem_word(round, slot);
        end
        lib_read      = 1'b1;
        lib_read_addr = signature_word({2'b00, slot}, round);
        issue.valid   = 1'b1;
        issue.a_src   = A_LIB;
        issue.b_src   = B_INV;
        issue.c_src   = (round == 6'd0) ? C_ZERO : C_FBL;
        issue.bank    = round[1:0];
        issue.half    = slot[0];
        issue.lane    = round[1:0];
        if (round == 6'd59) begin
          issue_result.kind = slot[0] ? W_PIV : W_LO;
          issue_result.pair = 1'b1;
          issue_result.mask = 2'b11;
          issue_result.addr = {3'd0, NormBase + {4'd0, slot[2:1]}};
        end
      end

      // ---------------------------------------------------------------------
      // Filter scaling: s or n, its reciprocal, and w = u r or q = p r
      // ---------------------------------------------------------------------
      ST_FLT_LOAD: begin
        piv_read       = 1'b1;
        piv_read_addr  = NormBase + {4'd0, filter[2:1]};
        issue.aux      = X_LOAD_D;
        issue.half     = filter[0];
      end

      ST_FLT_RECIP: begin
        case (cycle)
          8'd0: begin
            issue.valid = 1'b1;
            issue.a_src = A_RD;
            issue.a_neg = 1'b1;
            issue.b_src = B_SEED;
            issue.c_src = C_ONE;
          end
          8'd6: begin
            issue.valid       = 1'b1;
            issue.a_src       = A_SEED;
            issue.b_src       = B_FB;
            issue.c_src       = C_SEED;
            issue_result.kind = W_RX;
          end
          8'd12: begin
            issue.valid = 1'b1;
            issue.a_src = A_RD;
            issue.a_neg = 1'b1;
            issue.b_src = B_FB;
            issue.c_src = C_ONE;
          end
          8'd18: begin
            issue.valid       = 1'b1;
            issue.a_src       = A_RX;
            issue.b_src       = B_FB;
            issue.c_src       = C_RX;
            issue_result.kind = W_RX;
          end
          default: begin
          end
        endcase
      end

      ST_FLT_SCALE: begin
        issue.valid        = 1'b1;
        issue.a_src        = A_INV;
        issue.b_src        = B_RX;
        issue.c_src        = C_ZERO;
        issue_result.kind  = W_INV;
        issue_result.track = 1'b1;
        if (!osp_mode) begin
          inv_read[round[1:0]]      = 1'b1;
          inv_read_addr[round[1:0]] = cem_word(round, filter[2:0]);
          issue.bank                = round[1:0];
          issue.half                = filter[0];
          issue_result.bank         = round[1:0];
          issue_result.addr         = cem_word(round, filter[2:0]);
          issue_result.mask         = filter[0] ? 2'b10 : 2'b01;
        end else begin
          // q is written beside p, in bank 2, so that bank 3 reads every cycle
          inv_read[3]       = 1'b1;
          inv_read_addr[3]  = projection_word(filter[2:0], round);
          issue.bank        = 2'd3;
          issue.half        = round[0];
          issue_result.bank = 2'd2;
          issue_result.addr = projection_word(filter[2:0], round);
          issue_result.mask = round[0] ? 2'b10 : 2'b01;
        end
      end

      // ---------------------------------------------------------------------
      // OSP: background copy, Gram matrix, v, y, p and n
      // ---------------------------------------------------------------------
      ST_OSP_COPY: begin
        lib_read          = 1'b1;
        lib_read_addr     = signature_word(5'd16 + {2'b00, gram_a}, round);
        issue.valid       = 1'b1;
        issue.a_src       = A_LIB;
        issue.b_src       = B_ONE;
        issue.c_src       = C_ZERO;
        issue.lane        = round[1:0];
        issue_result.kind = W_INV;
        issue_result.bank = gram_a[2:1];
        issue_result.addr = BackgroundBase + {3'd0, round};
        issue_result.mask = gram_a[0] ? 2'b10 : 2'b01;
      end

      ST_OSP_GRAM: begin
        if (slot == 3'd0) begin
          inv_read[gram_a[2:1]]      = 1'b1;
          inv_read_addr[gram_a[2:1]] = BackgroundBase + {3'd0, round};
        end
        lib_read      = 1'b1;
        lib_read_addr = signature_word(5'd16 + {2'b00, slot}, round);
        issue.valid   = 1'b1;
        issue.a_src   = A_INV;
        issue.b_src   = B_LIB;
        issue.c_src   = (round == 6'd0) ? C_ZERO : C_FBL;
        issue.bank    = gram_a[2:1];
        issue.half    = gram_a[0];
        issue.lane    = round[1:0];
        if (round == 6'd59) begin
          issue_result.kind  = W_INV;
          issue_result.bank  = gram_a[1:0];
          issue_result.addr  = matrix_word({3'd0, gram_a}, {3'd0, slot});
          issue_result.mask  = slot[0] ? 2'b10 : 2'b01;
          issue_result.diag  = (slot == gram_a);
          issue_result.index = {3'd0, gram_a};
        end
      end

      // The library zeroes an empty slot only in the cycle of its read
      // data, so the target word is read again for every slot.
      ST_OSP_V: begin
        lib_read      = 1'b1;
        lib_read_addr = signature_word({2'b01, filter[2:0]}, round);
        if (!slot[0]) begin
          inv_read[slot[2:1]]      = 1'b1;
          inv_read_addr[slot[2:1]] = BackgroundBase + {3'd0, round};
        end
        issue.valid = 1'b1;
        issue.a_src = A_INV;
        issue.b_src = B_LIB;
        issue.c_src = (round == 6'd0) ? C_ZERO : C_FBL;
        issue.bank  = slot[2:1];
        issue.half  = slot[0];
        issue.lane  = round[1:0];
        if (round == 6'd59) begin
          issue_result.kind = slot[0] ? W_PIV : W_LO;
          issue_result.pair = 1'b1;
          issue_result.mask = 2'b11;
          issue_result.addr = {3'd0, VBase + {4'd0, slot[2:1]}};
        end
      end

      ST_OSP_Y: begin
        if (slot == 3'd0) begin
          piv_read      = 1'b1;
          piv_read_addr = VBase + {4'd0, round[2:1]};
        end
        inv_read[y_row[1:0]]      = 1'b1;
        inv_read_addr[y_row[1:0]] = matrix_word({3'd0, y_row}, round);
        issue.valid  = 1'b1;
        issue.a_src  = A_INV;
        issue.a_zero = gram_lost[y_row] || gram_lost[round[2:0]];
        issue.b_src  = B_PIV;
        issue.c_src  = (round == 6'd0) ? C_ZERO : C_FBL;
        issue.bank   = y_row[1:0];
        issue.half   = round[0];
        if (round == {2'b00, background_count} - 6'd1) begin
          issue_result.kind = slot[0] ? W_PIV : W_LO;
          issue_result.pair = 1'b1;
          issue_result.mask = 2'b11;
          issue_result.addr = {3'd0, YBase + {4'd0, slot[2:1]}};
        end
      end

      ST_OSP_P: begin
        issue.valid = (pp_band < 6'd60);
        if (round == 6'd0) begin
          lib_read      = 1'b1;
          lib_read_addr = signature_word({2'b01, filter[2:0]}, pp_band);
          issue.a_src   = A_LIB;
          issue.b_src   = B_ONE;
          issue.c_src   = C_ZERO;
          issue.lane    = pp_band[1:0];
        end else begin
          if (slot == 3'd0) begin
            piv_read      = 1'b1;
            piv_read_addr = YBase + {4'd0, p_background[2:1]};
          end
          inv_read[p_background[2:1]]      = 1'b1;
          inv_read_addr[p_background[2:1]] = BackgroundBase + {3'd0, pp_band};
          issue.a_src = A_INV;
          issue.a_neg = 1'b1;
          issue.b_src = B_PIV;
          issue.c_src = C_FBL;
          issue.bank  = p_background[2:1];
          issue.half  = p_background[0];
        end
        if ((round == {2'b00, background_count}) && (pp_band < 6'd60)) begin
          issue_result.kind = slot[0] ? W_INV : W_LO;
          issue_result.pair = 1'b1;
          issue_result.mask = 2'b11;
          issue_result.bank = 2'd3;
          issue_result.addr = projection_word(filter[2:0], pp_band);
        end
      end

      ST_OSP_N: begin
        lib_read         = 1'b1;
        lib_read_addr    = signature_word({2'b01, slot}, round);
        inv_read[3]      = 1'b1;
        inv_read_addr[3] = projection_word(slot, round);
        issue.valid      = 1'b1;
        issue.a_src      = A_LIB;
        issue.b_src      = B_INV;
        issue.c_src      = (round == 6'd0) ? C_ZERO : C_FBL;
        issue.bank       = 2'd3;
        issue.half       = round[0];
        issue.lane       = round[1:0];
        if (round == 6'd59) begin
          issue_result.kind = slot[0] ? W_PIV : W_LO;
          issue_result.pair = 1'b1;
          issue_result.mask = 2'b11;
          issue_result.addr = {3'd0, NormBase + {4'd0, slot[2:1]}};
        end
      end

      ST_OSP_STORE: begin
        inv_read[2]      = 1'b1;
        inv_read_addr[2] = projection_word(filter[2:0], round);
        issue.aux        = X_STORE;
        issue.aux_data   = {5'd0, filter[2:0], round[5:2]};
        issue.bank       = 2'd2;
        issue.half       = round[0];
        issue.lane       = round[1:0];
      end

      // ---------------------------------------------------------------------
      // Coefficient writes
      // ---------------------------------------------------------------------
      ST_OUT_CEM: begin
        if (coef_credit) begin
          inv_read[round[1:0]]      = 1'b1;
          inv_read_addr[round[1:0]] = cem_word(round, filter[2:0]);
          issue.aux                 = X_COEF;
          issue.aux_data            = {2'd0, filter, round};
          issue.bank                = round[1:0];
          issue.half                = filter[0];
        end
      end

      ST_OUT_OSP: begin
        if (coef_credit) begin
          lib_read       = 1'b1;
          lib_read_addr  = 9'd360 + signature_word({2'b00, filter[2:0]}, round);
          issue.aux      = X_COEF;
          issue.aux_data = {2'd0, 1'b1, filter[2:0], round};
          issue.lane     = round[1:0];
        end
      end

      ST_OUT_EXP: begin
        if (coef_credit) begin
          issue.aux      = X_COEF;
          issue.aux_data = {2'd1, filter, 6'd0};
        end
      end

      ST_OUT_COMMIT: begin
        if (coef_credit) begin
          issue.aux      = X_COEF;
          issue.aux_data = {2'd2, 4'd0, 6'd0};
        end
      end

      default: begin
      end
    endcase
  end

  // =========================================================================
  // Operand and result pipelines
  // =========================================================================

  operand_t    operand_pipe [1:3];
  result_t     result_pipe  [1:9];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 3; k++) begin
        operand_pipe[k] <= '0;
      end
      for (int k = 1; k <= 9; k++) begin
        result_pipe[k] <= '0;
      end
    end else begin
      operand_pipe[1] <= issue;
      operand_pipe[2] <= operand_pipe[1];
      operand_pipe[3] <= operand_pipe[2];
      result_pipe[1]  <= issue.valid ? issue_result : '0;
      for (int k = 2; k <= 9; k++) begin
        result_pipe[k] <= result_pipe[k-1];
      end
    end
  end

  // =========================================================================
  // Operand stage
  // =========================================================================

  operand_t    op;
  logic [63:0] inv_word;
  logic [31:0] inv_value;
  logic [31:0] piv_value;
  logic [15:0] lib_sample;
  logic [31:0] lib_lane_value [4];
  logic [31:0] lib_value;
  logic [31:0] seed;
  logic [31:0] next_a;
  logic [31:0] next_b;
  logic [31:0] next_c;

  assign op         = operand_pipe[3];
  assign inv_word   = inv_rdata[64*op.bank +: 64];
  assign inv_value  = op.half ? inv_word[63:32] : inv_word[31:0];
  assign piv_value  = op.half ? piv_rdata[63:32] : piv_rdata[31:0];
  assign lib_sample = lib_zero ? 16'd0 : lib_rdata[16*op.lane +: 16];

  // Each lane's sample is converted on its own, and the lane is selected
  // after the conversion. With one converter behind the lane select, the
  // operand stage's lane field and the LIB read register both started the
  // deepest paths into the operand registers, which missed setup at the slow
  // corner in runs r15 and r16; the lane field now only drives the last
  // select. The value is the same: the conversion is a function of the
  // sample alone.
  for (genvar l = 0; l < 4; l++) begin : g_conv
    htd_inv_conv u_conv (
      .sample (lib_rdata[16*l +: 16]),
      .value  (lib_lane_value[l])
    );
  end

  // An empty slot's read is zeroed after the conversion, whose value for a
  // zero sample is +0, so the flag reaches the operand registers through
  // the last selects only.
  assign lib_value = lib_zero ? 32'd0 : lib_lane_value[op.lane];

  htd_inv_seed u_seed (
    .divisor (recip_d),
    .seed    (seed)
  );

  always_comb begin
    case (op.a_src)
      A_INV:   next_a = inv_value;
      A_PIV:   next_a = piv_value;
      A_LIB:   next_a = lib_value;
      A_FREG:  next_a = multiplier[op.bank];
      A_RD:    next_a = recip_d;
      A_RX:    next_a = recip_x;
      default: next_a = seed;
    endcase
    if (op.a_zero) begin
      next_a = 32'd0;
    end
    next_a[31] = next_a[31] ^ op.a_neg;

    case (op.b_src)
      B_INV:   next_b = inv_value;
      B_PIV:   next_b = piv_value;
      B_LIB:   next_b = lib_value;
      B_ONE:   next_b = One;
      B_RX:    next_b = recip_x;
      B_FB:    next_b = fma_result;
      default: next_b = seed;
    endcase

    case (op.c_src)
      C_INV:   next_c = inv_value;
      C_FBL:   next_c = feedback_2;
      C_ONE:   next_c = One;
      C_RX:    next_c = recip_x;
      C_SEED:  next_c = seed;
      default: next_c = 32'd0;
    endcase
  end

  // Operands hold between operations to keep the FMA quiet.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
      operand_c <= '0;
    end else if (op.valid) begin
      operand_a <= next_a;
      operand_b <= next_b;
      operand_c <= next_c;
    end
  end

  // =========================================================================
  // FMA and feedback
  // =========================================================================

  htd_fma u_fma (
    .clk    (gclk),
    .rst_n  (rst_n),
    .a      (operand_a),
    .b      (operand_b),
    .c      (operand_c),
    .result (fma_result)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_1 <= '0;
      feedback_2 <= '0;
    end else begin
      feedback_1 <= fma_result;
      feedback_2 <= feedback_1;
    end
  end

  // =========================================================================
  // Result stage
  // =========================================================================

  result_t     res;
  logic [63:0] result_word;
  logic        result_inv;
  logic        result_piv;
  logic        best_take;
  logic [31:0] candidate_value;
  logic [5:0]  candidate_index;
  logic        candidate_valid;

  assign res         = result_pipe[9];
  assign result_word = res.pair ? {fma_result, pair_low} : {fma_result, fma_result};
  assign result_inv  = (res.kind == W_INV);
  assign result_piv  = (res.kind == W_PIV);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pair_low <= '0;
    end else if (res.kind == W_LO) begin
      pair_low <= fma_result;
    end
  end

  // Pivot candidates come from the drain and from the diagonal writes. The
  // choice follows the state alone, so the magnitude compare starts from
  // flops and the take decision joins only at the end.
  always_comb begin
    if (state == ST_DRAIN) begin
      candidate_valid = drain_diag;
      candidate_value = entry_value;
      candidate_index = entry_row;
    end else begin
      candidate_valid = res.diag;
      candidate_value = fma_result;
      candidate_index = res.index;
    end
  end

  assign best_take = candidate_valid
                  && (!best_valid
                      || (candidate_value[30:0] > best_value[30:0])
                      || ((candidate_value[30:0] == best_value[30:0]) && (candidate_index < best_index)));

  // =========================================================================
  // Memory ports
  // =========================================================================

  logic [3:0]  inv_en_q;
  logic [3:0]  inv_we_q;
  logic [8:0]  inv_addr_q [4];
  logic [63:0] inv_wdata_q [4];
  logic [1:0]  inv_mask_q [4];
  logic        piv_en_q;
  logic        piv_we_q;
  logic [5:0]  piv_addr_q;
  logic [63:0] piv_wdata_q;
  logic [1:0]  piv_mask_q;
  logic        lib_en_q;
  logic        lib_we_q;
  logic [8:0]  lib_addr_q;
  logic [63:0] lib_wdata_q;

  // Drain writes: A(r,c) in the row's bank and its mirror A(c,r) in the
  // column's bank
  logic [3:0]  row_write;
  logic [3:0]  mirror_write;
  logic [3:0]  deferred_write;
  logic [3:0]  result_write;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      row_write[k]      = drain_take && (drain_bank_row == 2'(k));
      mirror_write[k]   = drain_take && drain_mirror && !drain_clash && (drain_bank_col == 2'(k));
      deferred_write[k] = deferred_valid && (deferred_bank == 2'(k));
      result_write[k]   = result_inv && !drain_take && !deferred_valid && (res.bank == 2'(k));
    end
  end

  // Side actions of the operand stage
  logic        column_write;
  logic [63:0] column_word;
  logic [15:0] quant_value;
  logic [5:0]  quant_exponent;
  logic        quant_zeroed;
  logic [3:0]  op_filter;
  operand_t    op_early;

  assign op_filter    = op.aux_data[9:6];
  assign op_early     = operand_pipe[2];
  assign column_write = (op.aux == X_COLUMN);
  assign column_word  = pivot[0] ? {inv_rdata[64*{op.aux_data[6], 1'b1} + 32 +: 32],
                                    inv_rdata[64*{op.aux_data[6], 1'b0} + 32 +: 32]}
                                 : {inv_rdata[64*{op.aux_data[6], 1'b1} +: 32],
                                    inv_rdata[64*{op.aux_data[6], 1'b0} +: 32]};

  // Quantization exponent, chosen one stage ahead of the operand stage
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      quant_exponent <= '0;
      quant_zeroed   <= 1'b0;
    end else if (op_early.aux == X_STORE) begin
      quant_exponent <= osp_exponent[6*op_early.aux_data[6:4] +: 6];
      quant_zeroed   <= osp_zeroed[op_early.aux_data[6:4]];
    end else begin
      quant_exponent <= cem_exponent[6*op_early.aux_data[8:6] +: 6];
      quant_zeroed   <= cem_zeroed[op_early.aux_data[8:6]];
    end
  end

  // The coefficient appears two cycles after its value is at the operand stage.
  htd_inv_quant u_quant (
    .clk         (gclk),
    .rst_n       (rst_n),
    .value       (inv_value),
    .exponent    (quant_exponent),
    .zeroed      (quant_zeroed),
    .coefficient (quant_value)
  );

  // OSP coefficient store, two cycles behind the operand stage
  typedef struct packed {
    logic        sample;
    logic [1:0]  lane;
    logic [2:0]  filter;
    logic [3:0]  quad;
  } store_t;

  store_t      store_pipe [2];
  logic        store_sample;
  logic [1:0]  store_lane;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      store_pipe[0] <= '0;
      store_pipe[1] <= '0;
    end else begin
      store_pipe[0].sample <= (op.aux == X_STORE);
      store_pipe[0].lane   <= op.lane;
      store_pipe[0].filter <= op.aux_data[6:4];
      store_pipe[0].quad   <= op.aux_data[3:0];
      store_pipe[1]        <= store_pipe[0];
    end
  end

  assign store_sample = store_pipe[1].sample;
  assign store_lane   = store_pipe[1].lane;

  // A read and a write of one single-port macro in the same cycle would
  // lose one of them. The schedules keep them apart, and this checks it.
  logic        schedule_clash;

  assign schedule_clash = (result_inv && !drain_take && !deferred_valid && inv_read[res.bank])
                       || (column_write && (piv_read || result_piv))
                       || (result_piv && piv_read)
                       || (store_sample && (store_lane == 2'd3) && lib_read);

  always_ff @(posedge gclk) begin
    if (rst_n) begin
      assert (!schedule_clash);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      inv_en_q       <= '0;
      inv_we_q       <= '0;
      for (int k = 0; k < 4; k++) begin
        inv_addr_q[k]  <= '0;
        inv_mask_q[k]  <= '0;
        inv_wdata_q[k] <= '0;
      end
      piv_en_q       <= 1'b0;
      piv_we_q       <= 1'b0;
      piv_addr_q     <= '0;
      piv_wdata_q    <= '0;
      piv_mask_q     <= '0;
      lib_en_q       <= 1'b0;
      lib_we_q       <= 1'b0;
      lib_addr_q     <= '0;
      lib_wdata_q    <= '0;
    end else begin

      // INV banks
      for (int k = 0; k < 4; k++) begin
        inv_en_q[k] <= inv_read[k];
        inv_we_q[k] <= 1'b0;
        if (inv_read[k]) begin
          inv_addr_q[k] <= inv_read_addr[k];
        end
        if (row_write[k]) begin
          inv_en_q[k]    <= 1'b1;
          inv_we_q[k]    <= 1'b1;
          inv_addr_q[k]  <= drain_word_row;
          inv_mask_q[k]  <= entry_column[0] ? 2'b10 : 2'b01;
          inv_wdata_q[k] <= {entry_value, entry_value};
        end else if (mirror_write[k]) begin
          inv_en_q[k]    <= 1'b1;
          inv_we_q[k]    <= 1'b1;
          inv_addr_q[k]  <= drain_word_col;
          inv_mask_q[k]  <= entry_row[0] ? 2'b10 : 2'b01;
          inv_wdata_q[k] <= {entry_value, entry_value};
        end else if (deferred_write[k]) begin
          inv_en_q[k]    <= 1'b1;
          inv_we_q[k]    <= 1'b1;
          inv_addr_q[k]  <= deferred_addr;
          inv_mask_q[k]  <= deferred_half ? 2'b10 : 2'b01;
        end else if (result_write[k]) begin
          inv_en_q[k]    <= 1'b1;
          inv_we_q[k]    <= 1'b1;
          inv_addr_q[k]  <= res.addr;
          inv_mask_q[k]  <= res.mask;
          inv_wdata_q[k] <= result_word;
        end
      end

      // PIVOT
      piv_en_q <= piv_read;
      piv_we_q <= 1'b0;
      if (piv_read) begin
        piv_addr_q <= piv_read_addr;
      end
      if (column_write) begin
        piv_en_q    <= 1'b1;
        piv_we_q    <= 1'b1;
        piv_addr_q  <= op.aux_data[5:0];
        piv_wdata_q <= column_word;
        piv_mask_q  <= 2'b11;
      end else if (result_piv) begin
        piv_en_q    <= 1'b1;
        piv_we_q    <= 1'b1;
        piv_addr_q  <= res.addr[5:0];
        piv_wdata_q <= result_word;
        piv_mask_q  <= res.mask;
      end

      // LIB
      lib_en_q <= lib_read;
      lib_we_q <= 1'b0;
      if (lib_read) begin
        lib_addr_q <= lib_read_addr;
      end
      // Decoded lane enables, not a variable-base part-select, which the
      // netlist simulator places at the wrong bits after Yosys
      if (store_sample) begin
        for (int l = 0; l < 4; l++) begin
          if (store_lane == 2'(l)) begin
            lib_wdata_q[16*l +: 16] <= quant_value;
          end
        end
        if (store_lane == 2'd3) begin
          lib_en_q   <= 1'b1;
          lib_we_q   <= 1'b1;
          lib_addr_q <= 9'd360 + signature_word({2'b00, store_pipe[1].filter}, {store_pipe[1].quad, 2'b00});
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      inv_addr[9*k +: 9]       = inv_addr_q[k];
      inv_wdata[64*k +: 64]    = inv_wdata_q[k];
      inv_wmask[64*k +: 32]    = {32{inv_mask_q[k][0]}};
      inv_wmask[64*k + 32 +: 32] = {32{inv_mask_q[k][1]}};
    end
  end

  assign inv_en    = inv_en_q;
  assign inv_we    = inv_we_q;
  assign piv_en    = piv_en_q;
  assign piv_we    = piv_we_q;
  assign piv_addr  = piv_addr_q;
  assign piv_wdata = piv_wdata_q;
  assign piv_wmask = {{32{piv_mask_q[1]}}, {32{piv_mask_q[0]}}};
  assign lib_en    = lib_en_q;
  assign lib_we    = lib_we_q;
  assign lib_addr  = lib_addr_q;
  assign lib_wdata = lib_wdata_q;
  assign lib_wmask = {64{1'b1}};

  // =========================================================================
  // Coefficient queue
  // =========================================================================

  typedef struct packed {
    logic [1:0]  op;
    logic [3:0]  filter;
    logic [5:0]  band;
    logic [15:0] data;
  } coef_t;

  // Two entries are stored, although the credit lets six coefficients be in
  // flight. A waiting coefficient wakes the score engine's clock gate, so the
  // engine takes one every cycle from the second on and the count never
  // passes two.
  localparam int CoefCredits = 6;
  localparam int CoefDepth   = 2;

  coef_t       coef_queue [CoefDepth];
  logic [2:0]  coef_count;
  logic        coef_pop;
  logic        coef_push;
  coef_t       coef_stage [2];
  logic [1:0]  coef_stage_valid;
  logic [1:0]  coef_stage_quant;
  coef_t       coef_entry;
  logic [2:0]  coef_inflight;
  logic [2:0]  coef_slot;

  assign coef_pop  = (coef_count != 3'd0) && coef_ready;
  assign coef_push = coef_stage_valid[1];

  always_comb begin
    coef_inflight = {2'd0, coef_stage_valid[0]} + {2'd0, coef_stage_valid[1]};
    for (int k = 1; k <= 3; k++) begin
      coef_inflight = coef_inflight + {2'd0, (operand_pipe[k].aux == X_COEF)};
    end
  end

  assign coef_credit = ({1'b0, coef_count} + {1'b0, coef_inflight} - {3'd0, coef_pop}) < 4'(CoefCredits);
  assign coef_slot   = coef_count - {2'd0, coef_pop};

  // Entry stages, waiting two cycles for the quantizer
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      coef_stage[0]    <= '0;
      coef_stage[1]    <= '0;
      coef_stage_valid <= '0;
      coef_stage_quant <= '0;
    end else begin
      coef_stage_valid[0]  <= (op.aux == X_COEF);
      coef_stage_quant[0]  <= (op.aux_data[11:10] == 2'd0) && !op_filter[3];
      coef_stage[0].op     <= op.aux_data[11:10];
      coef_stage[0].filter <= op_filter;
      coef_stage[0].band   <= op.aux_data[5:0];
      case (op.aux_data[11:10])
        2'd0: begin
          coef_stage[0].data <= lib_sample;
        end
        2'd1: begin
          if (op_filter[3]) begin
            coef_stage[0].data <= {10'd0, osp_exponent[6*op_filter[2:0] +: 6]};
          end else begin
            coef_stage[0].data <= {10'd0, cem_exponent[6*op_filter[2:0] +: 6]};
          end
        end
        default: coef_stage[0].data <= {7'd0, !failed, strip};
      endcase

      coef_stage_valid[1] <= coef_stage_valid[0];
      coef_stage_quant[1] <= coef_stage_quant[0];
      coef_stage[1]       <= coef_stage[0];
    end
  end

  always_comb begin
    coef_entry = coef_stage[1];
    if (coef_stage_quant[1]) begin
      coef_entry.data = quant_value;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CoefDepth; k++) begin
        coef_queue[k] <= '0;
      end
      coef_count <= '0;
    end else begin
      if (coef_pop) begin
        for (int k = 0; k < CoefDepth - 1; k++) begin
          coef_queue[k] <= coef_queue[k+1];
        end
      end
      if (coef_push) begin
        coef_queue[coef_slot[0]] <= coef_entry;
      end
      coef_count <= coef_count - {2'd0, coef_pop} + {2'd0, coef_push};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_n) begin
      assert (!coef_push || (coef_slot < 3'(CoefDepth)));
    end
  end

  logic coef_valid_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid_q <= 1'b0;
    end else begin
      coef_valid_q <= (coef_count - {2'd0, coef_pop} + {2'd0, coef_push}) != 3'd0;
    end
  end

  assign coef_valid  = coef_valid_q;
  assign coef_op     = coef_queue[0].op;
  assign coef_filter = coef_queue[0].filter;
  assign coef_band   = coef_queue[0].band;
  assign coef_data   = coef_queue[0].data;

  // =========================================================================
  // Quantization exponent
  // =========================================================================

  logic [7:0]  max_exp;
  logic signed [9:0] quant_e;
  logic        quant_bad;
  logic [5:0]  quant_e_final;

  assign max_exp = max_magnitude[30:23];

  always_comb begin
    quant_e = 10'sd141 - $signed({2'b00, max_exp});
    if (max_magnitude[22:8] == 15'h7fff) begin
      quant_e = quant_e - 10'sd1;
    end
    quant_bad     = (max_exp == 8'd0) || (max_exp == 8'd255) || (quant_e < 10'sd0);
    quant_e_final = (quant_e > 10'sd63) ? 6'd63 : quant_e[5:0];
  end

  // =========================================================================
  // Threshold and the positive-normal test
  // =========================================================================

  logic [30:0] threshold_first;
  logic        divisor_ok;

  assign threshold_first = (best_value[30:23] <= 8'd20) ? 31'd0
                         : {best_value[30:23] - 8'd20, best_value[22:0]};
  assign divisor_ok      = !recip_d[31] && (recip_d[30:23] != 8'd0) && (recip_d[30:23] != 8'd255);

  // =========================================================================
  // Notice
  // =========================================================================

  logic [1:0]  notice_beat;
  logic        notice_valid_q;
  logic        notice_last_q;
  logic [31:0] notice_data_q;
  logic [15:0] zeroed_flags;

  assign zeroed_flags = {osp_zeroed, failed ? 8'hff : cem_zeroed};

  // =========================================================================
  // Sequencer
  // =========================================================================

  logic [5:0]  round_last;
  logic        round_end;
  logic        elimination_end;

  always_comb begin
    case (state)
      ST_OSP_Y: round_last = {2'b00, background_count} - 6'd1;
      ST_OSP_P: round_last = {2'b00, background_count};
      default:  round_last = 6'd59;
    endcase
  end

  assign round_end = (slot == 3'd7) && (round == round_last);
  // Elimination ends at a pivot magnitude at or below the threshold. In
  // step 0 the threshold is the pivot itself scaled by 2^-20 (or zero),
  // which only a zero pivot reaches, so that step tests for zero. The
  // compare then starts at the registers in parallel with the step decode,
  // not behind the threshold's subtraction and select, which set the worst
  // placed path into band_lost after finding P4 (run r18). The identity
  // holds for every input (SAT miter, run record r18).
  logic below_threshold;

  assign below_threshold = (step == 6'd0) ? (best_value[30:0] == 31'd0)
                                          : (best_value[30:0] <= threshold);
  assign elimination_end = (step == order) || !best_valid || below_threshold;

  function automatic logic [7:0] below(input logic [5:0] count);
    logic [7:0] mask;
    for (int k = 0; k < 8; k++) begin
      mask[k] = (k < count);
    end
    return mask;
  endfunction

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= ST_IDLE;
      wait_next        <= ST_IDLE;
      hold_next        <= ST_IDLE;
      wait_count       <= '0;
      cycle            <= '0;
      group            <= '0;
      outer            <= '0;
      round            <= '0;
      slot             <= '0;
      filter           <= '0;
      gram_mode        <= 1'b0;
      order            <= '0;
      step             <= '0;
      pivot            <= '0;
      pivoted          <= '0;
      band_lost        <= '0;
      gram_lost        <= '0;
      threshold        <= '0;
      best_valid       <= 1'b0;
      best_value       <= '0;
      best_index       <= '0;
      osp_mode         <= 1'b0;
      max_magnitude    <= '0;
      cem_zeroed       <= '0;
      cem_exponent     <= '0;
      osp_zeroed       <= '0;
      osp_exponent     <= '0;
      osp_valid        <= 1'b0;
      background_count <= '0;
      strip            <= '0;
      version_used     <= '0;
      failed           <= 1'b0;
      osp_formed       <= 1'b0;
      recip_d          <= '0;
      recip_x          <= '0;
      for (int k = 0; k < 4; k++) begin
        multiplier[k] <= '0;
      end
      deferred_valid   <= 1'b0;
      deferred_bank    <= '0;
      deferred_addr    <= '0;
      deferred_half    <= 1'b0;
      lib_hold_req     <= 1'b0;
      busy             <= 1'b0;
      notice_beat      <= '0;
      notice_valid_q   <= 1'b0;
      notice_last_q    <= 1'b0;
      notice_data_q    <= '0;
    end else begin

      busy           <= (state != ST_IDLE);
      deferred_valid <= 1'b0;

      // Operand-stage loads
      case (op.aux)
        X_F01: begin
          multiplier[0] <= piv_rdata[31:0];
          multiplier[1] <= piv_rdata[63:32];
        end
        X_F23: begin
          multiplier[2] <= piv_rdata[31:0];
          multiplier[3] <= piv_rdata[63:32];
        end
        X_LOAD_D: begin
          recip_d <= piv_value;
        end
        default: begin
        end
      endcase

      // Result-stage updates
      if (res.kind == W_RX) begin
        recip_x <= fma_result;
      end
      if (best_take) begin
        best_valid <= 1'b1;
        best_value <= candidate_value;
        best_index <= candidate_index;
      end
      if (res.track && (fma_result[30:0] > max_magnitude)) begin
        max_magnitude <= fma_result[30:0];
      end

      case (state)

        // -------------------------------------------------------------------
        // Drain
        // -------------------------------------------------------------------
        ST_IDLE: begin
          if (drain_valid) begin
            state         <= ST_DRAIN;
            best_valid    <= 1'b0;
            pivoted       <= '0;
            band_lost     <= '0;
            step          <= '0;
            order         <= 6'd60;
            gram_mode     <= 1'b0;
            failed        <= 1'b0;
            osp_formed    <= 1'b0;
          end
        end

        ST_DRAIN: begin
          if (drain_push) begin
            strip <= drain_strip;
          end
          if (drain_take) begin

            // A value and its mirror in one bank: the mirror is written in
            // the next cycle, beside the next entry's writes.
            if (drain_clash) begin
              deferred_valid <= 1'b1;
              deferred_bank  <= drain_bank_col;
              deferred_addr  <= drain_word_col;
              deferred_half  <= entry_row[0];
            end
            if (entry_last) begin
              state      <= ST_WAIT;
              wait_count <= 4'd2;
              wait_next  <= ST_GJ_PIVOT;
            end
          end
        end

        ST_WAIT: begin
          if (wait_count == 4'd0) begin
            state <= wait_next;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
          cycle <= '0;
          group <= '0;
          round <= '0;
          slot  <= '0;
        end

        // -------------------------------------------------------------------
        // Pivot choice and step sequence
        // -------------------------------------------------------------------
        ST_GJ_PIVOT: begin
          if (step == 6'd0) begin
            threshold <= threshold_first;
          end
          if (!elimination_end) begin
            pivot               <= best_index;
            pivoted[best_index] <= 1'b1;
            recip_d             <= best_value;
            step                <= step + 6'd1;
            cycle               <= '0;
            state               <= ST_GJ_PREP;
          end else begin
            if (step != order) begin
              if (gram_mode) begin
                gram_lost <= ~pivoted[7:0] & below(order);
              end else begin
                band_lost <= ~pivoted;
              end
            end
            if (gram_mode) begin
              filter <= '0;
              state  <= ST_OSP_V;
            end else if ((step == 6'd0) && (order != 6'd0)) begin
              failed <= 1'b1;
              state  <= ST_OSP_CHECK;
            end else begin
              outer     <= '0;
              state     <= ST_HOLD;
              hold_next <= ST_CEM_U;
            end
          end
        end

        ST_GJ_PREP: begin
          cycle <= cycle + 8'd1;
          if (cycle == RowStart + {1'b0, words, 1'b0} + 8'd8) begin
            cycle      <= '0;
            group      <= '0;
            best_valid <= 1'b0;
            state      <= ST_GJ_STREAM;
          end
        end

        ST_GJ_STREAM: begin
          cycle <= cycle + 8'd1;
          if (cycle == {words[4:0], 3'b000} + 8'd2) begin
            cycle <= '0;
            group <= group + 4'd1;
            if ({2'b00, group} == groups - 6'd1) begin
              state      <= ST_WAIT;
              wait_count <= FlushWait;
              wait_next  <= ST_GJ_PIVOT;
            end
          end
        end

        // -------------------------------------------------------------------
        // Library hold
        // -------------------------------------------------------------------
        ST_HOLD,
        ST_OUT_HOLD: begin
          lib_hold_req <= 1'b1;
          if (lib_hold_gnt && lib_hold_req) begin
            state <= hold_next;
            if (state == ST_HOLD) begin
              version_used <= lib_version;
            end
          end
        end

        // -------------------------------------------------------------------
        // Interleaved dot products
        // -------------------------------------------------------------------
        ST_CEM_U: begin
          slot <= slot + 3'd1;
          if (round_end) begin
            round <= '0;
            outer <= outer + 6'd1;
            if (outer == 6'd59) begin
              state      <= ST_WAIT;
              wait_count <= FlushWait;
              wait_next  <= ST_CEM_S;
            end
          end else if (slot == 3'd7) begin
            round <= round + 6'd1;
          end
        end

        ST_CEM_S,
        ST_OSP_V,
        ST_OSP_Y,
        ST_OSP_N: begin
          slot <= slot + 3'd1;
          if (slot == 3'd7) begin
            round <= round + 6'd1;
          end
          if (round_end) begin
            state      <= ST_WAIT;
            wait_count <= FlushWait;
            outer      <= '0;
            case (state)
              ST_CEM_S: begin
                wait_next <= ST_FLT_LOAD;
                filter    <= '0;
                osp_mode  <= 1'b0;
              end
              ST_OSP_V: wait_next <= ST_OSP_Y;
              ST_OSP_Y: wait_next <= ST_OSP_P;
              default: begin
                wait_next <= ST_FLT_LOAD;
                filter    <= '0;
                osp_mode  <= 1'b1;
              end
            endcase
          end
        end

        ST_OSP_GRAM: begin
          slot <= slot + 3'd1;
          if (slot == 3'd7) begin
            round <= round + 6'd1;
          end
          if (round_end) begin
            outer      <= outer + 6'd1;
            state      <= ST_WAIT;
            wait_count <= FlushWait;
            if (outer[3:0] == background_count - 4'd1) begin
              wait_next <= ST_GJ_PIVOT;
              gram_mode <= 1'b1;
              order     <= {2'b00, background_count};
              step      <= '0;
            end else begin
              wait_next <= ST_OSP_GRAM;
            end
          end
        end

        ST_OSP_P: begin
          slot <= slot + 3'd1;
          if (round_end) begin
            round <= '0;
            outer <= outer + 6'd1;
            if (outer == 6'd7) begin
              outer      <= '0;
              state      <= ST_WAIT;
              wait_count <= FlushWait;
              filter     <= filter + 4'd1;
              if (filter == 4'd7) begin
                wait_next <= ST_OSP_N;
              end else if (background_count == 4'd0) begin
                wait_next <= ST_OSP_P;
              end else begin
                wait_next <= ST_OSP_V;
              end
            end
          end else if (slot == 3'd7) begin
            round <= round + 6'd1;
          end
        end

        // -------------------------------------------------------------------
        // Filter scaling
        // -------------------------------------------------------------------
        ST_FLT_LOAD: begin
          state      <= ST_WAIT;
          wait_count <= 4'd3;
          wait_next  <= ST_FLT_CHECK;
        end

        ST_FLT_CHECK: begin
          cycle <= '0;
          if (divisor_ok) begin
            state <= ST_FLT_RECIP;
          end else begin
            state <= ST_FLT_EXP;
          end
          max_magnitude <= '0;
        end

        ST_FLT_RECIP: begin
          cycle <= cycle + 8'd1;
          if (cycle == 8'd24) begin
            round <= '0;
            state <= ST_FLT_SCALE;
          end
        end

        ST_FLT_SCALE: begin
          round <= round + 6'd1;
          if (round == 6'd59) begin
            state      <= ST_WAIT;
            wait_count <= FlushWait;
            wait_next  <= ST_FLT_EXP;
          end
        end

        ST_FLT_EXP: begin
          if (osp_mode) begin
            osp_zeroed[filter[2:0]]           <= !divisor_ok || quant_bad;
            for (int f = 0; f < 8; f++) begin
              if (filter[2:0] == 3'(f)) begin
                osp_exponent[6*f +: 6] <= (!divisor_ok || quant_bad) ? 6'd0 : quant_e_final;
              end
            end
          end else begin
            cem_zeroed[filter[2:0]]           <= !divisor_ok || quant_bad;
            for (int f = 0; f < 8; f++) begin
              if (filter[2:0] == 3'(f)) begin
                cem_exponent[6*f +: 6] <= (!divisor_ok || quant_bad) ? 6'd0 : quant_e_final;
              end
            end
          end
          filter <= filter + 4'd1;
          if (filter == 4'd7) begin
            state <= osp_mode ? ST_OSP_STORE : ST_OSP_CHECK;
            filter <= '0;
            round  <= '0;
          end else begin
            state <= ST_FLT_LOAD;
          end
        end

        // -------------------------------------------------------------------
        // OSP formation
        // -------------------------------------------------------------------
        ST_OSP_CHECK: begin
          if (!osp_valid || lib_changed) begin
            if (lib_hold_req) begin
              state <= ST_OSP_START;
            end else begin
              state     <= ST_HOLD;
              hold_next <= ST_OSP_START;
            end
          end else begin
            if (!lib_hold_req) begin
              version_used <= lib_version;
            end
            state <= ST_RELEASE;
          end
        end

        ST_OSP_START: begin
          background_count <= bg_count;
          version_used     <= lib_version;
          osp_formed       <= 1'b1;
          outer            <= '0;
          round            <= '0;
          slot             <= '0;
          filter           <= '0;
          pivoted          <= '0;
          gram_lost        <= '0;
          best_valid       <= 1'b0;
          gram_mode        <= 1'b0;
          state            <= (bg_count == 4'd0) ? ST_OSP_P : ST_OSP_COPY;
        end

        ST_OSP_COPY: begin
          round <= round + 6'd1;
          if (round == 6'd59) begin
            round <= '0;
            outer <= outer + 6'd1;
            if (outer[3:0] == background_count - 4'd1) begin
              outer      <= '0;
              state      <= ST_WAIT;
              wait_count <= FlushWait;
              wait_next  <= ST_OSP_GRAM;
            end
          end
        end

        ST_OSP_STORE: begin
          round <= round + 6'd1;
          if (round == 6'd59) begin
            round  <= '0;
            filter <= filter + 4'd1;
            if (filter == 4'd7) begin
              state      <= ST_WAIT;
              wait_count <= FlushWait;
              wait_next  <= ST_OSP_DONE;
            end
          end
        end

        ST_OSP_DONE: begin
          osp_valid <= 1'b1;
          state     <= ST_RELEASE;
        end

        // -------------------------------------------------------------------
        // Release and wait for scoring
        // -------------------------------------------------------------------
        ST_RELEASE: begin
          lib_hold_req <= 1'b0;
          state        <= ST_WAIT_SCORE;
        end

        ST_WAIT_SCORE: begin
          if (score_started && (score_strip == next_strip)) begin
            filter <= '0;
            round  <= '0;
            state  <= failed ? ST_OUT_COMMIT : ST_OUT_CEM;
          end
        end

        // -------------------------------------------------------------------
        // Coefficient writes
        // -------------------------------------------------------------------
        ST_OUT_CEM: begin
          if (coef_credit) begin
            round <= round + 6'd1;
            if (round == 6'd59) begin
              round  <= '0;
              filter <= filter + 4'd1;
              if (filter == 4'd7) begin
                filter    <= '0;
                state     <= ST_OUT_FLUSH;
                hold_next <= ST_OUT_OSP;
              end
            end
          end
        end

        ST_OUT_OSP: begin
          if (coef_credit) begin
            round <= round + 6'd1;
            if (round == 6'd59) begin
              round  <= '0;
              filter <= filter + 4'd1;
              if (filter == 4'd7) begin
                filter       <= '0;
                state        <= ST_OUT_EXP;
              end
            end
          end
        end

        ST_OUT_EXP: begin
          if (coef_credit) begin
            filter <= filter + 4'd1;
            if (filter == 4'd15) begin
              state <= ST_OUT_COMMIT;
            end
          end
        end

        // The last reads of the OSP copy are done by now.
        ST_OUT_COMMIT: begin
          lib_hold_req <= 1'b0;
          if (coef_credit) begin
            state     <= ST_OUT_FLUSH;
            hold_next <= ST_NOTICE;
          end
        end

        ST_OUT_FLUSH: begin
          if ((coef_count == 3'd0) && (coef_inflight == 3'd0)) begin
            if (hold_next == ST_NOTICE) begin
              state          <= ST_NOTICE;
              notice_beat    <= '0;
              notice_valid_q <= 1'b1;
              notice_data_q  <= {4'd3, 4'd3, strip, version_used, 5'd0, osp_formed, failed, !failed};
            end else begin
              state <= ST_OUT_HOLD;
            end
          end
        end

        // -------------------------------------------------------------------
        // Notice
        // -------------------------------------------------------------------
        ST_NOTICE: begin
          if (notice_ready) begin
            notice_beat <= notice_beat + 2'd1;
            case (notice_beat)
              2'd0:    notice_data_q <= band_lost[31:0];
              2'd1:    notice_data_q <= {4'd0, band_lost[59:32]};
              2'd2: begin
                notice_data_q <= {16'd0, zeroed_flags};
                notice_last_q <= 1'b1;
              end
              default: begin
                notice_valid_q <= 1'b0;
                notice_last_q  <= 1'b0;
                state          <= ST_IDLE;
              end
            endcase
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // The library is held from here to the end of formation, so no change
  // can arrive between this clear and the filters' copy.
  assign osp_forming = (state == ST_OSP_START);

  assign drain_ready  = drain_ready_q;
  assign notice_valid = notice_valid_q;
  assign notice_data  = notice_data_q;
  assign notice_last  = notice_last_q;

endmodule
