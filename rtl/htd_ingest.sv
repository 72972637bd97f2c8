// ===========================================================================
// htd_ingest.sv  input packet decoder and STAGE pair slots
// ===========================================================================

module htd_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        test_en,
  output logic        gclk,

  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        in_last,
  output logic        in_ready,

  input  logic        stop,
  output logic        mid_packet,
  input  logic        drop_resume,
  input  logic        init_busy,

  input  logic [10:0] line_len,
  input  logic [6:0]  strip_lines,

  output logic        reg_wr_valid,
  output logic [7:0]  reg_wr_addr,
  output logic [31:0] reg_wr_data,
  input  logic        reg_wr_ready,
  output logic        reg_rd_valid,
  output logic [7:0]  reg_rd_addr,
  output logic [7:0]  reg_rd_tag,
  input  logic        reg_rd_ready,

  output logic        err_packet,
  output logic        err_align,
  output logic        pixel_staged,

  output logic        lib_valid,
  output logic        lib_end,
  output logic [4:0]  lib_slot,
  output logic [5:0]  lib_band,
  output logic [15:0] lib_data,
  output logic        lib_ok,
  input  logic        lib_ready,

  output logic        corr_pair_valid,
  output logic [1:0]  corr_pair_slot,
  output logic [13:0] corr_pair_tag,
  input  logic        corr_pair_release,
  output logic        score_pair_valid,
  output logic [1:0]  score_pair_slot,
  output logic [13:0] score_pair_tag,
  input  logic        score_pair_release,

  input  logic        corr_rd_req,
  input  logic [7:0]  corr_rd_addr,
  output logic        corr_rd_gnt,
  input  logic        score_rd_req,
  input  logic [7:0]  score_rd_addr,
  output logic        score_rd_gnt,
  output logic [31:0] stage_rdata,

  output logic        stage_a_en,
  output logic [7:0]  stage_a_addr,
  output logic [31:0] stage_a_wdata,
  output logic [31:0] stage_a_wmask,
  output logic        stage_b_en,
  output logic [7:0]  stage_b_addr,
  input  logic [31:0] stage_b_rdata
);

  localparam logic [3:0] TYPE_PIXEL     = 4'd1;
  localparam logic [3:0] TYPE_REG_WRITE = 4'd2;
  localparam logic [3:0] TYPE_REG_READ  = 4'd3;
  localparam logic [3:0] TYPE_SIGNATURE = 4'd4;

  localparam logic [7:0] LENGTH_PIXEL     = 8'd15;
  localparam logic [7:0] LENGTH_REG_WRITE = 8'd1;
  localparam logic [7:0] LENGTH_REG_READ  = 8'd0;
  localparam logic [3:0] LAST_BEAT        = 4'd14;

  // =========================================================================
  // Clock gate and free-running flops
  // =========================================================================

  logic gate_en_q;
  logic gate_en_d;
  logic drop_armed;
  logic drop_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_en_q <= 1'b1;
    end else begin
      gate_en_q <= gate_en_d;
    end
  end

  // A resume pulse can arrive while the gate is closed, so it is held on
  // the free clock until the dropped packet ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_armed <= 1'b0;
    end else if (drop_resume) begin
      drop_armed <= 1'b1;
    end else if (drop_clear) begin
      drop_armed <= 1'b0;
    end
  end

  htd_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en_q),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // =========================================================================
  // State
  // =========================================================================

  typedef enum logic [2:0] {
    HEAD,
    PLACE,
    PIXEL,
    SIGNATURE,
    REG_WRITE,
    SKIP
  } packet_t;

  packet_t     state,            state_n;
  logic        packet_open,      packet_open_n;
  logic        packet_bad,       packet_bad_n;
  logic [3:0]  beat,             beat_n;
  logic        header_align,     header_align_n;
  logic        header_last,      header_last_n;
  logic [4:0]  header_slot,      header_slot_n;
  logic [7:0]  header_addr,      header_addr_n;

  logic [63:0] sample_buffer,    sample_buffer_n;
  logic [2:0]  sample_count,     sample_count_n;
  logic [1:0]  sample_index,     sample_index_n;
  logic [5:0]  sample_band,      sample_band_n;
  logic        sample_to_lib,    sample_to_lib_n;

  logic        pixel_finish,     pixel_finish_n;
  logic        pixel_zero,       pixel_zero_n;
  logic        load_end,         load_end_n;
  logic        load_ok,          load_ok_n;

  logic [9:0]  line_pos,         line_pos_n;
  logic [5:0]  line_index,       line_index_n;
  logic [7:0]  strip_number,     strip_number_n;
  logic [10:0] strip_len,        strip_len_n;
  logic [6:0]  strip_height,     strip_height_n;

  logic        half,             half_n;
  logic [2:0]  fill_ptr,         fill_ptr_n;
  logic [2:0]  corr_ptr,         corr_ptr_n;
  logic [2:0]  score_ptr,        score_ptr_n;
  logic [13:0] tag [4];
  logic [13:0] tag_n [4];

  logic        in_ready_n;
  logic        reg_wr_valid_n;
  logic [7:0]  reg_wr_addr_n;
  logic [31:0] reg_wr_data_n;
  logic        reg_rd_valid_n;
  logic [7:0]  reg_rd_addr_n;
  logic [7:0]  reg_rd_tag_n;
  logic        lib_valid_n;
  logic        lib_end_n;
  logic [4:0]  lib_slot_n;
  logic [5:0]  lib_band_n;
  logic [15:0] lib_data_n;
  logic        lib_ok_n;
  logic        err_packet_n;
  logic        err_align_n;
  logic        pixel_staged_n;
  logic        stage_a_en_n;
  logic [7:0]  stage_a_addr_n;
  logic [31:0] stage_a_wdata_n;
  logic [31:0] stage_a_wmask_n;

  // =========================================================================
  // Next state
  // =========================================================================

  logic        accept;
  logic [3:0]  header_type;
  logic [7:0]  header_length;
  logic        slot_free;
  logic        can_place;
  logic        pad_needed;
  logic        place;
  logic        strip_first;
  logic [10:0] len_now;
  logic [6:0]  height_now;
  logic        line_end;
  logic        strip_end;
  logic        complete;
  logic        complete_zero;
  logic        complete_pad;
  logic        lib_free;
  logic [15:0] sample;
  logic        drop_armed_n;

  assign accept        = in_valid && in_ready;
  assign header_type   = in_data[63:60];
  assign header_length = in_data[59:52];
  assign drop_clear    = accept && in_last && drop_armed && (state == HEAD);
  assign drop_armed_n  = drop_resume || (drop_armed && !drop_clear);

  // Half a of a slot needs the slot released by both consumers. Half b
  // always follows into the slot that half a opened.
  assign slot_free  = !(3'(fill_ptr - corr_ptr) >= 3'd4) && !(3'(fill_ptr - score_ptr) >= 3'd4);
  assign can_place  = half || slot_free;
  assign pad_needed = header_align && (line_pos != 10'd0);
  assign place      = (state == PLACE) && can_place;

  assign strip_first = (line_pos == 10'd0) && (line_index == 6'd0);
  assign len_now     = strip_first ? line_len : strip_len;
  assign height_now  = strip_first ? strip_lines : strip_height;
  assign line_end    = ({1'b0, line_pos} == len_now - 11'd1);
  assign strip_end   = line_end && ({1'b0, line_index} == height_now - 7'd1);

  assign lib_free = !lib_valid || lib_ready;
  assign sample   = sample_buffer[16*sample_index +: 16];

  always_comb begin
    state_n         = state;
    packet_open_n   = packet_open;
    packet_bad_n    = packet_bad;
    beat_n          = beat;
    header_align_n  = header_align;
    header_last_n   = header_last;
    header_slot_n   = header_slot;
    header_addr_n   = header_addr;
    sample_buffer_n = sample_buffer;
    sample_count_n  = sample_count;
    sample_index_n  = sample_index;
    sample_band_n   = sample_band;
    sample_to_lib_n = sample_to_lib;
    pixel_finish_n  = pixel_finish;
    pixel_zero_n    = pixel_zero;
    load_end_n      = load_end;
    load_ok_n       = load_ok;
    line_pos_n      = line_pos;
    line_index_n    = line_index;
    strip_number_n  = strip_number;
    strip_len_n     = strip_len;
    strip_height_n  = strip_height;
    half_n          = half;
    fill_ptr_n      = fill_ptr;
    corr_ptr_n      = corr_ptr + 3'(corr_pair_release);
    score_ptr_n     = score_ptr + 3'(score_pair_release);
    for (int s = 0; s < 4; s++) begin
      tag_n[s] = tag[s];
    end

    reg_wr_valid_n  = reg_wr_valid && !reg_wr_ready;
    reg_wr_addr_n   = reg_wr_addr;
    reg_wr_data_n   = reg_wr_data;
    reg_rd_valid_n  = reg_rd_valid && !reg_rd_ready;
    reg_rd_addr_n   = reg_rd_addr;
    reg_rd_tag_n    = reg_rd_tag;
    lib_valid_n     = lib_valid && !lib_ready;
    lib_end_n       = lib_end;
    lib_slot_n      = lib_slot;
    lib_band_n      = lib_band;
    lib_data_n      = lib_data;
    lib_ok_n        = lib_ok;
    err_packet_n    = 1'b0;
    err_align_n     = 1'b0;
    pixel_staged_n  = 1'b0;
    stage_a_en_n    = 1'b0;
    stage_a_addr_n  = stage_a_addr;
    stage_a_wdata_n = stage_a_wdata;
    stage_a_wmask_n = stage_a_wmask;
    complete        = 1'b0;
    complete_zero   = 1'b0;
    complete_pad    = 1'b0;

    // -----------------------------------------------------------------------
    // Sample buffer to STAGE or library
    // -----------------------------------------------------------------------

    if (sample_count != 3'd0 && !sample_to_lib) begin
      stage_a_en_n    = 1'b1;
      stage_a_addr_n  = {fill_ptr[1:0], sample_band};
      stage_a_wdata_n = {sample, sample};
      stage_a_wmask_n = half ? 32'hffff_0000 : 32'h0000_ffff;
      sample_count_n  = sample_count - 3'd1;
      sample_index_n  = sample_index + 2'd1;
      sample_band_n   = sample_band + 6'd1;
    end else if (sample_count != 3'd0 && lib_free) begin
      lib_valid_n    = 1'b1;
      lib_end_n      = 1'b0;
      lib_slot_n     = header_slot;
      lib_band_n     = sample_band;
      lib_data_n     = sample;
      lib_ok_n       = 1'b0;
      sample_count_n = sample_count - 3'd1;
      sample_index_n = sample_index + 2'd1;
      sample_band_n  = sample_band + 6'd1;
    end else if (sample_count == 3'd0 && load_end && lib_free) begin
      lib_valid_n = 1'b1;
      lib_end_n   = 1'b1;
      lib_slot_n  = header_slot;
      lib_ok_n    = load_ok;
      load_end_n  = 1'b0;
    end

    if (sample_count == 3'd0 && pixel_finish) begin
      complete       = 1'b1;
      complete_zero  = pixel_zero;
      pixel_finish_n = 1'b0;
    end

    // -----------------------------------------------------------------------
    // Beats
    // -----------------------------------------------------------------------

    if (accept && state == HEAD && drop_armed) begin
      packet_open_n = !in_last;
    end else if (accept) begin
      packet_open_n = !in_last;

      case (state)
        HEAD: begin
          beat_n = '0;
          case (header_type)
            TYPE_PIXEL: begin
              header_align_n = in_data[0];
              header_last_n  = in_last;
              packet_bad_n   = (header_length != LENGTH_PIXEL) || in_last;
              err_packet_n   = in_last;
              state_n        = PLACE;
            end
            TYPE_REG_WRITE: begin
              header_addr_n = in_data[7:0];
              packet_bad_n  = (header_length != LENGTH_REG_WRITE) || in_last;
              err_packet_n  = in_last;
              if (header_length == LENGTH_REG_WRITE && !in_last) begin
                state_n = REG_WRITE;
              end else if (!in_last) begin
                state_n = SKIP;
              end
            end
            TYPE_REG_READ: begin
              if (header_length == LENGTH_REG_READ && in_last) begin
                reg_rd_valid_n = 1'b1;
                reg_rd_addr_n  = in_data[7:0];
                reg_rd_tag_n   = in_data[23:16];
              end else if (in_last) begin
                err_packet_n = 1'b1;
              end else begin
                state_n = SKIP;
              end
            end
            TYPE_SIGNATURE: begin
              header_slot_n = in_data[4:0];
              if (header_length == LENGTH_PIXEL && in_data[4:0] <= 5'd23) begin
                packet_bad_n = 1'b0;
                if (in_last) begin
                  load_end_n   = 1'b1;
                  load_ok_n    = 1'b0;
                  err_packet_n = 1'b1;
                end else begin
                  state_n = SIGNATURE;
                end
              end else if (in_last) begin
                err_packet_n = 1'b1;
              end else begin
                state_n = SKIP;
              end
            end
            default: begin
              if (in_last) begin
                err_packet_n = 1'b1;
              end else begin
                state_n = SKIP;
              end
            end
          endcase
        end

        PIXEL, SIGNATURE: begin
          if (!packet_bad) begin
            sample_buffer_n = in_data;
            sample_count_n  = 3'd4;
            sample_index_n  = '0;
            sample_band_n   = {beat, 2'b00};
            sample_to_lib_n = (state == SIGNATURE);
          end
          if (in_last) begin
            err_packet_n = packet_bad || (beat != LAST_BEAT);
            state_n      = HEAD;
            if (state == PIXEL) begin
              pixel_finish_n = 1'b1;
              pixel_zero_n   = packet_bad || (beat != LAST_BEAT);
            end else begin
              load_end_n = 1'b1;
              load_ok_n  = !packet_bad && (beat == LAST_BEAT);
            end
          end else begin
            if (beat == LAST_BEAT) begin
              packet_bad_n = 1'b1;
            end
            if (beat != 4'd15) begin
              beat_n = beat + 4'd1;
            end
          end
        end

        REG_WRITE: begin
          if (in_last) begin
            reg_wr_valid_n = 1'b1;
            reg_wr_addr_n  = header_addr;
            reg_wr_data_n  = in_data[31:0];
            state_n        = HEAD;
          end else begin
            state_n = SKIP;
          end
        end

        SKIP: begin
          if (in_last) begin
            err_packet_n = 1'b1;
            state_n      = HEAD;
          end
        end

        default: begin
          state_n = HEAD;
        end
      endcase
    end

    // -----------------------------------------------------------------------
    // Pixel placement, padding first
    // -----------------------------------------------------------------------

    if (place) begin
      if (strip_first) begin
        strip_len_n    = line_len;
        strip_height_n = strip_lines;
      end
      line_pos_n = line_end ? 10'd0 : line_pos + 10'd1;
      if (line_end) begin
        line_index_n = strip_end ? 6'd0 : line_index + 6'd1;
      end
      if (strip_end) begin
        strip_number_n = strip_number + 8'd1;
      end

      if (!half) begin
        tag_n[fill_ptr[1:0]] = {strip_first, 1'b0, strip_number, 4'b0000};
      end else begin
        tag_n[fill_ptr[1:0]][12] = strip_end;
      end

      if (pad_needed) begin
        complete      = 1'b1;
        complete_zero = 1'b1;
        complete_pad  = 1'b1;
      end else if (header_last) begin
        pixel_finish_n = 1'b1;
        pixel_zero_n   = 1'b1;
        state_n        = HEAD;
      end else begin
        state_n = PIXEL;
      end
    end

    if (complete) begin
      if (!half) begin
        tag_n[fill_ptr[1:0]][3] = complete_zero;
        tag_n[fill_ptr[1:0]][1] = complete_pad;
      end else begin
        tag_n[fill_ptr[1:0]][2] = complete_zero;
        tag_n[fill_ptr[1:0]][0] = complete_pad;
        fill_ptr_n = fill_ptr + 3'd1;
      end
      half_n         = !half;
      pixel_staged_n = 1'b1;
      err_align_n    = complete_pad;
    end

    // -----------------------------------------------------------------------
    // Ready for the next beat
    // -----------------------------------------------------------------------

    case (state_n)
      HEAD: begin
        in_ready_n = drop_armed_n
                  || (sample_count_n == 3'd0 && !pixel_finish_n && !load_end_n
                      && !reg_wr_valid_n && !reg_rd_valid_n && !lib_valid_n);
      end
      PIXEL: begin
        in_ready_n = (sample_count_n <= 3'd1);
      end
      SIGNATURE: begin
        in_ready_n = (sample_count_n == 3'd0);
      end
      REG_WRITE, SKIP: begin
        in_ready_n = 1'b1;
      end
      default: begin
        in_ready_n = 1'b0;
      end
    endcase
    in_ready_n = in_ready_n && !stop && !init_busy && gate_en_d;
  end

  // =========================================================================
  // Registers
  // =========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= HEAD;
      packet_open   <= 1'b0;
      packet_bad    <= 1'b0;
      beat          <= '0;
      header_align  <= 1'b0;
      header_last   <= 1'b0;
      header_slot   <= '0;
      header_addr   <= '0;
      sample_count  <= '0;
      sample_index  <= '0;
      sample_band   <= '0;
      sample_to_lib <= 1'b0;
      pixel_finish  <= 1'b0;
      pixel_zero    <= 1'b0;
      load_end      <= 1'b0;
      load_ok       <= 1'b0;
      line_pos      <= '0;
      line_index    <= '0;
      strip_number  <= '0;
      strip_len     <= '0;
      strip_height  <= '0;
      half          <= 1'b0;
      fill_ptr      <= '0;
      corr_ptr      <= '0;
      score_ptr     <= '0;
      for (int s = 0; s < 4; s++) begin
        tag[s] <= '0;
      end
      in_ready      <= 1'b0;
      lib_valid     <= 1'b0;
      lib_end       <= 1'b0;
      lib_slot      <= '0;
      lib_band      <= '0;
      lib_data      <= '0;
      lib_ok        <= 1'b0;
      err_packet    <= 1'b0;
      err_align     <= 1'b0;
      pixel_staged  <= 1'b0;
      stage_a_en    <= 1'b0;
      stage_a_addr  <= '0;
      stage_a_wdata <= '0;
      stage_a_wmask <= '0;
    end else begin
      state         <= state_n;
      packet_open   <= packet_open_n;
      packet_bad    <= packet_bad_n;
      beat          <= beat_n;
      header_align  <= header_align_n;
      header_last   <= header_last_n;
      header_slot   <= header_slot_n;
      header_addr   <= header_addr_n;
      sample_count  <= sample_count_n;
      sample_index  <= sample_index_n;
      sample_band   <= sample_band_n;
      sample_to_lib <= sample_to_lib_n;
      pixel_finish  <= pixel_finish_n;
      pixel_zero    <= pixel_zero_n;
      load_end      <= load_end_n;
      load_ok       <= load_ok_n;
      line_pos      <= line_pos_n;
      line_index    <= line_index_n;
      strip_number  <= strip_number_n;
      strip_len     <= strip_len_n;
      strip_height  <= strip_height_n;
      half          <= half_n;
      fill_ptr      <= fill_ptr_n;
      corr_ptr      <= corr_ptr_n;
      score_ptr     <= score_ptr_n;
      for (int s = 0; s < 4; s++) begin
        tag[s] <= tag_n[s];
      end
      in_ready      <= in_ready_n;
      lib_valid     <= lib_valid_n;
      lib_end       <= lib_end_n;
      lib_slot      <= lib_slot_n;
      lib_band      <= lib_band_n;
      lib_data      <= lib_data_n;
      lib_ok        <= lib_ok_n;
      err_packet    <= err_packet_n;
      err_align     <= err_align_n;
      pixel_staged  <= pixel_staged_n;
      stage_a_en    <= stage_a_en_n;
      stage_a_addr  <= stage_a_addr_n;
      stage_a_wdata <= stage_a_wdata_n;
      stage_a_wmask <= stage_a_wmask_n;
    end
  end

  // Register accesses that are taken wait here for htd_regs. They take the
  // core reset, so an MBIST run, which resets the data path, keeps them.
  always_ff @(posedge gclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_wr_valid <= 1'b0;
      reg_wr_addr  <= '0;
      reg_wr_data  <= '0;
      reg_rd_valid <= 1'b0;
      reg_rd_addr  <= '0;
      reg_rd_tag   <= '0;
    end else begin
      reg_wr_valid <= reg_wr_valid_n;
      reg_wr_addr  <= reg_wr_addr_n;
      reg_wr_data  <= reg_wr_data_n;
      reg_rd_valid <= reg_rd_valid_n;
      reg_rd_addr  <= reg_rd_addr_n;
      reg_rd_tag   <= reg_rd_tag_n;
    end
  end

  // The buffer holds data only, so it takes no reset.
  always_ff @(posedge gclk) begin
    sample_buffer <= sample_buffer_n;
  end

  assign mid_packet = packet_open || drop_armed;

  // =========================================================================
  // Consumer queues
  // =========================================================================

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      corr_pair_valid  <= 1'b0;
      corr_pair_slot   <= '0;
      corr_pair_tag    <= '0;
      score_pair_valid <= 1'b0;
      score_pair_slot  <= '0;
      score_pair_tag   <= '0;
    end else begin
      corr_pair_valid  <= (corr_ptr_n != fill_ptr_n);
      corr_pair_slot   <= corr_ptr_n[1:0];
      corr_pair_tag    <= tag_n[corr_ptr_n[1:0]];
      score_pair_valid <= (score_ptr_n != fill_ptr_n);
      score_pair_slot  <= score_ptr_n[1:0];
      score_pair_tag   <= tag_n[score_ptr_n[1:0]];
    end
  end

  // =========================================================================
  // STAGE read arbiter
  // =========================================================================

  // A grant is registered and marks the cycle of the macro read. A consumer
  // is never granted twice in a row, so a request still high in its grant
  // cycle is not served again.
  logic corr_grant_n;
  logic score_grant_n;

  assign corr_grant_n  = corr_rd_req && !corr_rd_gnt;
  assign score_grant_n = score_rd_req && !score_rd_gnt && !corr_grant_n;

  logic read_capture;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      corr_rd_gnt  <= 1'b0;
      score_rd_gnt <= 1'b0;
      stage_b_en   <= 1'b0;
      stage_b_addr <= '0;
      read_capture <= 1'b0;
    end else begin
      corr_rd_gnt  <= corr_grant_n;
      score_rd_gnt <= score_grant_n;
      stage_b_en   <= corr_grant_n || score_grant_n;
      read_capture <= stage_b_en;
      if (corr_grant_n) begin
        stage_b_addr <= corr_rd_addr;
      end else if (score_grant_n) begin
        stage_b_addr <= score_rd_addr;
      end
    end
  end

  assign stage_rdata = stage_b_rdata;

  // =========================================================================
  // Gate enable
  // =========================================================================

  logic busy;

  assign busy = (state != HEAD)
             || (sample_count != 3'd0)
             || pixel_finish
             || load_end
             || reg_wr_valid
             || reg_rd_valid
             || lib_valid
             || corr_pair_valid
             || score_pair_valid
             || stage_a_en
             || stage_b_en
             || read_capture
             || err_packet
             || err_align
             || pixel_staged;

  assign gate_en_d = busy
                  || in_valid
                  || corr_rd_req
                  || score_rd_req
                  || drop_resume;

endmodule
