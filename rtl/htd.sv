// ===========================================================================
// htd.sv  hyperspectral target detector top level
// ===========================================================================

module htd #(
  // Correlation lanes. htd_corr is built for four lanes and takes no
  // parameter, so this value records the choice and must stay at 4.
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        in_last,
  output logic        in_ready,
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // -------------------------------------------------------------------------
  // Signals
  // -------------------------------------------------------------------------

  // resets and clocks
  logic         core_rst_n;
  logic         dp_rst_n;
  logic         test_en;
  logic         ingest_gclk;
  logic         corr_gclk;
  logic         inv_gclk;
  logic         library_gclk;
  logic         score_gclk;

  // ingest
  logic         ingest_mid_packet;
  logic         reg_wr_valid;
  logic [7:0]   reg_wr_addr;
  logic [31:0]  reg_wr_data;
  logic         reg_wr_ready;
  logic         reg_rd_valid;
  logic [7:0]   reg_rd_addr;
  logic [7:0]   reg_rd_tag;
  logic         reg_rd_ready;
  logic         err_packet;
  logic         err_align;
  logic         pixel_staged;
  logic         lib_valid;
  logic         lib_end;
  logic [4:0]   lib_slot;
  logic [5:0]   lib_band;
  logic [15:0]  lib_data;
  logic         lib_ok;
  logic         lib_ready;
  logic         corr_pair_valid;
  logic [1:0]   corr_pair_slot;
  logic [13:0]  corr_pair_tag;
  logic         corr_pair_release;
  logic         score_pair_valid;
  logic [1:0]   score_pair_slot;
  logic [13:0]  score_pair_tag;
  logic         score_pair_release;
  logic         corr_rd_req;
  logic [7:0]   corr_rd_addr;
  logic         corr_rd_gnt;
  logic         score_rd_req;
  logic [7:0]   score_rd_addr;
  logic         score_rd_gnt;
  logic [31:0]  stage_rdata;
  logic         stage_a_en;
  logic [7:0]   stage_a_addr;
  logic [31:0]  stage_a_wdata;
  logic [31:0]  stage_a_wmask;
  logic         stage_b_en;
  logic [7:0]   stage_b_addr;
  logic [31:0]  stage_b_rdata;

  // correlation
  logic         corr_init_busy;
  logic         drain_valid;
  logic         drain_ready;
  logic [5:0]   drain_row;
  logic [5:0]   drain_col;
  logic [31:0]  drain_value;
  logic [7:0]   drain_strip;
  logic         drain_last;
  logic [3:0]   corr_mem_en;
  logic [3:0]   corr_mem_we;
  logic [35:0]  corr_mem_addr;
  logic [255:0] corr_mem_wdata;
  logic [255:0] corr_mem_wmask;
  logic [255:0] corr_mem_rdata;

  // inversion
  logic         lib_hold_req;
  logic         lib_hold_gnt;
  logic         inv_lib_en;
  logic         inv_lib_we;
  logic [8:0]   inv_lib_addr;
  logic [63:0]  inv_lib_wdata;
  logic [63:0]  inv_lib_wmask;
  logic [63:0]  inv_lib_rdata;
  logic         inv_lib_zero;
  logic         coef_valid;
  logic         coef_ready;
  logic [1:0]   coef_op;
  logic [3:0]   coef_filter;
  logic [5:0]   coef_band;
  logic [15:0]  coef_data;
  logic         notice_valid;
  logic         notice_ready;
  logic [31:0]  notice_data;
  logic         notice_last;
  logic         inv_busy;
  logic [3:0]   inv_mem_en;
  logic [3:0]   inv_mem_we;
  logic [35:0]  inv_mem_addr;
  logic [255:0] inv_mem_wdata;
  logic [255:0] inv_mem_wmask;
  logic [255:0] inv_mem_rdata;
  logic         piv_en;
  logic         piv_we;
  logic [5:0]   piv_addr;
  logic [63:0]  piv_wdata;
  logic [63:0]  piv_wmask;
  logic [63:0]  piv_rdata;

  // library
  logic [3:0]   bg_count;
  logic [7:0]   lib_version;
  logic         lib_changed;
  logic         osp_forming;
  logic         lib_held;
  logic         lib_mem_en;
  logic         lib_mem_we;
  logic [8:0]   lib_mem_addr;
  logic [63:0]  lib_mem_wdata;
  logic [63:0]  lib_mem_wmask;
  logic [63:0]  lib_mem_rdata;

  // scoring
  logic [7:0]   score_strip;
  logic         score_started;
  logic [7:0]   set_in_use;
  logic         no_set;
  logic         score_valid;
  logic         score_ready;
  logic [31:0]  score_data;
  logic         score_last;
  logic [3:0]   coef_mem_en;
  logic [3:0]   coef_mem_we;
  logic [35:0]  coef_mem_addr;
  logic [63:0]  coef_mem_wdata;
  logic [63:0]  coef_mem_wmask;
  logic [63:0]  coef_mem_rdata;

  // egress and registers
  logic         egress_idle;
  logic         reply_valid;
  logic         reply_ready;
  logic [31:0]  reply_data;
  logic         reply_last;
  logic [10:0]  line_len;
  logic [6:0]   strip_lines;
  logic         bg_valid;
  logic [3:0]   bg_data;
  logic         bg_ready;

  // MBIST and TAP
  logic         mbist_start;
  logic [2:0]   mbist_group;
  logic         mbist_invert;
  logic         mbist_done;
  logic         mbist_any_fail;
  logic         mbist_aborted;
  logic [14:0]  mbist_fail;
  logic [3:0]   mbist_first_macro;
  logic [8:0]   mbist_first_addr;
  logic         mbist_running;
  logic         mbist_hold;
  logic         mbist_drop_resume;
  logic         mbist_dp_hold;
  logic [14:0]  bist_en;
  logic [14:0]  bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic         bist_data;
  logic [14:0]  rd_all0;
  logic [14:0]  rd_all1;

  // -------------------------------------------------------------------------
  // Resets and test
  // -------------------------------------------------------------------------

  htd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .dp_hold    (mbist_dp_hold),
    .core_rst_n (core_rst_n),
    .dp_rst_n   (dp_rst_n)
  );

  assign test_en  = scan_en | test_mode;
  assign scan_out = 8'd0;

  // -------------------------------------------------------------------------
  // Ingest and STAGE
  // -------------------------------------------------------------------------

  htd_ingest u_ingest (
    .clk                (clk),
    .rst_n              (dp_rst_n),
    .core_rst_n         (core_rst_n),
    .test_en            (test_en),
    .gclk               (ingest_gclk),
    .in_data            (in_data),
    .in_valid           (in_valid),
    .in_last            (in_last),
    .in_ready           (in_ready),
    .stop               (mbist_hold),
    .mid_packet         (ingest_mid_packet),
    .drop_resume        (mbist_drop_resume),
    .init_busy          (corr_init_busy),
    .line_len           (line_len),
    .strip_lines        (strip_lines),
    .reg_wr_valid       (reg_wr_valid),
    .reg_wr_addr        (reg_wr_addr),
    .reg_wr_data        (reg_wr_data),
    .reg_wr_ready       (reg_wr_ready),
    .reg_rd_valid       (reg_rd_valid),
    .reg_rd_addr        (reg_rd_addr),
    .reg_rd_tag         (reg_rd_tag),
    .reg_rd_ready       (reg_rd_ready),
    .err_packet         (err_packet),
    .err_align          (err_align),
    .pixel_staged       (pixel_staged),
    .lib_valid          (lib_valid),
    .lib_end            (lib_end),
    .lib_slot           (lib_slot),
    .lib_band           (lib_band),
    .lib_data           (lib_data),
    .lib_ok             (lib_ok),
    .lib_ready          (lib_ready),
    .corr_pair_valid    (corr_pair_valid),
    .corr_pair_slot     (corr_pair_slot),
    .corr_pair_tag      (corr_pair_tag),
    .corr_pair_release  (corr_pair_release),
    .score_pair_valid   (score_pair_valid),
    .score_pair_slot    (score_pair_slot),
    .score_pair_tag     (score_pair_tag),
    .score_pair_release (score_pair_release),
    .corr_rd_req        (corr_rd_req),
    .corr_rd_addr       (corr_rd_addr),
    .corr_rd_gnt        (corr_rd_gnt),
    .score_rd_req       (score_rd_req),
    .score_rd_addr      (score_rd_addr),
    .score_rd_gnt       (score_rd_gnt),
    .stage_rdata        (stage_rdata),
    .stage_a_en         (stage_a_en),
    .stage_a_addr       (stage_a_addr),
    .stage_a_wdata      (stage_a_wdata),
    .stage_a_wmask      (stage_a_wmask),
    .stage_b_en         (stage_b_en),
    .stage_b_addr       (stage_b_addr),
    .stage_b_rdata      (stage_b_rdata)
  );

  htd_sram_256x32 u_stage (
    .clk       (ingest_gclk),
    .a_en      (stage_a_en),
    .a_addr    (stage_a_addr),
    .a_wdata   (stage_a_wdata),
    .a_wmask   (stage_a_wmask),
    .b_en      (stage_b_en),
    .b_addr    (stage_b_addr),
    .b_rdata   (stage_b_rdata),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_data (bist_data),
    .rd_all0   (rd_all0[0]),
    .rd_all1   (rd_all1[0])
  );

  // -------------------------------------------------------------------------
  // Correlation and CORR0 to CORR3
  // -------------------------------------------------------------------------

  htd_corr u_corr (
    .clk               (clk),
    .rst_n             (dp_rst_n),
    .test_en           (test_en),
    .gclk              (corr_gclk),
    .corr_pair_valid   (corr_pair_valid),
    .corr_pair_slot    (corr_pair_slot),
    .corr_pair_tag     (corr_pair_tag),
    .corr_pair_release (corr_pair_release),
    .rd_req            (corr_rd_req),
    .rd_addr           (corr_rd_addr),
    .rd_gnt            (corr_rd_gnt),
    .stage_rdata       (stage_rdata),
    .init_busy         (corr_init_busy),
    .drain_valid       (drain_valid),
    .drain_ready       (drain_ready),
    .drain_row         (drain_row),
    .drain_col         (drain_col),
    .drain_value       (drain_value),
    .drain_strip       (drain_strip),
    .drain_last        (drain_last),
    .mem_en            (corr_mem_en),
    .mem_we            (corr_mem_we),
    .mem_addr          (corr_mem_addr),
    .mem_wdata         (corr_mem_wdata),
    .mem_wmask         (corr_mem_wmask),
    .mem_rdata         (corr_mem_rdata)
  );

  htd_sram_512x64 u_corr0 (
    .clk       (corr_gclk),
    .en        (corr_mem_en[0]),
    .we        (corr_mem_we[0]),
    .addr      (corr_mem_addr[8:0]),
    .wdata     (corr_mem_wdata[63:0]),
    .wmask     (corr_mem_wmask[63:0]),
    .rdata     (corr_mem_rdata[63:0]),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd_all0   (rd_all0[1]),
    .rd_all1   (rd_all1[1])
  );

  htd_sram_512x64 u_corr1 (
    .clk       (corr_gclk),
    .en        (corr_mem_en[1]),
    .we        (corr_mem_we[1]),
    .addr      (corr_mem_addr[17:9]),
    .wdata     (corr_mem_wdata[127:64]),
    .wmask     (corr_mem_wmask[127:64]),
    .rdata     (corr_mem_rdata[127:64]),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd_all0   (rd_all0[2]),
    .rd_all1   (rd_all1[2])
  );

  htd_sram_512x64 u_corr2 (
    .clk       (corr_gclk),
    .en        (corr_mem_en[2]),
    .we        (corr_mem_we[2]),
    .addr      (corr_mem_addr[26:18]),
    .wdata     (corr_mem_wdata[191:128]),
    .wmask     (corr_mem_wmask[191:128]),
    .rdata     (corr_mem_rdata[191:128]),
    .bist_en   (bist_en[3]),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd_all0   (rd_all0[3]),
    .rd_all1   (rd_all1[3])
  );

  htd_sram_512x64 u_corr3 (
    .clk       (corr_gclk),
    .en        (corr_mem_en[3]),
    .we        (corr_mem_we[3]),
    .addr      (corr_mem_addr[35:27]),
    .wdata     (corr_mem_wdata[255:192]),
    .wmask     (corr_mem_wmask[255:192]),
    .rdata     (corr_mem_rdata[255:192]),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd_all0   (rd_all0[4]),
    .rd_all1   (rd_all1[4])
  );

  // -------------------------------------------------------------------------
  // Inversion, INV0 to INV3 and PIVOT
  // -------------------------------------------------------------------------

  htd_inv u_inv (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .test_en       (test_en),
    .gclk          (inv_gclk),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_row     (drain_row),
    .drain_col     (drain_col),
    .drain_value   (drain_value),
    .drain_strip   (drain_strip),
    .drain_last    (drain_last),
    .lib_hold_req  (lib_hold_req),
    .lib_hold_gnt  (lib_hold_gnt),
    .lib_en        (inv_lib_en),
    .lib_we        (inv_lib_we),
    .lib_addr      (inv_lib_addr),
    .lib_wdata     (inv_lib_wdata),
    .lib_wmask     (inv_lib_wmask),
    .lib_rdata     (inv_lib_rdata),
    .lib_zero      (inv_lib_zero),
    .bg_count      (bg_count),
    .lib_version   (lib_version),
    .lib_changed   (lib_changed),
    .osp_forming   (osp_forming),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_op       (coef_op),
    .coef_filter   (coef_filter),
    .coef_band     (coef_band),
    .coef_data     (coef_data),
    .score_strip   (score_strip),
    .score_started (score_started),
    .notice_valid  (notice_valid),
    .notice_ready  (notice_ready),
    .notice_data   (notice_data),
    .notice_last   (notice_last),
    .busy          (inv_busy),
    .inv_en        (inv_mem_en),
    .inv_we        (inv_mem_we),
    .inv_addr      (inv_mem_addr),
    .inv_wdata     (inv_mem_wdata),
    .inv_wmask     (inv_mem_wmask),
    .inv_rdata     (inv_mem_rdata),
    .piv_en        (piv_en),
    .piv_we        (piv_we),
    .piv_addr      (piv_addr),
    .piv_wdata     (piv_wdata),
    .piv_wmask     (piv_wmask),
    .piv_rdata     (piv_rdata)
  );

  htd_sram_512x64 u_inv0 (
    .clk       (inv_gclk),
    .en        (inv_mem_en[0]),
    .we        (inv_mem_we[0]),
    .addr      (inv_mem_addr[8:0]),
    .wdata     (inv_mem_wdata[63:0]),
    .wmask     (inv_mem_wmask[63:0]),
    .rdata     (inv_mem_rdata[63:0]),
    .bist_en   (bist_en[5]),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd_all0   (rd_all0[5]),
    .rd_all1   (rd_all1[5])
  );

  htd_sram_512x64 u_inv1 (
    .clk       (inv_gclk),
    .en        (inv_mem_en[1]),
    .we        (inv_mem_we[1]),
    .addr      (inv_mem_addr[17:9]),
    .wdata     (inv_mem_wdata[127:64]),
    .wmask     (inv_mem_wmask[127:64]),
    .rdata     (inv_mem_rdata[127:64]),
    .bist_en   (bist_en[6]),
    .bist_men  (bist_men[6]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd_all0   (rd_all0[6]),
    .rd_all1   (rd_all1[6])
  );

  htd_sram_512x64 u_inv2 (
    .clk       (inv_gclk),
    .en        (inv_mem_en[2]),
    .we        (inv_mem_we[2]),
    .addr      (inv_mem_addr[26:18]),
    .wdata     (inv_mem_wdata[191:128]),
    .wmask     (inv_mem_wmask[191:128]),
    .rdata     (inv_mem_rdata[191:128]),
    .bist_en   (bist_en[7]),
    .bist_men  (bist_men[7]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd_all0   (rd_all0[7]),
    .rd_all1   (rd_all1[7])
  );

  htd_sram_512x64 u_inv3 (
    .clk       (inv_gclk),
    .en        (inv_mem_en[3]),
    .we        (inv_mem_we[3]),
    .addr      (inv_mem_addr[35:27]),
    .wdata     (inv_mem_wdata[255:192]),
    .wmask     (inv_mem_wmask[255:192]),
    .rdata     (inv_mem_rdata[255:192]),
    .bist_en   (bist_en[8]),
    .bist_men  (bist_men[8]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd_all0   (rd_all0[8]),
    .rd_all1   (rd_all1[8])
  );

  htd_sram_64x64 u_pivot (
    .clk       (inv_gclk),
    .en        (piv_en),
    .we        (piv_we),
    .addr      (piv_addr),
    .wdata     (piv_wdata),
    .wmask     (piv_wmask),
    .rdata     (piv_rdata),
    .bist_en   (bist_en[9]),
    .bist_men  (bist_men[9]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[5:0]),
    .bist_data (bist_data),
    .rd_all0   (rd_all0[9]),
    .rd_all1   (rd_all1[9])
  );

  // -------------------------------------------------------------------------
  // Library and LIB
  // -------------------------------------------------------------------------

  htd_library u_library (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .test_en   (test_en),
    .gclk      (library_gclk),
    .lib_valid (lib_valid),
    .lib_end   (lib_end),
    .lib_slot  (lib_slot),
    .lib_band  (lib_band),
    .lib_data  (lib_data),
    .lib_ok    (lib_ok),
    .lib_ready (lib_ready),
    .bg_valid  (bg_valid),
    .bg_data   (bg_data),
    .bg_ready  (bg_ready),
    .bg_count  (bg_count),
    .version   (lib_version),
    .changed   (lib_changed),
    .forming   (osp_forming),
    .held      (lib_held),
    .hold_req  (lib_hold_req),
    .hold_gnt  (lib_hold_gnt),
    .inv_en    (inv_lib_en),
    .inv_we    (inv_lib_we),
    .inv_addr  (inv_lib_addr),
    .inv_wdata (inv_lib_wdata),
    .inv_wmask (inv_lib_wmask),
    .inv_rdata (inv_lib_rdata),
    .inv_zero  (inv_lib_zero),
    .mem_en    (lib_mem_en),
    .mem_we    (lib_mem_we),
    .mem_addr  (lib_mem_addr),
    .mem_wdata (lib_mem_wdata),
    .mem_wmask (lib_mem_wmask),
    .mem_rdata (lib_mem_rdata)
  );

  htd_sram_512x64 u_lib (
    .clk       (library_gclk),
    .en        (lib_mem_en),
    .we        (lib_mem_we),
    .addr      (lib_mem_addr),
    .wdata     (lib_mem_wdata),
    .wmask     (lib_mem_wmask),
    .rdata     (lib_mem_rdata),
    .bist_en   (bist_en[10]),
    .bist_men  (bist_men[10]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd_all0   (rd_all0[10]),
    .rd_all1   (rd_all1[10])
  );

  // -------------------------------------------------------------------------
  // Scoring and COEF0 to COEF3
  // -------------------------------------------------------------------------

  htd_score u_score (
    .clk                (clk),
    .rst_n              (dp_rst_n),
    .test_en            (test_en),
    .gclk               (score_gclk),
    .score_pair_valid   (score_pair_valid),
    .score_pair_slot    (score_pair_slot),
    .score_pair_tag     (score_pair_tag),
    .score_pair_release (score_pair_release),
    .rd_req             (score_rd_req),
    .rd_addr            (score_rd_addr),
    .rd_gnt             (score_rd_gnt),
    .stage_rdata        (stage_rdata),
    .coef_valid         (coef_valid),
    .coef_ready         (coef_ready),
    .coef_op            (coef_op),
    .coef_filter        (coef_filter),
    .coef_band          (coef_band),
    .coef_data          (coef_data),
    .strip_now          (score_strip),
    .strip_started      (score_started),
    .set_in_use         (set_in_use),
    .no_set             (no_set),
    .pkt_valid          (score_valid),
    .pkt_ready          (score_ready),
    .pkt_data           (score_data),
    .pkt_last           (score_last),
    .mem_en             (coef_mem_en),
    .mem_we             (coef_mem_we),
    .mem_addr           (coef_mem_addr),
    .mem_wdata          (coef_mem_wdata),
    .mem_wmask          (coef_mem_wmask),
    .mem_rdata          (coef_mem_rdata)
  );

  htd_sram_512x16 u_coef0 (
    .clk       (score_gclk),
    .en        (coef_mem_en[0]),
    .we        (coef_mem_we[0]),
    .addr      (coef_mem_addr[8:0]),
    .wdata     (coef_mem_wdata[15:0]),
    .wmask     (coef_mem_wmask[15:0]),
    .rdata     (coef_mem_rdata[15:0]),
    .bist_en   (bist_en[11]),
    .bist_men  (bist_men[11]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd_all0   (rd_all0[11]),
    .rd_all1   (rd_all1[11])
  );

  htd_sram_512x16 u_coef1 (
    .clk       (score_gclk),
    .en        (coef_mem_en[1]),
    .we        (coef_mem_we[1]),
    .addr      (coef_mem_addr[17:9]),
    .wdata     (coef_mem_wdata[31:16]),
    .wmask     (coef_mem_wmask[31:16]),
    .rdata     (coef_mem_rdata[31:16]),
    .bist_en   (bist_en[12]),
    .bist_men  (bist_men[12]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd_all0   (rd_all0[12]),
    .rd_all1   (rd_all1[12])
  );

  htd_sram_512x16 u_coef2 (
    .clk       (score_gclk),
    .en        (coef_mem_en[2]),
    .we        (coef_mem_we[2]),
    .addr      (coef_mem_addr[26:18]),
    .wdata     (coef_mem_wdata[47:32]),
    .wmask     (coef_mem_wmask[47:32]),
    .rdata     (coef_mem_rdata[47:32]),
    .bist_en   (bist_en[13]),
    .bist_men  (bist_men[13]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd_all0   (rd_all0[13]),
    .rd_all1   (rd_all1[13])
  );

  htd_sram_512x16 u_coef3 (
    .clk       (score_gclk),
    .en        (coef_mem_en[3]),
    .we        (coef_mem_we[3]),
    .addr      (coef_mem_addr[35:27]),
    .wdata     (coef_mem_wdata[63:48]),
    .wmask     (coef_mem_wmask[63:48]),
    .rdata     (coef_mem_rdata[63:48]),
    .bist_en   (bist_en[14]),
    .bist_men  (bist_men[14]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .rd_all0   (rd_all0[14]),
    .rd_all1   (rd_all1[14])
  );

  // -------------------------------------------------------------------------
  // Egress
  // -------------------------------------------------------------------------

  htd_egress u_egress (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .hold         (mbist_hold),
    .idle         (egress_idle),
    .score_valid  (score_valid),
    .score_ready  (score_ready),
    .score_data   (score_data),
    .score_last   (score_last),
    .reply_valid  (reply_valid),
    .reply_ready  (reply_ready),
    .reply_data   (reply_data),
    .reply_last   (reply_last),
    .notice_valid (notice_valid),
    .notice_ready (notice_ready),
    .notice_data  (notice_data),
    .notice_last  (notice_last),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_ready    (out_ready)
  );

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------

  // Metal-programmable revision: the ID register's bits [7:0], and its low
  // four bits as the IDCODE's version
  logic [7:0] revision;

  htd_revision u_rev (
    .revision (revision)
  );

  htd_regs u_regs (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .wr_valid      (reg_wr_valid),
    .wr_addr       (reg_wr_addr),
    .wr_data       (reg_wr_data),
    .wr_ready      (reg_wr_ready),
    .rd_valid      (reg_rd_valid),
    .rd_addr       (reg_rd_addr),
    .rd_tag        (reg_rd_tag),
    .rd_ready      (reg_rd_ready),
    .reply_valid   (reply_valid),
    .reply_ready   (reply_ready),
    .reply_data    (reply_data),
    .reply_last    (reply_last),
    .line_len      (line_len),
    .strip_lines   (strip_lines),
    .bg_valid      (bg_valid),
    .bg_data       (bg_data),
    .bg_ready      (bg_ready),
    .bg_count      (bg_count),
    .lib_version   (lib_version),
    .lib_held      (lib_held),
    .set_in_use    (set_in_use),
    .no_set        (no_set),
    .inv_busy      (inv_busy),
    .mbist_running (mbist_running),
    .err_packet    (err_packet),
    .err_align     (err_align),
    .pixel_staged  (pixel_staged),
    .revision      (revision)
  );

  // -------------------------------------------------------------------------
  // MBIST and TAP
  // -------------------------------------------------------------------------

  htd_mbist u_mbist (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .test_en           (test_en),
    .start_tck         (mbist_start),
    .group_tck         (mbist_group),
    .invert_tck        (mbist_invert),
    .done              (mbist_done),
    .any_fail          (mbist_any_fail),
    .aborted           (mbist_aborted),
    .fail              (mbist_fail),
    .first_macro       (mbist_first_macro),
    .first_addr        (mbist_first_addr),
    .running           (mbist_running),
    .hold              (mbist_hold),
    .egress_idle       (egress_idle),
    .ingest_mid_packet (ingest_mid_packet),
    .drop_resume       (mbist_drop_resume),
    .dp_hold           (mbist_dp_hold),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .rd_all0           (rd_all0),
    .rd_all1           (rd_all1)
  );

  htd_tap u_tap (
    .jtag_tck    (jtag_tck),
    .jtag_trst_n (jtag_trst_n),
    .core_rst_n  (core_rst_n),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .start       (mbist_start),
    .group       (mbist_group),
    .invert      (mbist_invert),
    .done        (mbist_done),
    .any_fail    (mbist_any_fail),
    .aborted     (mbist_aborted),
    .fail        (mbist_fail),
    .first_macro (mbist_first_macro),
    .first_addr  (mbist_first_addr),
    .version     (revision[3:0])
  );

endmodule
