// ===========================================================================
// htd_reset_tb.sv  four-state reset testbench for the htd netlist
// ===========================================================================

`timescale 1ns/1ps

module htd_reset_tb;

  // =========================================================================
  // Design under test
  // =========================================================================

  reg         clk;
  reg         rst_n;
  reg  [63:0] in_data;
  reg         in_valid;
  reg         in_last;
  wire        in_ready;
  wire [31:0] out_data;
  wire        out_valid;
  wire        out_last;
  reg         out_ready;
  reg         jtag_tck;
  reg         jtag_tms;
  reg         jtag_tdi;
  reg         jtag_trst_n;
  wire        jtag_tdo;
  reg         test_mode;
  reg         scan_en;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;

  htd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_last     (in_last),
    .in_ready    (in_ready),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_ready   (out_ready),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Limits and expected values
  // =========================================================================

  localparam integer INIT_CYCLES   = 512;
  localparam integer READY_BOUND   = 516;
  localparam integer RESET_CYCLES  = 16;
  localparam integer REPLY_TIMEOUT = 200;
  localparam integer BEAT_TIMEOUT  = 600;
  localparam integer ERROR_LIMIT   = 20;
  localparam integer TIME_LIMIT_NS = 20000;

  localparam [31:0] STATUS_RESET = 32'h0000_0100;
  localparam [31:0] LINE_RESET   = 32'd1024;

  // The revision that the layout's revision cells set (specification,
  // section 8.8): 0x01 as released, or +revision=HH after a metal-only
  // change of it. The ID register ends in it, the IDCODE starts with its
  // low four bits.
  reg [7:0] revision;
  initial begin
    if (!$value$plusargs("revision=%h", revision)) revision = 8'h01;
  end
  wire [31:0] ID_VALUE = {24'h48_5444, revision};
  wire [31:0] IDCODE   = {revision[3:0], 28'h485_4001};
  localparam [7:0]  RESET_TAG    = 8'h21;

  // =========================================================================
  // Clocks
  // =========================================================================

  // 8.333 ns as two half periods on the 1 ps grid
  initial begin
    clk = 1'b0;
    forever begin
      #4.166 clk = 1'b1;
      #4.167 clk = 1'b0;
    end
  end

  initial begin
    jtag_tck = 1'b0;
    forever #40 jtag_tck = ~jtag_tck;
  end

  // =========================================================================
  // Failures
  // =========================================================================

  integer errors = 0;

  task fail(input string message);
    begin
      errors = errors + 1;
      if (errors <= ERROR_LIMIT)
        $display("ERROR %0t  %0s", $time, message);
    end
  endtask

  // =========================================================================
  // Per-cycle checks
  // =========================================================================

  // Outputs are sampled on the falling edge of clk, where they hold the
  // value that the next rising edge sees. From the first release of rst_n
  // on, later core resets included, every control output must be known,
  // and out_data too while out_valid is high. edge_count counts rising
  // edges since the last release of rst_n.
  reg     [8*16-1:0] phase;
  reg                in_reset;
  reg                known_watch;
  reg     [11:0]     unknown_mask;
  integer            edge_count;
  integer            ready_edge;
  integer            samples;
  integer            x_samples;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    phase        = "power-on";
    in_reset     = 1'b1;
    known_watch  = 1'b0;
    unknown_mask = 12'd0;
    edge_count   = 0;
    ready_edge   = -1;
    samples      = 0;
    x_samples    = 0;
  end

  always @(posedge clk) if (!in_reset) edge_count <= edge_count + 1;

  wire [11:0] control = {in_ready, out_valid, out_last, jtag_tdo, scan_out};
  integer     bit_index;

  always @(negedge clk) begin
    if (in_reset) begin
      if (in_ready !== 1'b0) fail("in_ready not low in reset");
      if (out_valid !== 1'b0) fail("out_valid not low in reset");
    end

    if (known_watch) begin
      samples = samples + 1;
      if (^control === 1'bx) begin
        x_samples = x_samples + 1;
        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
          if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1) unknown_mask[bit_index] = 1'b1;
        if (x_samples <= ERROR_LIMIT)
          $display("ERROR %0t  %0s edge %0d: in_ready %b out_valid %b out_last %b jtag_tdo %b scan_out %b",
                   $time, phase, edge_count, in_ready, out_valid, out_last, jtag_tdo, scan_out);
        errors = errors + 1;
      end
      if (out_valid === 1'b1 && ^out_data === 1'bx) fail("out_data unknown while out_valid is high");
    end

    // in_ready is low through the initialization pass and high by the bound
    if (!in_reset && ready_edge < 0) begin
      if (in_ready === 1'b1) begin
        ready_edge = edge_count + 1;
        if (ready_edge <= INIT_CYCLES) fail("in_ready high during the initialization pass");
      end else if (edge_count + 1 >= READY_BOUND) begin
        fail("in_ready not high by the bound");
        ready_edge = edge_count + 1;
      end
    end
  end

  // =========================================================================
  // Output packets
  // =========================================================================

  // Expected replies, by tag
  reg [31:0] expect_data  [0:255];
  reg        expect_valid [0:255];
  integer    replies_checked;

  reg [31:0] header;
  integer    beats_left;
  reg        in_packet;
  reg        header_seen;

  integer tag_index;

  initial begin
    for (tag_index = 0; tag_index < 256; tag_index = tag_index + 1) expect_valid[tag_index] = 1'b0;
    replies_checked = 0;
    in_packet       = 1'b0;
    beats_left      = 0;
  end

  always @(negedge clk) begin
    if (in_reset) begin
      in_packet = 1'b0;
    end else if (out_valid === 1'b1 && out_ready === 1'b1) begin
      if (!in_packet) begin
        header     = out_data;
        beats_left = out_data[27:24];
        in_packet  = 1'b1;
        if (out_last !== (beats_left == 0)) fail("out_last wrong on a header beat");
        if (out_data[31:28] == 4'd2 && out_data[23:16] == RESET_TAG) header_seen = 1'b1;
      end else begin
        beats_left = beats_left - 1;
        if (out_last !== (beats_left == 0)) fail("out_last wrong on a payload beat");
        if (header[31:28] == 4'd2) begin
          if (!expect_valid[header[23:16]]) fail("register reply with an unexpected tag");
          else if (header[8] !== 1'b0) fail("register reply with the error bit");
          else if (out_data !== expect_data[header[23:16]])
            fail($sformatf("reply tag %h: data %h, expected %h",
                           header[23:16], out_data, expect_data[header[23:16]]));
          else
            replies_checked = replies_checked + 1;
          expect_valid[header[23:16]] = 1'b0;
        end
      end
      if (beats_left == 0) in_packet = 1'b0;
    end
  end

  // =========================================================================
  // Input beats
  // =========================================================================

  // Inputs change 2 ns after a rising edge. in_ready is settled there and
  // holds until the next edge, which takes the beat.
  task next_cycle;
    begin
      @(posedge clk);
      #2;
    end
  endtask

  integer beats_taken = 0;

  task send_beat(input [63:0] data, input last);
    integer wait_cycles;
    begin
      in_data     = data;
      in_valid    = 1'b1;
      in_last     = last;
      wait_cycles = 0;
      while (in_ready !== 1'b1 && wait_cycles < BEAT_TIMEOUT) begin
        next_cycle;
        wait_cycles = wait_cycles + 1;
      end
      if (in_ready !== 1'b1) fail("beat not taken");
      next_cycle;
      beats_taken = beats_taken + 1;
      in_valid = 1'b0;
      in_last  = 1'b0;
    end
  endtask

  task write_register(input [7:0] address, input [31:0] data);
    begin
      send_beat({4'd2, 8'd1, 44'd0, address}, 1'b0);
      send_beat({32'd0, data}, 1'b1);
    end
  endtask

  task read_register(input [7:0] address, input [7:0] tag, input [31:0] data);
    begin
      expect_data[tag]  = data;
      expect_valid[tag] = 1'b1;
      send_beat({4'd3, 8'd0, 28'd0, tag, 8'd0, address}, 1'b1);
    end
  endtask

  task wait_replies;
    integer wait_cycles;
    integer tag;
    reg     pending;
    begin
      wait_cycles = 0;
      pending     = 1'b1;
      while (pending && wait_cycles < REPLY_TIMEOUT) begin
        next_cycle;
        wait_cycles = wait_cycles + 1;
        pending     = 1'b0;
        for (tag = 0; tag < 256; tag = tag + 1) pending = pending | expect_valid[tag];
      end
      if (pending) fail("register reply missing");
    end
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task core_reset;
    begin
      rst_n    = 1'b0;
      in_valid = 1'b0;
      in_last  = 1'b0;
      in_reset = 1'b1;
      for (tag_index = 0; tag_index < 256; tag_index = tag_index + 1) expect_valid[tag_index] = 1'b0;
      repeat (RESET_CYCLES) next_cycle;
      release_reset;
    end
  endtask

  // Released 2 ns after an edge, so the next edge is edge 1 after release
  task release_reset;
    begin
      rst_n       = 1'b1;
      edge_count  = 0;
      ready_edge  = -1;
      in_reset    = 1'b0;
      known_watch = 1'b1;
    end
  endtask

  // =========================================================================
  // Test access port
  // =========================================================================

  // TMS and TDI change on the falling edge of TCK, and TDO is read on the
  // rising edge.
  task tck_cycle(input tms, input tdi, output tdo);
    begin
      @(negedge jtag_tck);
      jtag_tms = tms;
      jtag_tdi = tdi;
      @(posedge jtag_tck);
      tdo = jtag_tdo;
    end
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task tap_scan(input select_ir, input integer length, input [31:0] din, output [31:0] dout);
    reg     tdo;
    integer i;
    begin
      tck_cycle(1'b1, 1'b0, tdo);
      if (select_ir) tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      dout = 32'd0;
      for (i = 0; i < length; i = i + 1) begin
        tck_cycle(i == length - 1, din[i], tdo);
        dout[i] = tdo;
      end
      tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
    end
  endtask

  reg [31:0] tap_ir;
  reg [31:0] tap_idcode;
  reg        tap_done;

  task tap_session;
    reg tdo;
    begin
      repeat (5) tck_cycle(1'b1, 1'b0, tdo);
      tck_cycle(1'b0, 1'b0, tdo);
      tap_scan(1'b1, 4, 32'h1, tap_ir);
      tap_scan(1'b0, 32, 32'h0, tap_idcode);
      if (tap_ir[3:0] !== 4'b0101) fail("instruction register capture wrong");
      if (tap_idcode !== IDCODE) fail("IDCODE wrong");
      tap_done = 1'b1;
    end
  endtask

  // =========================================================================
  // Scan shift
  // =========================================================================

  // A one enters every chain and must reach scan_out after exactly as many
  // shifts as the chain has flops. A flop that takes its neighbour's new
  // value in the same edge shortens the count.
  integer chain_length [0:7];
  integer chain_seen   [0:7];
  integer scan_errors;

  task scan_shift;
    reg [8*64-1:0] lengths;
    integer        chain;
    integer        longest;
    integer        shift;
    begin
      scan_errors = 0;
      for (chain = 0; chain < 8; chain = chain + 1) chain_length[chain] = 0;
      if (!$value$plusargs("chains=%s", lengths) ||
          $sscanf(lengths, "%d,%d,%d,%d,%d,%d,%d,%d", chain_length[0], chain_length[1],
                  chain_length[2], chain_length[3], chain_length[4], chain_length[5],
                  chain_length[6], chain_length[7]) != 8)
        fail("scan chain lengths missing");
      longest = 0;
      for (chain = 0; chain < 8; chain = chain + 1) begin
        chain_seen[chain] = 0;
        if (chain_length[chain] > longest) longest = chain_length[chain];
      end

      scan_in = 8'hFF;
      next_cycle;
      scan_in = 8'h00;
      for (shift = 1; shift <= longest + 16; shift = shift + 1) begin
        for (chain = 0; chain < 8; chain = chain + 1)
          if (scan_out[chain] === 1'b1 && chain_seen[chain] == 0) chain_seen[chain] = shift;
        next_cycle;
      end

      for (chain = 0; chain < 8; chain = chain + 1) begin
        $display("scan chain %0d: one out after %0d shifts, %0d flops stitched",
                 chain, chain_seen[chain], chain_length[chain]);
        if (chain_seen[chain] != chain_length[chain]) scan_errors = scan_errors + 1;
      end
      if (errors + scan_errors == 0)
        $display("RESET PASS  scan shift, every chain as long as stitched");
      else
        $display("RESET FAIL  scan shift, %0d of 8 chains not as long as stitched, %0d other failures",
                 scan_errors, errors);
      $finish(0);
    end
  endtask

  // =========================================================================
  // Cases
  // =========================================================================

  integer ready_power_on;
  integer ready_mid_reset;
  integer reply_wait;
  integer beat;
  integer payload;

  // Both resets from time 0, the TAP released first. The first read is
  // presented from the release, because the ingest clock gate, and with it
  // in_ready, stays closed while no beat is offered.
  task power_on_case;
    begin
      #200;
      jtag_trst_n = 1'b1;
      repeat (RESET_CYCLES) next_cycle;
      release_reset;
      fork
        tap_session;
        read_register(8'h00, 8'h01, ID_VALUE);
      join
      ready_power_on = ready_edge;
      $display("power-on: in_ready high at edge %0d after release, TAP IR %b IDCODE %h, ID register against %h",
               ready_power_on, tap_ir[3:0], tap_idcode, ID_VALUE);
      read_register(8'h04, 8'h02, STATUS_RESET);
      read_register(8'h01, 8'h03, LINE_RESET);
      wait_replies;
    end
  endtask

  // Core reset after the header of a reply, with a pixel packet coming in
  task mid_activity_case;
    begin
      phase = "mid-activity";
      write_register(8'h01, 32'd64);
      read_register(8'h01, RESET_TAG, 32'd64);
      beat = beats_taken;
      fork : traffic
        begin
          send_beat({4'd1, 8'd15, 51'd0, 1'b1}, 1'b0);
          for (payload = 0; payload < 15; payload = payload + 1)
            send_beat({16'(payload), 16'(payload + 1), 16'(payload + 2), 16'(payload + 3)}, payload == 14);
        end
        begin
          reply_wait = 0;
          while (!header_seen && reply_wait < REPLY_TIMEOUT) begin
            next_cycle;
            reply_wait = reply_wait + 1;
          end
          if (!header_seen) fail("no reply before the mid-activity reset");
          disable traffic;
        end
      join
      $display("mid-activity: core reset after the reply header, out_valid %b, in_valid %b, %0d pixel beats taken",
               out_valid, in_valid, beats_taken - beat);
      core_reset;
      read_register(8'h01, 8'h31, LINE_RESET);
      ready_mid_reset = ready_edge;
      $display("mid-activity: in_ready high at edge %0d after release", ready_mid_reset);
      read_register(8'h00, 8'h32, ID_VALUE);
      read_register(8'h04, 8'h33, STATUS_RESET);
      wait_replies;
      repeat (8) next_cycle;
    end
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin : stimulus
    header_seen = 1'b0;
    tap_done    = 1'b0;
    rst_n       = 1'b0;
    jtag_trst_n = 1'b0;
    in_data     = 64'd0;
    in_valid    = 1'b0;
    in_last     = 1'b0;
    out_ready   = 1'b1;
    jtag_tms    = 1'b1;
    jtag_tdi    = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 8'd0;

    // Shift only, in test mode, where rst_n reaches the flops directly.
    // Shifting starts at the release, so the chains hold only reset and
    // unknown values. Every other check is off.
    if ($test$plusargs("scan_shift")) begin
      test_mode  = 1'b1;
      scan_en    = 1'b1;
      out_ready  = 1'b0;
      in_reset   = 1'b0;
      ready_edge = 0;
      repeat (4) next_cycle;
      rst_n = 1'b1;
      scan_shift;
    end else begin
      power_on_case;
      mid_activity_case;
      if (!tap_done) fail("TAP session not finished");
      finish_run("");
    end
  end

  // A hung sequence fails
  initial begin
    #(TIME_LIMIT_NS);
    fail("time-out");
    finish_run(", time-out");
  end

  task finish_run(input string note);
    begin
      if (errors == 0 && x_samples == 0)
        $display("RESET PASS  %0d cycles checked, 0 unknown, in_ready at edges %0d and %0d, %0d replies",
                 samples, ready_power_on, ready_mid_reset, replies_checked);
      else begin
        if (unknown_mask != 12'd0) begin
          $write("unknown at some sample:");
          if (unknown_mask[11]) $write(" in_ready");
          if (unknown_mask[10]) $write(" out_valid");
          if (unknown_mask[9]) $write(" out_last");
          if (unknown_mask[8]) $write(" jtag_tdo");
          for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1)
            if (unknown_mask[bit_index]) $write(" scan_out[%0d]", bit_index);
          $write("\n");
        end
        $display("RESET FAIL  %0d of %0d cycles with an unknown control output, %0d other failures%0s",
                 x_samples, samples, errors - x_samples, note);
      end
      $finish(0);
    end
  endtask

endmodule
