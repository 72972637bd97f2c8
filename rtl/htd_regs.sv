// ===========================================================================
// htd_regs.sv  configuration, status and error registers
// ===========================================================================

module htd_regs (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        wr_valid,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  output logic        wr_ready,

  input  logic        rd_valid,
  input  logic [7:0]  rd_addr,
  input  logic [7:0]  rd_tag,
  output logic        rd_ready,

  output logic        reply_valid,
  input  logic        reply_ready,
  output logic [31:0] reply_data,
  output logic        reply_last,

  output logic [10:0] line_len,
  output logic [6:0]  strip_lines,

  output logic        bg_valid,
  output logic [3:0]  bg_data,
  input  logic        bg_ready,

  input  logic [3:0]  bg_count,
  input  logic [7:0]  lib_version,
  input  logic        lib_held,
  input  logic [7:0]  set_in_use,
  input  logic        no_set,
  input  logic        inv_busy,
  input  logic        mbist_running,

  input  logic        err_packet,
  input  logic        err_align,
  input  logic        pixel_staged,

  // metal-programmable revision (htd_revision)
  input  logic [7:0]  revision
);

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_LINE_LEN    = 8'h01;
  localparam logic [7:0]  ADDR_STRIP_LINES = 8'h02;
  localparam logic [7:0]  ADDR_BG_COUNT    = 8'h03;
  localparam logic [7:0]  ADDR_STATUS      = 8'h04;
  localparam logic [7:0]  ADDR_ERR_PACKET  = 8'h05;
  localparam logic [7:0]  ADDR_ERR_ALIGN   = 8'h06;
  localparam logic [7:0]  ADDR_ERR_REG     = 8'h07;
  localparam logic [7:0]  ADDR_PIXELS      = 8'h08;

  // ID register: 0x485444 above the revision field, 0x48544401 at release
  localparam logic [23:0] ID_BASE          = 24'h48_5444;

  localparam int          QUEUE_DEPTH      = 4;

  // -------------------------------------------------------------------------
  // Signals
  // -------------------------------------------------------------------------

  logic        write_take;
  logic        write_legal;
  logic        write_refused;
  logic        write_bg;
  logic        bg_valid_next;

  logic        read_take;
  logic        read_refused;
  logic [31:0] read_value;
  logic [31:0] status;

  logic [15:0] err_packet_count;
  logic [15:0] err_align_count;
  logic [15:0] err_reg_count;
  logic [31:0] pixel_count;
  logic        clear_packet;
  logic        clear_align;
  logic        clear_reg;
  logic [16:0] err_reg_sum;

  logic [16:0] entry_header [QUEUE_DEPTH];
  logic [31:0] entry_data   [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        queue_pop;
  logic [16:0] head_header;
  logic [31:0] reply_next;

  // -------------------------------------------------------------------------
  // Writes
  // -------------------------------------------------------------------------

  assign write_take = wr_valid & wr_ready;

  always_comb begin
    write_legal = 1'b0;
    case (wr_addr)
      ADDR_LINE_LEN:    write_legal = ~wr_data[0] & (wr_data >= 32'd2) & (wr_data <= 32'd1024);
      ADDR_STRIP_LINES: write_legal = (wr_data >= 32'd1) & (wr_data <= 32'd64);
      ADDR_BG_COUNT:    write_legal = wr_data <= 32'd8;
      ADDR_ERR_PACKET,
      ADDR_ERR_ALIGN,
      ADDR_ERR_REG:     write_legal = 1'b1;
      default:          write_legal = 1'b0;
    endcase
  end

  // A write to an address outside the map is ignored without a count, since
  // only illegal values and read-only registers are refused.
  assign write_refused = write_take & ~write_legal
                       & ((wr_addr <= ADDR_BG_COUNT) | (wr_addr == ADDR_STATUS) | (wr_addr == ADDR_PIXELS));
  assign write_bg      = write_take & write_legal & (wr_addr == ADDR_BG_COUNT);
  assign clear_packet  = write_take & (wr_addr == ADDR_ERR_PACKET);
  assign clear_align   = write_take & (wr_addr == ADDR_ERR_ALIGN);
  assign clear_reg     = write_take & (wr_addr == ADDR_ERR_REG);
  assign err_reg_sum   = 17'(err_reg_count) + 17'(write_refused) + 17'(read_refused);

  // A BG_COUNT write waits for the library, and further accesses wait for
  // it, so that a later read returns the new count.
  assign bg_valid_next = write_bg | (bg_valid & ~bg_ready);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_len    <= 11'd1024;
      strip_lines <= 7'd1;
      bg_valid    <= 1'b0;
      bg_data     <= '0;
      wr_ready    <= 1'b0;
    end else begin
      if (write_take & write_legal & (wr_addr == ADDR_LINE_LEN)) begin
        line_len <= wr_data[10:0];
      end
      if (write_take & write_legal & (wr_addr == ADDR_STRIP_LINES)) begin
        strip_lines <= wr_data[6:0];
      end
      if (write_bg) begin
        bg_data <= wr_data[3:0];
      end
      bg_valid <= bg_valid_next;
      wr_ready <= ~bg_valid_next;
    end
  end

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      err_packet_count <= '0;
      err_align_count  <= '0;
      err_reg_count    <= '0;
      pixel_count      <= '0;
    end else begin
      if (clear_packet) begin
        err_packet_count <= 16'(err_packet);
      end else if (err_packet & ~(&err_packet_count)) begin
        err_packet_count <= err_packet_count + 16'd1;
      end

      if (clear_align) begin
        err_align_count <= 16'(err_align);
      end else if (err_align & ~(&err_align_count)) begin
        err_align_count <= err_align_count + 16'd1;
      end

      if (clear_reg) begin
        err_reg_count <= 16'(read_refused);
      end else if (err_reg_sum[16]) begin
        err_reg_count <= 16'hffff;
      end else begin
        err_reg_count <= err_reg_sum[15:0];
      end

      if (pixel_staged) begin
        pixel_count <= pixel_count + 32'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Reads
  // -------------------------------------------------------------------------

  assign read_take = rd_valid & rd_ready;

  assign status = {8'd0, lib_version, 4'd0, mbist_running, lib_held, inv_busy, no_set, set_in_use};

  always_comb begin
    read_refused = 1'b0;
    case (rd_addr)
      ADDR_ID:          read_value = {ID_BASE, revision};
      ADDR_LINE_LEN:    read_value = {21'd0, line_len};
      ADDR_STRIP_LINES: read_value = {25'd0, strip_lines};
      ADDR_BG_COUNT:    read_value = {28'd0, bg_count};
      ADDR_STATUS:      read_value = status;
      ADDR_ERR_PACKET:  read_value = {16'd0, err_packet_count};
      ADDR_ERR_ALIGN:   read_value = {16'd0, err_align_count};
      ADDR_ERR_REG:     read_value = {16'd0, err_reg_count};
      ADDR_PIXELS:      read_value = pixel_count;
      default: begin
        read_value   = '0;
        read_refused = read_take;
      end
    endcase
  end

  // -------------------------------------------------------------------------
  // Reply queue
  // -------------------------------------------------------------------------

  assign queue_count_next = queue_count + 3'(read_take) - 3'(queue_pop);
  assign head_header      = entry_header[queue_head];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      rd_ready    <= 1'b0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        entry_header[i] <= '0;
        entry_data[i]   <= '0;
      end
    end else begin
      if (read_take) begin
        entry_header[queue_tail] <= {rd_tag, read_refused, rd_addr};
        entry_data[queue_tail]   <= read_value;
        queue_tail               <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count_next;
      rd_ready    <= (queue_count_next != 3'(QUEUE_DEPTH)) & ~bg_valid_next;
    end
  end

  // -------------------------------------------------------------------------
  // Reply output
  // -------------------------------------------------------------------------

  // The header beat is loaded from the head entry, then its data beat. The
  // entry leaves the queue when the data beat is loaded. The next header
  // follows the data beat with no idle cycle, because the egress picks its
  // next source in that cycle and a gap would let a score packet in ahead.
  assign queue_pop  = reply_valid & reply_ready & ~reply_last;
  assign reply_next = {4'd2, 4'd1, head_header[16:9], 7'd0, head_header[8:0]};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reply_valid <= 1'b0;
      reply_data  <= '0;
      reply_last  <= 1'b0;
    end else if (~reply_valid) begin
      if (queue_count != 3'd0) begin
        reply_valid <= 1'b1;
        reply_data  <= reply_next;
        reply_last  <= 1'b0;
      end
    end else if (reply_ready) begin
      if (~reply_last) begin
        reply_data <= entry_data[queue_head];
        reply_last <= 1'b1;
      end else if (queue_count != 3'd0) begin
        reply_data <= reply_next;
        reply_last <= 1'b0;
      end else begin
        reply_valid <= 1'b0;
        reply_last  <= 1'b0;
      end
    end
  end

endmodule
