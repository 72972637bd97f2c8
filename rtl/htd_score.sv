// ===========================================================================
// htd_score.sv  pixel scoring against the filter set in use
// ===========================================================================

module htd_score (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  output logic        gclk,

  input  logic        score_pair_valid,
  input  logic [1:0]  score_pair_slot,
  input  logic [13:0] score_pair_tag,
  output logic        score_pair_release,

  output logic        rd_req,
  output logic [7:0]  rd_addr,
  input  logic        rd_gnt,
  input  logic [31:0] stage_rdata,

  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [1:0]  coef_op,
  input  logic [3:0]  coef_filter,
  input  logic [5:0]  coef_band,
  input  logic [15:0] coef_data,

  output logic [7:0]  strip_now,
  output logic        strip_started,
  output logic [7:0]  set_in_use,
  output logic        no_set,

  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [31:0] pkt_data,
  output logic        pkt_last,

  output logic [3:0]  mem_en,
  output logic [3:0]  mem_we,
  output logic [35:0] mem_addr,
  output logic [63:0] mem_wdata,
  output logic [63:0] mem_wmask,
  input  logic [63:0] mem_rdata
);

  localparam logic [1:0] OP_COEF     = 2'd0;
  localparam logic [1:0] OP_EXPONENT = 2'd1;
  localparam logic [1:0] OP_COMMIT   = 2'd2;

  localparam int TAG_FIRST  = 13;
  localparam int TAG_ZERO_A = 3;
  localparam int TAG_ZERO_B = 2;
  localparam int TAG_PAD_A  = 1;
  localparam int TAG_PAD_B  = 0;

  localparam int RELEASE_HOLDOFF = 3;

  localparam logic [8:0] EXPONENT_BASE = 9'd480;

  // -------------------------------------------------------------------------
  // Signals
  // -------------------------------------------------------------------------

  // Clock gate
  logic         gate_open;
  logic         gate_next;
  logic         parked;
  logic         wake;
  logic [1:0]   linger;

  // Filter sets
  logic         coef_take;
  logic         active_pair;
  logic         commit_pending;
  logic         commit_written;
  logic [7:0]   commit_set;
  logic [95:0]  exponents;
  logic         exponent_load;
  logic         load_start;
  logic [1:0]   strips_seen;
  logic         strip_apply;
  logic         strip_applied;

  // Sample queue
  logic [1:0]   fifo_count;
  logic [15:0]  fifo_sample [2];
  logic         fifo_first  [2];
  logic [7:0]   fifo_strip  [2];
  logic         fifo_zero   [2];
  logic         fifo_pad    [2];
  logic         fifo_push;
  logic         fifo_pop;
  logic [15:0]  push_sample;

  // Fetch
  logic         fetch_run;
  logic [1:0]   fetch_slot;
  logic [13:0]  fetch_tag;
  logic [5:0]   fetch_band;
  logic         fetch_half;
  logic         fetch_zero;
  logic         fetch_pad;
  logic         fetch_room;
  logic         fetch_end;
  logic         fetch_parked;
  logic         read_wait;
  logic [1:0]   read_delay;
  logic [1:0]   holdoff;
  logic         push_zero;
  logic         push_read;

  // Issue
  logic [2:0]   frame;
  logic         issue_run;
  logic [5:0]   issue_band;
  logic [8:0]   issue_addr;
  logic         issue_first;
  logic         issue_last;
  logic [15:0]  issue_sample;
  logic         issue_live;
  logic         issue_exponent;
  logic         issue_parked;
  logic         band_ok;
  logic         band_start;
  logic         wait_commit;
  logic         wait_packet;
  logic         packet_blocked;
  logic         pixel_padding;
  logic         pixel_malformed;
  logic [7:0]   pixel_strip;

  // Coefficient memories
  logic         read_next;
  logic         write_next;
  logic [1:0]   write_macro;
  logic [8:0]   write_addr;
  logic [8:0]   issue_next;
  logic [15:0]  write_data;

  // Lanes
  logic         delay_valid    [3];
  logic         delay_live     [3];
  logic         delay_exponent [3];
  logic         delay_first    [3];
  logic         delay_last     [3];
  logic [2:0]   delay_filter   [3];
  logic [15:0]  delay_sample   [3];
  logic [15:0]  lane_coef      [2];
  logic         lane_valid     [2];
  logic [15:0]  lane_score     [2];
  logic         lane_busy      [2];
  logic         pipe_busy;

  // Score packet
  logic [127:0] scores [2];
  logic [2:0]   score_count;
  logic         packet_filling;
  logic         packet_load;
  logic [31:0]  packet_header;
  logic [2:0]   beat;
  logic [255:0] payload;

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------

  htd_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_open),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // The enable takes effect one edge late, so it stays open for two edges
  // after the last activity to let every pulse flop return to zero.
  // coef_ready is a copy of the enable, so a write is taken only on an edge
  // that reaches the gated logic.
  assign gate_next = ~parked | wake | (linger != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_open  <= 1'b1;
      coef_ready <= 1'b0;
      linger     <= 2'd2;
    end else begin
      gate_open  <= gate_next;
      coef_ready <= gate_next;
      if (~parked | wake) begin
        linger <= 2'd2;
      end else if (linger != 2'd0) begin
        linger <= linger - 2'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Filter-set bookkeeping
  // -------------------------------------------------------------------------

  assign coef_take = coef_valid & coef_ready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      active_pair    <= 1'b1;
      no_set         <= 1'b1;
      set_in_use     <= '0;
      commit_pending <= 1'b0;
      commit_written <= 1'b0;
      commit_set     <= '0;
      exponent_load  <= 1'b0;
      strips_seen    <= '0;
      strip_now      <= '0;
      strip_started  <= 1'b0;
    end else begin
      if (coef_take & (coef_op == OP_COMMIT)) begin
        commit_pending <= 1'b1;
        commit_written <= coef_data[8];
        commit_set     <= coef_data[7:0];
      end

      // Set change at the first pixel of a strip
      if (strip_apply) begin
        if (strips_seen == 2'd2) begin
          commit_pending <= 1'b0;
          if (commit_written) begin
            active_pair   <= ~active_pair;
            no_set        <= 1'b0;
            set_in_use    <= commit_set;
            exponent_load <= 1'b1;
          end
        end else begin
          strips_seen <= strips_seen + 2'd1;
        end
        strip_now     <= fifo_strip[0];
        strip_started <= 1'b1;
      end
      if (load_start) begin
        exponent_load <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sample fetch
  // -------------------------------------------------------------------------

  assign fetch_zero = fetch_half ? fetch_tag[TAG_ZERO_B] : fetch_tag[TAG_ZERO_A];
  assign fetch_pad  = fetch_half ? fetch_tag[TAG_PAD_B] : fetch_tag[TAG_PAD_A];
  assign fetch_room = (fifo_count == 2'd0) | ((fifo_count == 2'd1) & ~fifo_push);

  // A zero pixel needs no STAGE read, so its samples are pushed directly.
  assign push_zero = fetch_run & fetch_zero & ~rd_req & ~read_wait & (fifo_count != 2'd2);
  assign push_read = read_wait & (read_delay == 2'd0);
  assign fifo_push = push_zero | push_read;
  assign fetch_end = fifo_push & fetch_half & (fetch_band == 6'd59);

  always_comb begin
    if (push_zero) begin
      push_sample = '0;
    end else if (fetch_half) begin
      push_sample = stage_rdata[31:16];
    end else begin
      push_sample = stage_rdata[15:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_run          <= 1'b0;
      fetch_slot         <= '0;
      fetch_tag          <= '0;
      fetch_band         <= '0;
      fetch_half         <= 1'b0;
      rd_req             <= 1'b0;
      rd_addr            <= '0;
      read_wait          <= 1'b0;
      read_delay         <= '0;
      holdoff            <= '0;
      score_pair_release <= 1'b0;
    end else begin
      score_pair_release <= fetch_end;

      if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end

      // Take the next pair
      if (~fetch_run & (holdoff == 2'd0) & score_pair_valid) begin
        fetch_run  <= 1'b1;
        fetch_slot <= score_pair_slot;
        fetch_tag  <= score_pair_tag;
        fetch_band <= '0;
        fetch_half <= 1'b0;
      end

      // Request a word once the queue will have room for it
      if (fetch_run & ~fetch_zero & ~rd_req & ~read_wait & fetch_room) begin
        rd_req  <= 1'b1;
        rd_addr <= {fetch_slot, fetch_band};
      end
      if (rd_req & rd_gnt) begin
        rd_req     <= 1'b0;
        read_wait  <= 1'b1;
        read_delay <= 2'd1;
      end
      if (read_wait & (read_delay != 2'd0)) begin
        read_delay <= read_delay - 2'd1;
      end
      if (push_read) begin
        read_wait <= 1'b0;
      end

      // Step through both pixels of the pair
      if (fifo_push) begin
        if (fetch_band == 6'd59) begin
          fetch_band <= '0;
          fetch_half <= 1'b1;
        end else begin
          fetch_band <= fetch_band + 6'd1;
        end
      end
      if (fetch_end) begin
        fetch_run <= 1'b0;
        holdoff   <= 2'(RELEASE_HOLDOFF);
      end
    end
  end

  // Two-entry queue of samples with the pixel fields that issue needs at
  // band 0. Entry 0 is the head.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      for (int i = 0; i < 2; i++) begin
        fifo_sample[i] <= '0;
        fifo_first[i]  <= 1'b0;
        fifo_strip[i]  <= '0;
        fifo_zero[i]   <= 1'b0;
        fifo_pad[i]    <= 1'b0;
      end
    end else begin
      if (fifo_pop) begin
        fifo_sample[0] <= fifo_sample[1];
        fifo_first[0]  <= fifo_first[1];
        fifo_strip[0]  <= fifo_strip[1];
        fifo_zero[0]   <= fifo_zero[1];
        fifo_pad[0]    <= fifo_pad[1];
      end
      if (fifo_push) begin
        if ((fifo_count == 2'd0) | ((fifo_count == 2'd1) & fifo_pop)) begin
          fifo_sample[0] <= push_sample;
          fifo_first[0]  <= fetch_tag[TAG_FIRST] & ~fetch_half;
          fifo_strip[0]  <= fetch_tag[11:4];
          fifo_zero[0]   <= fetch_zero;
          fifo_pad[0]    <= fetch_pad;
        end else begin
          fifo_sample[1] <= push_sample;
          fifo_first[1]  <= fetch_tag[TAG_FIRST] & ~fetch_half;
          fifo_strip[1]  <= fetch_tag[11:4];
          fifo_zero[1]   <= fetch_zero;
          fifo_pad[1]    <= fetch_pad;
        end
      end
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
    end
  end

  // -------------------------------------------------------------------------
  // Coefficient issue
  // -------------------------------------------------------------------------

  // Bands start on an eight-cycle frame to keep the lane rings aligned.
  // A strip start waits for an empty pipeline, so that the set changes only
  // after the previous pixel has used its exponents.
  assign wait_commit = (strips_seen == 2'd2) & ~commit_pending;
  assign wait_packet = pkt_valid | packet_load | packet_filling;

  assign strip_apply = ~issue_run & (fifo_count != 2'd0) & (issue_band == 6'd0)
                     & fifo_first[0] & ~strip_applied & ~pipe_busy & ~wait_commit;

  assign band_ok     = (fifo_count != 2'd0) & ~exponent_load
                     & ((issue_band != 6'd0) | ~fifo_first[0] | strip_applied)
                     & ((issue_band != 6'd59) | ~wait_packet);
  assign band_start  = band_ok & (frame == 3'd7);

  // The exponents of a new set are read from words 480 to 487 of its two
  // macros in one frame before its first band.
  assign load_start  = exponent_load & ~issue_run & (frame == 3'd7);
  assign fifo_pop    = band_start;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      frame           <= '0;
      issue_run       <= 1'b0;
      issue_band      <= '0;
      issue_addr      <= '0;
      issue_first     <= 1'b0;
      issue_last      <= 1'b0;
      issue_sample    <= '0;
      issue_live      <= 1'b0;
      issue_exponent  <= 1'b0;
      strip_applied   <= 1'b0;
      pixel_padding   <= 1'b0;
      pixel_malformed <= 1'b0;
      pixel_strip     <= '0;
      packet_header   <= {4'd1, 4'd8, 24'd0};
      packet_filling  <= 1'b0;
    end else begin
      frame <= frame + 3'd1;

      if (strip_apply) begin
        strip_applied <= 1'b1;
      end

      if (load_start) begin
        issue_run      <= 1'b1;
        issue_exponent <= 1'b1;
        issue_addr     <= EXPONENT_BASE;
        issue_first    <= 1'b0;
        issue_last     <= 1'b0;
        issue_live     <= 1'b0;
      end

      if (band_start) begin
        issue_run      <= 1'b1;
        issue_exponent <= 1'b0;
        issue_addr     <= {3'b0, issue_band};
        issue_first    <= issue_band == 6'd0;
        issue_last     <= issue_band == 6'd59;
        issue_sample   <= fifo_sample[0];
        issue_live     <= ~no_set;
        if (issue_band == 6'd59) begin
          issue_band <= '0;
        end else begin
          issue_band <= issue_band + 6'd1;
        end

        // Pixel fields
        if (issue_band == 6'd0) begin
          strip_applied   <= 1'b0;
          pixel_padding   <= fifo_pad[0];
          pixel_malformed <= fifo_zero[0] & ~fifo_pad[0];
          pixel_strip     <= fifo_strip[0];
        end

        // Score packet header
        if (issue_band == 6'd59) begin
          packet_filling <= 1'b1;
          packet_header  <= {4'd1, 4'd8, (no_set ? 8'd0 : set_in_use), pixel_strip,
                             5'd0, pixel_padding, pixel_malformed, no_set};
        end
      end else if (issue_run) begin
        if (frame == 3'd7) begin
          issue_run <= 1'b0;
        end
        issue_addr <= issue_next;
      end

      if (packet_load) begin
        packet_filling <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Coefficient memories
  // -------------------------------------------------------------------------

  // Macro 2p + l is lane l of bank pair p. Reads go to the pair in use and
  // writes to the other pair, so the two never meet on one macro. Filter f
  // keeps band b at word 60f + b and its exponent at word 480 + f.
  assign read_next   = (band_start | load_start | (issue_run & (frame != 3'd7))) & ~no_set;
  assign issue_next  = issue_exponent ? issue_addr + 9'd1 : issue_addr + 9'd60;
  assign write_next  = coef_take & ((coef_op == OP_COEF) | (coef_op == OP_EXPONENT));
  assign write_macro = {~active_pair, coef_filter[3]};

  always_comb begin
    if (coef_op == OP_EXPONENT) begin
      write_addr = EXPONENT_BASE + 9'(coef_filter[2:0]);
    end else begin
      write_addr = 9'({coef_filter[2:0], 6'b0}) - 9'({coef_filter[2:0], 2'b0}) + 9'(coef_band);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en     <= '0;
      mem_we     <= '0;
      mem_addr   <= '0;
      write_data <= '0;
    end else begin
      if (write_next) begin
        write_data <= (coef_op == OP_EXPONENT) ? {10'd0, coef_data[5:0]} : coef_data;
      end
      for (int m = 0; m < 4; m++) begin
        if (write_next & (write_macro == 2'(m))) begin
          mem_en[m]            <= 1'b1;
          mem_we[m]            <= 1'b1;
          mem_addr[9 * m +: 9] <= write_addr;
        end else if (read_next & (m[1] == active_pair)) begin
          mem_en[m]            <= 1'b1;
          mem_we[m]            <= 1'b0;
          if (load_start) begin
            mem_addr[9 * m +: 9] <= EXPONENT_BASE;
          end else if (band_start) begin
            mem_addr[9 * m +: 9] <= {3'b0, issue_band};
          end else begin
            mem_addr[9 * m +: 9] <= issue_next;
          end
        end else begin
          mem_en[m] <= 1'b0;
          mem_we[m] <= 1'b0;
        end
      end
    end
  end

  assign mem_wdata = {4{write_data}};
  assign mem_wmask = '1;

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------

  // The coefficient of an issue arrives two cycles later and is registered
  // once more next to the lanes, so the issue fields travel three stages.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        delay_valid[i]    <= 1'b0;
        delay_live[i]     <= 1'b0;
        delay_exponent[i] <= 1'b0;
        delay_first[i]    <= 1'b0;
        delay_last[i]     <= 1'b0;
        delay_filter[i]   <= '0;
        delay_sample[i]   <= '0;
      end
    end else begin
      delay_valid[0]    <= issue_run;
      delay_live[0]     <= issue_live;
      delay_exponent[0] <= issue_exponent;
      delay_first[0]    <= issue_first;
      delay_last[0]     <= issue_last;
      delay_filter[0]   <= frame;
      delay_sample[0]   <= issue_sample;
      for (int i = 1; i < 3; i++) begin
        delay_valid[i]    <= delay_valid[i - 1];
        delay_live[i]     <= delay_live[i - 1];
        delay_exponent[i] <= delay_exponent[i - 1];
        delay_first[i]    <= delay_first[i - 1];
        delay_last[i]     <= delay_last[i - 1];
        delay_filter[i]   <= delay_filter[i - 1];
        delay_sample[i]   <= delay_sample[i - 1];
      end
    end
  end

  // Coefficients of the pair in use
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      lane_coef[0] <= '0;
      lane_coef[1] <= '0;
    end else if (active_pair) begin
      lane_coef[0] <= mem_rdata[47:32];
      lane_coef[1] <= mem_rdata[63:48];
    end else begin
      lane_coef[0] <= mem_rdata[15:0];
      lane_coef[1] <= mem_rdata[31:16];
    end
  end

  // Exponents of the set in use. Each field is written under its own decoded
  // enable rather than through a part-select with a variable base. Yosys
  // turns that write into a select with a negative base, and the simulator
  // places such a select at the wrong bits.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      exponents <= '0;
    end else if (delay_valid[2] & delay_exponent[2]) begin
      for (int f = 0; f < 8; f++) begin
        if (delay_filter[2] == 3'(f)) begin
          exponents[6 * f +: 6]      <= lane_coef[0][5:0];
          exponents[48 + 6 * f +: 6] <= lane_coef[1][5:0];
        end
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    htd_score_lane u_lane (
      .clk         (gclk),
      .rst_n       (rst_n),
      .in_valid    (delay_valid[2] & ~delay_exponent[2]),
      .in_live     (delay_live[2]),
      .in_first    (delay_first[2]),
      .in_last     (delay_last[2]),
      .in_filter   (delay_filter[2]),
      .in_sample   (delay_sample[2]),
      .in_coef     (lane_coef[l]),
      .exponents   (exponents[48 * l +: 48]),
      .score_valid (lane_valid[l]),
      .score       (lane_score[l]),
      .busy        (lane_busy[l])
    );
  end

  assign pipe_busy = issue_run | delay_valid[0] | delay_valid[1] | delay_valid[2]
                   | lane_busy[0] | lane_busy[1];

  // -------------------------------------------------------------------------
  // Score buffer
  // -------------------------------------------------------------------------

  // Scores shift in at the top, so after eight scores filter f of lane l
  // sits at bits 16f of that lane's half.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      scores[0]   <= '0;
      scores[1]   <= '0;
      score_count <= '0;
      packet_load <= 1'b0;
    end else begin
      packet_load <= lane_valid[0] & (score_count == 3'd7);
      if (lane_valid[0]) begin
        score_count <= score_count + 3'd1;
        scores[0]   <= {lane_score[0], scores[0][127:16]};
        scores[1]   <= {lane_score[1], scores[1][127:16]};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Packet output
  // -------------------------------------------------------------------------

  // This stage runs on the ungated clock so that a beat taken by egress is
  // seen even while the gate is closed.
  assign payload = {scores[1], scores[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      pkt_data  <= '0;
      pkt_last  <= 1'b0;
      beat      <= '0;
    end else if (packet_load) begin
      pkt_valid <= 1'b1;
      pkt_data  <= packet_header;
      pkt_last  <= 1'b0;
      beat      <= '0;
    end else if (pkt_valid & pkt_ready) begin
      if (pkt_last) begin
        pkt_valid <= 1'b0;
        pkt_last  <= 1'b0;
      end else begin
        pkt_data <= payload[32 * beat +: 32];
        pkt_last <= beat == 3'd7;
        beat     <= beat + 3'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Wake logic
  // -------------------------------------------------------------------------

  assign fetch_parked = (~fetch_run & (holdoff == 2'd0)) | (fifo_count == 2'd2);
  assign issue_parked = ~issue_run & ~strip_apply & ~band_ok & ~exponent_load;

  assign parked = fetch_parked & issue_parked & ~pipe_busy & ~rd_req & ~read_wait
                & ~packet_load & ~packet_filling & ~score_pair_release & ~(|mem_en);

  assign packet_blocked = (fifo_count != 2'd0) & (issue_band == 6'd59);

  assign wake = (~fetch_run & (holdoff == 2'd0) & score_pair_valid)
              | coef_valid
              | (packet_blocked & ~pkt_valid);

endmodule
