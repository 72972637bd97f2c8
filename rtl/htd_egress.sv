// ===========================================================================
// htd_egress.sv  output stream arbiter
// ===========================================================================

module htd_egress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hold,
  output logic        idle,

  input  logic        score_valid,
  output logic        score_ready,
  input  logic [31:0] score_data,
  input  logic        score_last,

  input  logic        reply_valid,
  output logic        reply_ready,
  input  logic [31:0] reply_data,
  input  logic        reply_last,

  input  logic        notice_valid,
  output logic        notice_ready,
  input  logic [31:0] notice_data,
  input  logic        notice_last,

  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready
);

  localparam logic [1:0] SOURCE_NONE   = 2'd0;
  localparam logic [1:0] SOURCE_NOTICE = 2'd1;
  localparam logic [1:0] SOURCE_REPLY  = 2'd2;
  localparam logic [1:0] SOURCE_SCORE  = 2'd3;

  // -------------------------------------------------------------------------
  // Signals
  // -------------------------------------------------------------------------

  logic [1:0]  source;
  logic [1:0]  source_next;
  logic        take;
  logic        take_last;
  logic [31:0] take_data;
  logic        pop;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        space_next;
  logic [31:0] skid_data;
  logic        skid_last;

  // -------------------------------------------------------------------------
  // Source selection
  // -------------------------------------------------------------------------

  // A source is chosen only between packets, and a new packet is not
  // started while the MBIST hold is asserted.
  always_comb begin
    take      = 1'b0;
    take_last = 1'b0;
    take_data = score_data;
    case (source)
      SOURCE_NOTICE: begin
        take      = notice_valid & notice_ready;
        take_last = notice_last;
        take_data = notice_data;
      end
      SOURCE_REPLY: begin
        take      = reply_valid & reply_ready;
        take_last = reply_last;
        take_data = reply_data;
      end
      SOURCE_SCORE: begin
        take      = score_valid & score_ready;
        take_last = score_last;
        take_data = score_data;
      end
      default: begin
        take = 1'b0;
      end
    endcase
  end

  always_comb begin
    source_next = source;
    if (source == SOURCE_NONE) begin
      if (hold) begin
        source_next = SOURCE_NONE;
      end else if (notice_valid) begin
        source_next = SOURCE_NOTICE;
      end else if (reply_valid) begin
        source_next = SOURCE_REPLY;
      end else if (score_valid) begin
        source_next = SOURCE_SCORE;
      end
    end else if (take & take_last) begin
      source_next = SOURCE_NONE;
    end
  end

  // -------------------------------------------------------------------------
  // Output queue
  // -------------------------------------------------------------------------

  // Two entries, so that the ready flops never depend on out_ready in the
  // same cycle. The head entry is the output register itself.
  assign pop        = out_valid & out_ready;
  assign count_next = count + 2'(take) - 2'(pop);
  assign space_next = count_next != 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source       <= SOURCE_NONE;
      count        <= '0;
      out_valid    <= 1'b0;
      out_data     <= '0;
      out_last     <= 1'b0;
      skid_data    <= '0;
      skid_last    <= 1'b0;
      notice_ready <= 1'b0;
      reply_ready  <= 1'b0;
      score_ready  <= 1'b0;
      idle         <= 1'b1;
    end else begin
      source <= source_next;
      count  <= count_next;

      // Head and skid entries
      if (pop | ~out_valid) begin
        if (count == 2'd2) begin
          out_data  <= skid_data;
          out_last  <= skid_last;
          out_valid <= 1'b1;
        end else begin
          out_data  <= take_data;
          out_last  <= take_last;
          out_valid <= take;
        end
      end
      if (take & ~((count == 2'd0) | ((count == 2'd1) & pop))) begin
        skid_data <= take_data;
        skid_last <= take_last;
      end

      notice_ready <= space_next & (source_next == SOURCE_NOTICE);
      reply_ready  <= space_next & (source_next == SOURCE_REPLY);
      score_ready  <= space_next & (source_next == SOURCE_SCORE);
      idle         <= (source_next == SOURCE_NONE) & (count_next == 2'd0);
    end
  end

endmodule
