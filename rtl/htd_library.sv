// ===========================================================================
// htd_library.sv  signature store and hold control for LIB
// ===========================================================================

module htd_library (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  output logic        gclk,

  input  logic        lib_valid,
  input  logic        lib_end,
  input  logic [4:0]  lib_slot,
  input  logic [5:0]  lib_band,
  input  logic [15:0] lib_data,
  input  logic        lib_ok,
  output logic        lib_ready,

  input  logic        bg_valid,
  input  logic [3:0]  bg_data,
  output logic        bg_ready,

  output logic [3:0]  bg_count,
  output logic [7:0]  version,
  output logic        changed,
  input  logic        forming,
  output logic        held,

  input  logic        hold_req,
  output logic        hold_gnt,
  input  logic        inv_en,
  input  logic        inv_we,
  input  logic [8:0]  inv_addr,
  input  logic [63:0] inv_wdata,
  input  logic [63:0] inv_wmask,
  output logic [63:0] inv_rdata,
  output logic        inv_zero,

  output logic        mem_en,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  output logic [63:0] mem_wmask,
  input  logic [63:0] mem_rdata
);

  localparam int SLOTS           = 24;
  localparam int SIGNATURE_WORDS = 360;

  // -------------------------------------------------------------------------
  // Signals
  // -------------------------------------------------------------------------

  logic        sample_take;
  logic        end_take;
  logic        bg_take;
  logic        loading;
  logic        loading_next;
  logic        hold_next;
  logic        gate_open;
  logic        gate_next;
  logic [1:0]  linger;
  logic        active;

  logic        own_en;
  logic [8:0]  own_addr;
  logic [63:0] own_wdata;
  logic [63:0] own_wmask;
  logic [8:0]  sample_word;

  logic [SLOTS-1:0] full;
  logic [31:0] full_padded;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] slot_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  read_slot;
  logic        read_zero;
  logic        zero_q1;
  logic        zero_q2;

  // -------------------------------------------------------------------------
  // Hold control
  // -------------------------------------------------------------------------

  assign sample_take  = lib_valid & lib_ready & ~lib_end;
  assign end_take     = lib_valid & lib_ready & lib_end;
  assign bg_take      = bg_valid & bg_ready;
  assign loading_next = (loading | sample_take) & ~end_take;

  // The hold is granted only while no load has samples written without its
  // end beat. A load already started keeps its ready until that beat, and
  // new loads and BG_COUNT writes wait from the request on.
  assign hold_next = hold_req & (hold_gnt | ~loading_next);

  assign active    = lib_valid | bg_valid | hold_req | hold_gnt | own_en;
  assign gate_next = active | (linger != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_open <= 1'b1;
      linger    <= 2'd2;
      loading   <= 1'b0;
      hold_gnt  <= 1'b0;
      lib_ready <= 1'b0;
      bg_ready  <= 1'b0;
    end else begin
      gate_open <= gate_next;
      if (active) begin
        linger <= 2'd2;
      end else if (linger != 2'd0) begin
        linger <= linger - 2'd1;
      end
      loading   <= loading_next;
      hold_gnt  <= hold_next;
      lib_ready <= gate_next & (~hold_req | loading_next);
      bg_ready  <= gate_next & ~hold_req;
    end
  end

  assign held = hold_gnt;

  htd_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_open),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // -------------------------------------------------------------------------
  // Sample writes
  // -------------------------------------------------------------------------

  assign sample_word = 9'({lib_slot, 4'b0}) - 9'(lib_slot) + 9'(lib_band[5:2]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      own_en    <= 1'b0;
      own_addr  <= '0;
      own_wdata <= '0;
      own_wmask <= '0;
    end else begin
      own_en <= sample_take;
      if (sample_take) begin
        own_addr  <= sample_word;
        own_wdata <= {4{lib_data}};
        own_wmask <= 64'hffff << {lib_band[1:0], 4'b0};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Slot state, version and background count
  // -------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      full     <= '0;
      version  <= '0;
      changed  <= 1'b1;
      bg_count <= '0;
    end else begin
      if (sample_take) begin
        full[lib_slot] <= 1'b0;
      end
      if (end_take) begin
        full[lib_slot] <= lib_ok;
      end
      if (bg_take) begin
        bg_count <= bg_data;
      end
      version <= version + 8'(end_take) + 8'(bg_take);

      // A change since the OSP filters were formed, whatever the version
      if (end_take | bg_take) begin
        changed <= 1'b1;
      end else if (forming) begin
        changed <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Inversion port
  // -------------------------------------------------------------------------

  // Slot of a signature word, floor(word / 15), as (word * 2185) >> 15,
  // which is exact for every signature word.
  assign slot_product = 20'(inv_addr) * 20'd2185;
  assign read_slot    = slot_product[19:15];
  assign full_padded  = 32'(full);
  assign read_zero    = (inv_addr < 9'(SIGNATURE_WORDS)) & ~full_padded[read_slot];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      zero_q1 <= 1'b0;
      zero_q2 <= 1'b0;
    end else begin
      zero_q1 <= hold_gnt & inv_en & ~inv_we & read_zero;
      zero_q2 <= zero_q1;
    end
  end

  // A read of an empty slot returns zeros. The flag goes to the inversion
  // unit beside the data and is applied there after the sample conversion:
  // gating all 64 read bits here put its buffer tree and the whole
  // conversion on every LIB-to-operand path (run r16, setup +0.069 ns).
  assign inv_rdata = mem_rdata;
  assign inv_zero  = zero_q2;

  // -------------------------------------------------------------------------
  // Memory port
  // -------------------------------------------------------------------------

  assign mem_en    = hold_gnt ? inv_en    : own_en;
  assign mem_we    = hold_gnt ? inv_we    : own_en;
  assign mem_addr  = hold_gnt ? inv_addr  : own_addr;
  assign mem_wdata = hold_gnt ? inv_wdata : own_wdata;
  assign mem_wmask = hold_gnt ? inv_wmask : own_wmask;

endmodule
