// ===========================================================================
// htd_corr.sv  pair correlation into 48-bit accumulators, strip drain
// ===========================================================================

module htd_corr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  output logic         gclk,

  input  logic         corr_pair_valid,
  input  logic [1:0]   corr_pair_slot,
  input  logic [13:0]  corr_pair_tag,
  output logic         corr_pair_release,

  output logic         rd_req,
  output logic [7:0]   rd_addr,
  input  logic         rd_gnt,
  input  logic [31:0]  stage_rdata,

  output logic         init_busy,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [5:0]   drain_row,
  output logic [5:0]   drain_col,
  output logic [31:0]  drain_value,
  output logic [7:0]   drain_strip,
  output logic         drain_last,

  output logic [3:0]   mem_en,
  output logic [3:0]   mem_we,
  output logic [35:0]  mem_addr,
  output logic [255:0] mem_wdata,
  output logic [255:0] mem_wmask,
  input  logic [255:0] mem_rdata
);

  localparam int LANES       = 4;
  localparam int BANDS       = 60;
  localparam int ENTRIES     = BANDS * (BANDS + 1) / 2;
  localparam int WORD_FIFO   = 4;
  localparam int OUT_FIFO    = 8;

  // =========================================================================
  // Clock gate
  // =========================================================================

  logic gate_en_q;
  logic gate_en_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= gate_en_d;
    end
  end

  htd_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // =========================================================================
  // Initialization pass
  // =========================================================================

  logic [8:0] init_addr;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_addr <= '0;
    end else if (init_busy) begin
      init_addr <= init_addr + 9'd1;
      if (init_addr == 9'd511) begin
        init_busy <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Column reads from STAGE
  // =========================================================================

  logic        read_active;
  logic [1:0]  read_slot;
  logic [13:0] read_tag;
  logic [6:0]  read_word;
  logic [2:0]  reserved;
  logic        granted;
  logic        read_start;
  logic        read_more;
  logic        word_pop;

  assign granted    = rd_req && rd_gnt;
  assign read_start = !read_active && corr_pair_valid && !corr_pair_release && !init_busy;
  assign read_more  = read_active && (read_word < 7'(BANDS)) && (reserved < 3'(WORD_FIFO) || word_pop)
                      && (!rd_req || granted);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_active       <= 1'b0;
      read_slot         <= '0;
      read_tag          <= '0;
      read_word         <= '0;
      reserved          <= '0;
      rd_req            <= 1'b0;
      rd_addr           <= '0;
      corr_pair_release <= 1'b0;
    end else begin
      corr_pair_release <= 1'b0;

      if (read_start) begin
        read_active <= 1'b1;
        read_slot   <= corr_pair_slot;
        read_tag    <= corr_pair_tag;
        read_word   <= '0;
      end

      if (read_more) begin
        rd_req    <= 1'b1;
        rd_addr   <= {read_slot, read_word[5:0]};
        read_word <= read_word + 7'd1;
      end else if (granted) begin
        rd_req <= 1'b0;
      end

      // The slot is free for reuse once its last word is granted.
      if (granted && read_word == 7'(BANDS)) begin
        read_active       <= 1'b0;
        corr_pair_release <= 1'b1;
      end

      reserved <= reserved + 3'(read_more) - 3'(word_pop);
    end
  end

  // Zero flags travel with each read to its data, two cycles later.
  logic [1:0] fetch_valid;
  logic [1:0] fetch_first;
  logic [1:0] fetch_zero_a;
  logic [1:0] fetch_zero_b;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= '0;
      fetch_first  <= '0;
      fetch_zero_a <= '0;
      fetch_zero_b <= '0;
    end else begin
      fetch_valid  <= {fetch_valid[0], granted};
      fetch_first  <= {fetch_first[0], rd_addr[5:0] == 6'd0};
      fetch_zero_a <= {fetch_zero_a[0], read_tag[3]};
      fetch_zero_b <= {fetch_zero_b[0], read_tag[2]};
    end
  end

  // -------------------------------------------------------------------------
  // Column word queue
  // -------------------------------------------------------------------------

  logic [32:0] word_queue [WORD_FIFO];
  logic [1:0]  word_write;
  logic [1:0]  word_read;
  logic [2:0]  word_count;
  logic [32:0] word_head;
  logic        word_ready;

  assign word_head  = word_queue[word_read];
  assign word_ready = (word_count != 3'd0);

  always_ff @(posedge gclk) begin
    if (fetch_valid[1]) begin
      word_queue[word_write] <= {fetch_first[1],
                                 fetch_zero_b[1] ? 16'd0 : stage_rdata[31:16],
                                 fetch_zero_a[1] ? 16'd0 : stage_rdata[15:0]};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      word_write <= '0;
      word_read  <= '0;
      word_count <= '0;
    end else begin
      if (fetch_valid[1]) begin
        word_write <= word_write + 2'd1;
      end
      if (word_pop) begin
        word_read <= word_read + 2'd1;
      end
      word_count <= word_count + 3'(fetch_valid[1]) - 3'(word_pop);
    end
  end

  // =========================================================================
  // Column schedule
  // =========================================================================

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    WAIT,
    FLUSH,
    DRAIN
  } schedule_t;

  schedule_t   state;
  schedule_t   state_n;
  logic        phase;
  logic [5:0]  column;
  logic [3:0]  slot;
  logic [31:0] column_word;
  logic        column_fresh;
  logic        issue;
  logic        pair_last;
  logic [7:0]  pair_strip;

  logic        column_end;
  logic        pair_start;
  logic        next_column;
  logic        lanes_busy;
  logic        drain_start;
  logic        drain_done;
  logic        output_clear;

  assign column_end  = (state == RUN) && phase && (slot == 4'(column / LANES));

  // Pair start and column advance happen on phase-1 cycles, so that every
  // issue falls on phase 0 and every accumulator write on phase 1.
  assign pair_start  = phase && word_ready && word_head[32]
                       && ((state == IDLE) || (column_end && column == 6'(BANDS - 1) && !pair_last));
  assign next_column = phase && word_ready && !word_head[32]
                       && ((state == WAIT) || (column_end && column != 6'(BANDS - 1)));
  assign word_pop    = pair_start || next_column;

  assign drain_start = (state == FLUSH) && !lanes_busy && output_clear;

  always_comb begin
    state_n = state;
    case (state)
      IDLE: begin
        if (pair_start) begin
          state_n = RUN;
        end
      end
      RUN: begin
        if (column_end && column == 6'(BANDS - 1)) begin
          if (pair_last) begin
            state_n = FLUSH;
          end else if (!pair_start) begin
            state_n = IDLE;
          end
        end else if (column_end && !next_column) begin
          state_n = WAIT;
        end
      end
      WAIT: begin
        if (next_column) begin
          state_n = RUN;
        end
      end
      FLUSH: begin
        if (drain_start) begin
          state_n = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_done) begin
          state_n = IDLE;
        end
      end
      default: begin
        state_n = IDLE;
      end
    endcase
  end

  // The lanes see only registered schedule signals, because they sit under
  // macros spread along the whole band.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      phase        <= 1'b0;
      column       <= '0;
      slot         <= '0;
      column_word  <= '0;
      column_fresh <= 1'b0;
      issue        <= 1'b0;
      pair_last    <= 1'b0;
      pair_strip   <= '0;
    end else begin
      state        <= state_n;
      phase        <= !phase;
      issue        <= (state_n == RUN) && phase;
      column_fresh <= word_pop;

      if (word_pop) begin
        column      <= pair_start ? 6'd0 : column + 6'd1;
        slot        <= '0;
        column_word <= word_head[31:0];
      end else if ((state == RUN) && phase && !column_end) begin
        slot <= slot + 4'd1;
      end

      if (pair_start) begin
        pair_last  <= read_tag[12];
        pair_strip <= read_tag[11:4];
      end
    end
  end

  // =========================================================================
  // Drain schedule
  // =========================================================================

  // Lanes are served in strict rotation, so a lane never reads in the cycle
  // where it writes back the zero of its previous entry.
  logic [1:0]       turn;
  logic [5:0]       lane_row    [LANES];
  logic [5:0]       lane_column [LANES];
  logic [LANES-1:0] lane_done;
  logic [10:0]      drain_count;
  logic [3:0]       pending;
  logic             credit;
  logic             drain_issue;
  logic [LANES-1:0] drain_read;
  logic             out_load;

  assign credit      = (pending < 4'(OUT_FIFO));
  assign drain_issue = (state == DRAIN) && credit && !lane_done[turn];
  assign drain_done  = (state == DRAIN) && (&lane_done);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drain_read <= '0;
    end else begin
      drain_read       <= '0;
      drain_read[turn] <= drain_issue;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      turn        <= '0;
      lane_done   <= '0;
      drain_count <= '0;
      drain_strip <= '0;
      for (int l = 0; l < LANES; l++) begin
        lane_row[l]    <= 6'(l);
        lane_column[l] <= 6'(l);
      end
    end else if (drain_start) begin
      turn        <= '0;
      lane_done   <= '0;
      drain_count <= '0;
      drain_strip <= pair_strip;
      for (int l = 0; l < LANES; l++) begin
        lane_row[l]    <= 6'(l);
        lane_column[l] <= 6'(l);
      end
    end else if ((state == DRAIN) && credit) begin
      turn <= turn + 2'd1;
      if (drain_issue) begin
        drain_count <= drain_count + 11'd1;
        if (lane_row[turn] + 6'(LANES) > lane_column[turn]) begin
          lane_row[turn]    <= 6'(turn);
          lane_column[turn] <= lane_column[turn] + 6'd1;
          if (lane_column[turn] == 6'(BANDS - 1)) begin
            lane_done[turn] <= 1'b1;
          end
        end else begin
          lane_row[turn] <= lane_row[turn] + 6'(LANES);
        end
      end
    end
  end

  // =========================================================================
  // Lanes
  // =========================================================================

  logic [LANES-1:0] lane_busy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    htd_corr_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk               (gclk),
      .rst_n             (rst_n),
      .init_en      (init_busy),
      .init_addr    (init_addr),
      .issue        (issue),
      .slot         (slot),
      .column       (column),
      .column_word  (column_word),
      .column_fresh (column_fresh),
      .drain_read   (drain_read[l]),
      .mem_en       (mem_en[l]),
      .mem_we       (mem_we[l]),
      .mem_addr     (mem_addr[9*l +: 9]),
      .mem_wdata    (mem_wdata[64*l +: 64]),
      .mem_wmask    (mem_wmask[64*l +: 64]),
      .mem_rdata    (mem_rdata[64*l +: 64]),
      .busy         (lane_busy[l])
    );
  end

  assign lanes_busy = |lane_busy;

  // =========================================================================
  // int48 to binary32
  // =========================================================================

  // Read data arrives four cycles after the issue (strobe flop, macro,
  // capture flop), then three stages follow: capture, magnitude, and
  // normalize. Rounding is in front of the output queue. Seven cycles from
  // issue to queue keep the eight-entry queue at one value a cycle.
  logic [3:0]  issue_valid;
  logic [1:0]  issue_lane  [4];
  logic [11:0] issue_index [4];
  logic        issue_last  [4];

  logic        last_entry;

  assign last_entry = (drain_count == 11'(ENTRIES - 1));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= {issue_valid[2:0], drain_issue};
    end
  end

  always_ff @(posedge gclk) begin
    issue_lane[0]  <= turn;
    issue_index[0] <= {lane_row[turn], lane_column[turn]};
    issue_last[0]  <= last_entry;
    for (int k = 1; k < 4; k++) begin
      issue_lane[k]  <= issue_lane[k-1];
      issue_index[k] <= issue_index[k-1];
      issue_last[k]  <= issue_last[k-1];
    end
  end

  logic [2:0]         convert_valid;
  logic [11:0]        convert_index [3];
  logic               convert_last  [3];
  logic signed [47:0] capture;
  logic               magnitude_sign;
  logic [47:0]        magnitude;
  logic [5:0]         leading_zeros;
  logic               shift_sign;
  logic               shift_zero;
  logic [7:0]         shift_exponent;
  logic [47:0]        normalized;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      convert_valid <= '0;
    end else begin
      convert_valid <= {convert_valid[1:0], issue_valid[3]};
    end
  end

  always_comb begin
    leading_zeros = 6'd47;
    for (int b = 0; b < 48; b++) begin
      if (magnitude[b]) begin
        leading_zeros = 6'(47 - b);
      end
    end
  end

  always_ff @(posedge gclk) begin
    convert_index[0] <= issue_index[3];
    convert_last[0]  <= issue_last[3];
    for (int k = 1; k < 3; k++) begin
      convert_index[k] <= convert_index[k-1];
      convert_last[k]  <= convert_last[k-1];
    end

    capture <= mem_rdata[64*issue_lane[3] +: 48];

    magnitude_sign <= capture[47];
    magnitude      <= capture[47] ? 48'(-capture) : 48'(capture);

    shift_sign     <= magnitude_sign;
    shift_zero     <= (magnitude == 48'd0);
    shift_exponent <= 8'd174 - 8'(leading_zeros);
    normalized     <= magnitude << leading_zeros;
  end

  logic [23:0] significand;
  logic        round_up;
  logic [24:0] rounded;
  logic [31:0] result_value;
  logic        result_valid;

  assign significand  = normalized[47:24];
  assign round_up     = normalized[23] && ((|normalized[22:0]) || normalized[24]);
  assign rounded      = {1'b0, significand} + 25'(round_up);
  assign result_valid = convert_valid[2];

  always_comb begin
    if (shift_zero) begin
      result_value = 32'd0;
    end else if (rounded[24]) begin
      result_value = {shift_sign, shift_exponent + 8'd1, 23'd0};
    end else begin
      result_value = {shift_sign, shift_exponent, rounded[22:0]};
    end
  end

  // =========================================================================
  // Output queue
  // =========================================================================

  logic [44:0] out_queue [OUT_FIFO];
  logic [2:0]  out_write;
  logic [2:0]  out_read;
  logic [3:0]  out_count;
  logic [44:0] result_entry;
  logic        out_push;
  logic        out_from_queue;

  assign result_entry   = {convert_last[2], convert_index[2], result_value};
  assign out_load       = gate_en_q && (!drain_valid || drain_ready) && (out_count != 4'd0 || result_valid);
  assign out_from_queue = out_load && (out_count != 4'd0);
  assign out_push       = result_valid && !(out_load && out_count == 4'd0);
  assign output_clear   = (pending == 4'd0) && !drain_valid;

  always_ff @(posedge gclk) begin
    if (out_push) begin
      out_queue[out_write] <= result_entry;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_write <= '0;
      out_read  <= '0;
      out_count <= '0;
      pending   <= '0;
    end else begin
      if (out_push) begin
        out_write <= out_write + 3'd1;
      end
      if (out_from_queue) begin
        out_read <= out_read + 3'd1;
      end
      out_count <= out_count + 4'(out_push) - 4'(out_from_queue);
      pending   <= pending + 4'(drain_issue) - 4'(out_load);
    end
  end

  logic [44:0] out_entry;

  assign out_entry = out_from_queue ? out_queue[out_read] : result_entry;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drain_value <= '0;
      drain_row   <= '0;
      drain_col   <= '0;
      drain_last  <= 1'b0;
    end else if (out_load) begin
      drain_value <= out_entry[31:0];
      drain_col   <= out_entry[37:32];
      drain_row   <= out_entry[43:38];
      drain_last  <= out_entry[44];
    end
  end

  // The valid flop runs on the free clock, so that a value taken while the
  // gate is closed is not offered twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else if (out_load) begin
      drain_valid <= 1'b1;
    end else if (drain_ready) begin
      drain_valid <= 1'b0;
    end
  end

  // =========================================================================
  // Gate enable
  // =========================================================================

  logic busy;
  logic wake;

  assign busy = init_busy
             || rd_req
             || (|fetch_valid)
             || corr_pair_release
             || (read_active && read_word < 7'(BANDS) && reserved < 3'(WORD_FIFO))
             || (state == RUN)
             || (state == WAIT && word_ready)
             || (state == IDLE && word_ready)
             || (state == FLUSH && (lanes_busy || output_clear))
             || (state == DRAIN && (credit || drain_done))
             || lanes_busy
             || (|issue_valid)
             || (|convert_valid)
             || (out_count != 4'd0 && !drain_valid);

  assign wake = (corr_pair_valid && !read_active)
             || (drain_valid && drain_ready);

  assign gate_en_d = busy || wake;

endmodule
