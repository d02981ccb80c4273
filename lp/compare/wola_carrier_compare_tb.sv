// -----------------------------------------------------------------------------
// wola_carrier_compare_tb.sv
// Release 1.0 and gated partitions side by side
// -----------------------------------------------------------------------------

module wola_carrier_compare_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int EDGES        = 400000;
  localparam int REPORT_LIMIT = 10;

  // ===========================================================================
  // Ports, driven alike into both partitions
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic        clk_en;
  logic        in_valid;
  logic        in_first;
  logic [31:0] in_data;
  logic        sym_start;
  logic        sym_mute;
  logic        sym_numerology;
  logic        sym_tail_valid;
  logic [7:0]  sym_prefix;
  logic [7:0]  sym_window;
  logic [7:0]  sym_window_next;
  logic [31:0] sym_phase;
  logic [31:0] sym_fcw;
  logic        cfg_valid;
  logic        cfg_write;
  logic [8:0]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic        bist_enable;
  logic        bist_valid;
  logic        bist_write;
  logic        bist_pass;
  logic        bist_data;
  logic [7:0]  bist_addr;
  logic        scan_mode;
  logic        scan_en;
  logic [3:0]  scan_in;

  // Outputs of each, packed in one word
  localparam int OUT_BITS = 1 + 32 + 1 + 1 + 16 + 3 + 4;

  logic [OUT_BITS-1:0] frozen_pins;
  logic [OUT_BITS-1:0] gated_pins;

  frozen_wola_carrier u_frozen (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_en          (clk_en),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_data         (in_data),
    .in_credit       (frozen_pins[0]),
    .out_data        (frozen_pins[32:1]),
    .out_active      (frozen_pins[33]),
    .sym_start       (sym_start),
    .sym_mute        (sym_mute),
    .sym_numerology  (sym_numerology),
    .sym_tail_valid  (sym_tail_valid),
    .sym_prefix      (sym_prefix),
    .sym_window      (sym_window),
    .sym_window_next (sym_window_next),
    .sym_phase       (sym_phase),
    .sym_fcw         (sym_fcw),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (frozen_pins[34]),
    .cfg_rdata       (frozen_pins[50:35]),
    .bist_enable     (bist_enable),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_pass       (bist_pass),
    .bist_data       (bist_data),
    .bist_addr       (bist_addr),
    .bist_fail       (frozen_pins[53:51]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (frozen_pins[57:54])
  );

  wola_carrier u_gated (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_en          (clk_en),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_data         (in_data),
    .in_credit       (gated_pins[0]),
    .out_data        (gated_pins[32:1]),
    .out_active      (gated_pins[33]),
    .sym_start       (sym_start),
    .sym_mute        (sym_mute),
    .sym_numerology  (sym_numerology),
    .sym_tail_valid  (sym_tail_valid),
    .sym_prefix      (sym_prefix),
    .sym_window      (sym_window),
    .sym_window_next (sym_window_next),
    .sym_phase       (sym_phase),
    .sym_fcw         (sym_fcw),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (gated_pins[34]),
    .cfg_rdata       (gated_pins[50:35]),
    .bist_enable     (bist_enable),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_pass       (bist_pass),
    .bist_data       (bist_data),
    .bist_addr       (bist_addr),
    .bist_fail       (gated_pins[53:51]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (gated_pins[57:54])
  );

  // ===========================================================================
  // Clock
  // ===========================================================================

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.138;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Each stretch of the run has its own mix. An orderly stretch keeps to the
  // credits and sends whole IFFT symbols at the symbol period's pace, and a
  // lawless one drives every input at random. The clock enable is held or
  // toggles, and register, BIST and reset traffic have their own rates.
  int  symbol_gap;
  int  credits;
  int  ifft_left;
  int  symbol_left;
  int  stop_percent;
  int  stop_left;
  int  access_percent;
  int  bist_left;
  int  reset_left;
  int  stretch_left;
  bit  realistic;

  function automatic bit chance(input int percent);
    return ($urandom_range(99) < percent);
  endfunction

  task automatic new_stretch();
    stretch_left   = $urandom_range(20000, 2000);
    realistic      = chance(50);
    symbol_gap     = realistic ? 4 * $urandom_range(1096, 548) : $urandom_range(200, 1);
    stop_percent   = chance(30) ? 0 : $urandom_range(10);
    access_percent = $urandom_range(5);
  endtask

  task automatic drive();
    if (stretch_left == 0)
      new_stretch();
    stretch_left--;

    // Core reset, asserted between edges
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0)
        rst_n = 1'b1;
    end else if (chance(1) && $urandom_range(199) == 0) begin
      #($urandom_range(1000) * period_ns / 4000.0);
      rst_n      = 1'b0;
      reset_left = $urandom_range(8, 1);
      scan_mode  = chance(20);
    end

    // Clock enable
    if (stop_left > 0) begin
      stop_left--;
      clk_en = 1'b0;
    end else if (chance(stop_percent)) begin
      stop_left = $urandom_range(30);
      clk_en    = 1'b0;
    end else begin
      clk_en = 1'b1;
    end

    // Samples
    if (realistic) begin
      in_valid = (credits > 0) && chance(30);
      in_first = in_valid && (ifft_left == 0);
      if (in_first)
        ifft_left = $urandom_range(2200, 128);
      if (in_valid) begin
        credits--;
        ifft_left--;
      end
    end else begin
      in_valid = chance(30);
      in_first = chance(20);
    end
    in_data = $urandom;

    // Symbols, with settings that change under way
    if (symbol_left > 0)
      symbol_left--;
    sym_start = (symbol_left == 0) || (!realistic && chance(1));
    if (symbol_left == 0)
      symbol_left = symbol_gap;
    if (sym_start || !realistic) begin
      sym_mute        = chance(30);
      sym_numerology  = chance(50);
      sym_tail_valid  = chance(70);
      sym_prefix      = $urandom;
      sym_window      = $urandom;
      sym_window_next = $urandom;
    end
    sym_phase = $urandom;
    sym_fcw   = $urandom;

    // Register port
    cfg_valid = chance(access_percent);
    cfg_write = chance(50);
    cfg_addr  = chance(50) ? 9'h100 + 9'($urandom_range(255)) : 9'($urandom);
    cfg_wdata = $urandom;

    // Memory BIST
    if (bist_left > 0) begin
      bist_left--;
      bist_enable = (bist_left != 0);
    end else if (chance(1) && $urandom_range(99) == 0) begin
      bist_left   = $urandom_range(600, 20);
      bist_enable = 1'b1;
    end
    bist_valid = chance(50);
    bist_write = chance(50);
    bist_pass  = chance(50);
    bist_data  = chance(50);
    bist_addr  = $urandom;

    scan_in = $urandom;
  endtask

  // ===========================================================================
  // Comparison
  // ===========================================================================

  int seed;
  int edge_count;
  int mismatch_count;
  int stopped_edges;
  int symbol_count;
  int access_count;
  int bist_edges;
  int reset_count;
  int output_changes;

  logic [OUT_BITS-1:0] last_pins;

  // Every output pin after every edge, unknowns included
  always @(negedge clk) begin
    if (gated_pins !== frozen_pins) begin
      if (mismatch_count < REPORT_LIMIT)
        $display("edge %0d: release 1.0 pins %h, gated pins %h", edge_count, frozen_pins, gated_pins);
      mismatch_count++;
    end
    if (gated_pins !== last_pins)
      output_changes++;
    last_pins = gated_pins;
  end

  always @(posedge clk) begin
    if (!rst_n)
      credits = 0;
    else if (frozen_pins[0] === 1'b1)
      credits++;
    edge_count++;
    stopped_edges += (clk_en == 1'b0);
    symbol_count  += (sym_start == 1'b1);
    access_count  += (cfg_valid == 1'b1);
    bist_edges    += (bist_enable == 1'b1);
    reset_count   += (rst_n == 1'b0);
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    rst_n          = 1'b0;
    clk_en         = 1'b1;
    scan_mode      = 1'b0;
    scan_en        = 1'b0;
    bist_enable    = 1'b0;
    stretch_left   = 0;
    symbol_left    = 4;
    stop_left      = 0;
    bist_left      = 0;
    reset_left     = 8;
    credits        = 0;
    ifft_left      = 0;
    mismatch_count = 0;
    drive();

    repeat (EDGES) begin
      @(negedge clk);
      drive();
    end

    $display("seed %0d: %0d edges, %0d with clk_en low, %0d symbol starts, %0d register accesses, %0d in BIST, %0d in reset",
             seed, edge_count, stopped_edges, symbol_count, access_count, bist_edges, reset_count);
    $display("%0d output changes, %0d edges with unlike pins", output_changes, mismatch_count);
    if (mismatch_count != 0 || output_changes < EDGES / 10)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
