// ===========================================================================
// htd_corr_lane.sv  one correlation lane with its accumulator port
// ===========================================================================

module htd_corr_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // initialization pass
  input  logic        init_en,
  input  logic [8:0]  init_addr,

  // column schedule, shared by all lanes
  input  logic        issue,
  input  logic [3:0]  slot,
  input  logic [5:0]  column,
  input  logic [31:0] column_word,
  input  logic        column_fresh,

  // drain pass
  input  logic        drain_read,

  // accumulator macro
  output logic        mem_en,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  output logic [63:0] mem_wmask,
  input  logic [63:0] mem_rdata,

  output logic        busy
);

  localparam int ROWS = (60 + LANES - 1) / LANES;

  function automatic int entry_count();
    int count;
    count = 0;
    for (int j = LANE; j < 60; j++) begin
      count += (j - LANE) / LANES + 1;
    end
    return count;
  endfunction

  localparam logic [8:0] LAST_ENTRY = 9'(entry_count() - 1);

  // -------------------------------------------------------------------------
  // Row samples
  // -------------------------------------------------------------------------

  logic [31:0] row_word [ROWS];
  logic [3:0]  load_row;

  assign load_row = 4'(int'(column) / LANES);

  always_ff @(posedge clk) begin
    if (column_fresh && (int'(column) % LANES == LANE)) begin
      row_word[load_row] <= column_word;
    end
  end

  // -------------------------------------------------------------------------
  // Issue
  // -------------------------------------------------------------------------

  logic [5:0] row;
  logic       entry_valid;
  logic       read_now;
  logic [4:0] stage_valid;

  assign row         = 6'(slot * LANES + LANE);
  assign entry_valid = (row <= column);
  assign read_now    = issue && entry_valid;

  // Both the pair and the drain step through every entry of the lane once,
  // so the address counters simply wrap after the last entry.
  logic [8:0] read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
    end else if (read_now || drain_read) begin
      read_addr <= (read_addr == LAST_ENTRY) ? 9'd0 : read_addr + 9'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Multiplier, two stages
  // -------------------------------------------------------------------------

  // The a samples go in on the issue cycle and the b samples one cycle
  // later, so the two products leave the multiplier back to back.
  logic signed [15:0] mul_x;
  logic signed [15:0] mul_y;
  logic signed [24:0] part_low;
  logic signed [23:0] part_high;
  logic signed [31:0] product;

  logic [31:0] row_sample;

  // The diagonal entry can fall in the first cycle of its column, before
  // the register file holds the new word, so it takes the word directly.
  assign row_sample = (row == column) ? column_word : row_word[slot];

  always_ff @(posedge clk) begin
    mul_x <= issue ? row_sample[15:0] : row_sample[31:16];
  end

  // The column sample is the same in every lane, and a plain copy would be
  // merged into one flop that drives all four lanes across the band. Each
  // lane loads it only for its own entries, which keeps the copies apart.
  always_ff @(posedge clk) begin
    if (read_now) begin
      mul_y <= column_word[15:0];
    end else if (stage_valid[0]) begin
      mul_y <= column_word[31:16];
    end
  end

  always_ff @(posedge clk) begin
    part_low  <= mul_x * $signed({1'b0, mul_y[7:0]});
    part_high <= mul_x * $signed(mul_y[15:8]);
    product   <= (32'(part_high) <<< 8) + 32'(part_low);
  end

  // -------------------------------------------------------------------------
  // Accumulate
  // -------------------------------------------------------------------------

  // Stage k is the k-th cycle after the macro read. Reads come at most
  // every second cycle, and the write lands five cycles after its read, so
  // it falls between two reads. The captured word stays on mem_rdata for
  // stages 2 and 3, because the next read of the lane is two cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], read_now};
    end
  end

  logic signed [31:0] product_a;

  always_ff @(posedge clk) begin
    product_a <= product;
  end

  // acc + a_i a_j + b_i b_j goes through one carry-save level, and the
  // carry-propagate add is split at bit 24 over stages 3 and 4 to keep each
  // stage well inside the period.
  logic [47:0] addend_a;
  logic [47:0] addend_b;
  logic [47:0] save_sum;
  logic [47:0] save_carry;
  logic [24:0] low_sum;
  logic [23:0] low_q;
  logic        low_carry_q;
  logic [23:0] high_sum_q;
  logic [23:0] high_carry_q;
  logic [47:0] acc_next;

  assign addend_a   = 48'(product_a);
  assign addend_b   = 48'(product);
  assign save_sum   = mem_rdata[47:0] ^ addend_a ^ addend_b;
  assign save_carry = {(mem_rdata[46:0] & addend_a[46:0])
                     | (mem_rdata[46:0] & addend_b[46:0])
                     | (addend_a[46:0] & addend_b[46:0]), 1'b0};
  assign low_sum    = {1'b0, save_sum[23:0]} + {1'b0, save_carry[23:0]};

  always_ff @(posedge clk) begin
    low_q        <= low_sum[23:0];
    low_carry_q  <= low_sum[24];
    high_sum_q   <= save_sum[47:24];
    high_carry_q <= save_carry[47:24];
  end

  assign acc_next = {high_sum_q + high_carry_q + 24'(low_carry_q), low_q};

  logic [8:0] write_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_addr <= '0;
    end else if (stage_valid[4]) begin
      write_addr <= (write_addr == LAST_ENTRY) ? 9'd0 : write_addr + 9'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Macro port
  // -------------------------------------------------------------------------

  logic       zero_pending;
  logic [8:0] zero_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_pending <= 1'b0;
      zero_addr    <= '0;
    end else begin
      zero_pending <= drain_read;
      zero_addr    <= read_addr;
    end
  end

  logic [47:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en     <= 1'b0;
      mem_we     <= 1'b0;
      mem_addr   <= '0;
      write_data <= '0;
    end else begin
      mem_en     <= init_en || read_now || drain_read || stage_valid[4] || zero_pending;
      mem_we     <= init_en || stage_valid[4] || zero_pending;
      write_data <= stage_valid[4] ? acc_next : 48'd0;
      if (init_en) begin
        mem_addr <= init_addr;
      end else if (read_now || drain_read) begin
        mem_addr <= read_addr;
      end else if (stage_valid[4]) begin
        mem_addr <= write_addr;
      end else if (zero_pending) begin
        mem_addr <= zero_addr;
      end
    end
  end

  // Bits 63:48 of every word are written as zero.
  assign mem_wdata = {16'd0, write_data};
  assign mem_wmask = '1;

  assign busy = |stage_valid || zero_pending || mem_en;

endmodule
