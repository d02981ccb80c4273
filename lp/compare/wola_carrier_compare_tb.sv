// -----------------------------------------------------------------------------
// wola_carrier_compare_tb.sv
// Release 1.0 and gated partitions side by side
// -----------------------------------------------------------------------------

module wola_carrier_compare_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RANDOM_EDGES   = 400000;
  localparam int REPORT_LIMIT   = 10;
  localparam int CREDITS        = 256;
  localparam int BIST_ENTRY     = 8;
  localparam int BIST_DRAIN     = 16;
  localparam int ACK_LIMIT      = 12;
  localparam int SUFFIX_SAMPLES = 100;
  localparam int RESTART_SAMPLE = 40;

  localparam logic [8:0] STATUS_ADDRESS = 9'h003;
  localparam logic [8:0] RAMP_ADDRESS   = 9'h100;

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

  wola_carrier dut (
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
  // Comparison and counts
  // ===========================================================================

  // Counts are cleared here and not in the main block, because Verilator
  // 5.046 read back a count that the main block had also cleared as 0 at the
  // end of the run.
  int  edge_count     = 0;
  int  mismatch_count = 0;
  int  output_changes = 0;
  int  stopped_edges  = 0;
  int  symbol_count   = 0;
  int  access_count   = 0;
  int  bist_edges     = 0;
  int  reset_edges    = 0;
  int  credits        = 0;
  int  ack_count      = 0;
  bit  clock_ran      = 1'b0;

  logic [OUT_BITS-1:0] last_pins;

  // Every output pin after every edge, unknowns included
  always @(negedge clk) begin
    if (edge_count > 0 && gated_pins !== frozen_pins) begin
      if (mismatch_count < REPORT_LIMIT)
        $display("edge %0d: release 1.0 pins %h, gated pins %h", edge_count, frozen_pins, gated_pins);
      mismatch_count++;
    end
    if (gated_pins !== last_pins)
      output_changes++;
    last_pins = gated_pins;
  end

  // A credit counts at an edge that the partition's clock passes, which
  // needs clk_en at the edge before.
  always @(posedge clk) begin
    if (!rst_n)
      credits = 0;
    else if (clock_ran && frozen_pins[0] === 1'b1)
      credits++;
    if (frozen_pins[34] === 1'b1)
      ack_count++;
    clock_ran = (clk_en === 1'b1);
    edge_count++;
    stopped_edges += (clk_en == 1'b0);
    symbol_count  += (sym_start == 1'b1);
    access_count  += (cfg_valid == 1'b1);
    bist_edges    += (bist_enable == 1'b1);
    reset_edges   += (rst_n == 1'b0);
  end

  // ===========================================================================
  // Directed steps
  // ===========================================================================

  // Inputs change half a period after each edge.
  task automatic tick(input int count = 1);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic quiet();
    in_valid        = 1'b0;
    in_first        = 1'b0;
    sym_start       = 1'b0;
    cfg_valid       = 1'b0;
    bist_valid      = 1'b0;
    scan_in         = 4'd0;
  endtask

  task automatic reset_partitions();
    quiet();
    rst_n = 1'b0;
    tick(4);
    rst_n = 1'b1;
    tick(2 * CREDITS);
  endtask

  // Every SRAM written to zero through BIST, so that both partitions read
  // the same words wherever the run has not written
  task automatic clear_memories();
    bist_enable = 1'b1;
    tick(BIST_ENTRY);
    for (int address = 0; address < 256; address++) begin
      bist_valid = 1'b1;
      bist_write = 1'b1;
      bist_pass  = 1'b0;
      bist_data  = 1'b0;
      bist_addr  = 8'(address);
      tick();
    end
    bist_valid  = 1'b0;
    bist_enable = 1'b0;
    tick(BIST_DRAIN);
  endtask

  task automatic config_send(input bit write, input logic [8:0] address, input logic [15:0] data);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    tick();
    cfg_valid = 1'b0;
  endtask

  task automatic config_wait(input int acks);
    int waited = 0;
    while (ack_count < acks && waited < 4 * ACK_LIMIT) begin
      tick();
      waited++;
    end
  endtask

  task automatic ramp_fill();
    for (int index = 0; index < 256; index++) begin
      config_send(1'b1, RAMP_ADDRESS + 9'(index), 16'($urandom));
      config_wait(ack_count + 1);
    end
  endtask

  // A second access while the first is pending, at each distance that the
  // answer allows, and then a plain access. The interface keeps one access
  // outstanding, so the pins here are those of release 1.0 alone.
  task automatic run_overlap();
    reset_partitions();
    clear_memories();
    ramp_fill();
    for (int round = 0; round < 64; round++) begin
      config_send(chance(50), chance(50) ? STATUS_ADDRESS : RAMP_ADDRESS + 9'($urandom_range(255)), 16'($urandom));
      tick($urandom_range(4));
      config_send(chance(50), chance(50) ? STATUS_ADDRESS : RAMP_ADDRESS + 9'($urandom_range(255)), 16'($urandom));
      tick(2 * ACK_LIMIT);
      config_send(1'b0, RAMP_ADDRESS + 9'($urandom_range(255)), 16'd0);
      tick(2 * ACK_LIMIT);
    end
  endtask

  // A symbol is cut while it captures its suffix, at each phase of the
  // sample period, by a new symbol start or by a core reset. A later symbol
  // then reads that suffix as its tail. The specification gives the first
  // symbol of a timing tail_valid = 0, and the next one tail_valid = 0 after
  // a muted symbol, so the pins here are those of release 1.0 alone.
  task automatic cut_suffix(input int phase, input bit by_reset);
    int cut_edge;
    bit first;

    reset_partitions();
    clear_memories();
    ramp_fill();

    // Symbol 0, unmuted, capturing 100 suffix samples
    first = 1'b1;
    repeat (64) begin
      in_valid = (credits > 0);
      in_first = in_valid && first;
      in_data  = $urandom;
      first    = first && !in_valid;
      credits -= in_valid;
      tick();
    end
    sym_start       = 1'b1;
    sym_mute        = 1'b0;
    sym_numerology  = 1'b1;
    sym_tail_valid  = 1'b0;
    sym_prefix      = 8'd16;
    sym_window      = 8'd8;
    sym_window_next = 8'(SUFFIX_SAMPLES);
    sym_phase       = $urandom;
    sym_fcw         = $urandom;
    cut_edge        = edge_count + 4 * (16 + RESTART_SAMPLE) + phase;
    while (edge_count < cut_edge) begin
      in_valid  = (credits > 0);
      in_first  = 1'b0;
      in_data   = $urandom;
      credits  -= in_valid;
      tick();
      sym_start = 1'b0;
    end
    quiet();

    // The cut, then muted symbols, the last of which reads the suffix's half
    // of the tail buffer
    if (by_reset) begin
      #(period_ns / 4.0);
      reset_partitions();
      send_muted(1'b0, 8'd0);
    end
    send_muted(1'b1, 8'd128);
  endtask

  task automatic send_muted(input bit tail_valid, input logic [7:0] window);
    sym_start       = 1'b1;
    sym_mute        = 1'b1;
    sym_tail_valid  = tail_valid;
    sym_window      = window;
    sym_window_next = 8'd0;
    tick();
    sym_start = 1'b0;
    tick(4 * 128 + 300);
  endtask

  task automatic run_restart();
    for (int phase = 0; phase < 8; phase++) begin
      cut_suffix(phase, 1'b0);
      cut_suffix(phase, 1'b1);
    end
  endtask

  // ===========================================================================
  // Random inputs
  // ===========================================================================

  // Each stretch of the run has its own mix. Samples keep to the credits in
  // an orderly stretch and come as whole IFFT symbols at the symbol period's
  // pace, and every input is random in a lawless one. The clock enable is
  // held or toggles, and register, BIST and reset traffic have their own
  // rates. The lawless stretches break the input rules that the RTL's
  // assertions state, so this run is for the simulator's comparison runs.
  int  symbol_gap;
  int  symbol_left;
  int  stop_percent;
  int  stop_left;
  int  access_percent;
  int  bist_left;
  int  reset_left;
  int  stretch_left;
  int  ifft_left;
  bit  orderly;

  function automatic bit chance(input int percent);
    return ($urandom_range(99) < percent);
  endfunction

  task automatic new_stretch();
    stretch_left   = $urandom_range(20000, 2000);
    orderly        = chance(50);
    symbol_gap     = orderly ? 4 * $urandom_range(1096, 548) : $urandom_range(200, 1);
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
    if (orderly) begin
      in_valid = (credits > 0) && clock_ran && chance(30);
      in_first = in_valid && (ifft_left == 0);
      if (in_first)
        ifft_left = $urandom_range(2200, 1100);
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
    sym_start = (symbol_left == 0) || (!orderly && chance(1));
    if (symbol_left == 0)
      symbol_left = symbol_gap;
    if (sym_start || !orderly) begin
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
    cfg_addr  = chance(50) ? RAMP_ADDRESS + 9'($urandom_range(255)) : 9'($urandom);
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

  task automatic run_random();
    stretch_left = 0;
    symbol_left  = 4;
    stop_left    = 0;
    bist_left    = 0;
    reset_left   = 8;
    ifft_left    = 0;
    rst_n        = 1'b0;
    drive();
    repeat (RANDOM_EDGES) begin
      tick();
      drive();
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    rst_n           = 1'b0;
    clk_en          = 1'b1;
    scan_mode       = 1'b0;
    scan_en         = 1'b0;
    bist_enable     = 1'b0;
    bist_write      = 1'b0;
    bist_pass       = 1'b0;
    bist_data       = 1'b0;
    bist_addr       = 8'd0;
    cfg_write       = 1'b0;
    cfg_addr        = 9'd0;
    cfg_wdata       = 16'd0;
    in_data         = 32'd0;
    sym_mute        = 1'b1;
    sym_numerology  = 1'b0;
    sym_tail_valid  = 1'b0;
    sym_prefix      = 8'd0;
    sym_window      = 8'd0;
    sym_window_next = 8'd0;
    sym_phase       = 32'd0;
    sym_fcw         = 32'd0;
    quiet();

    case (test_name)
      "random":  run_random();
      "overlap": run_overlap();
      "restart": run_restart();
      default:   $display("unknown test %s", test_name);
    endcase

    $display("test %s, seed %0d: %0d edges, %0d with clk_en low, %0d symbol starts, %0d register accesses, %0d in BIST, %0d in reset",
             test_name, seed, edge_count, stopped_edges, symbol_count, access_count, bist_edges, reset_edges);
    $display("%0d output changes, %0d edges with unlike pins", output_changes, mismatch_count);
    if (mismatch_count != 0 || output_changes < edge_count / 100 ||
        !(test_name inside {"random", "overlap", "restart"}))
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
