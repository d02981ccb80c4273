// -----------------------------------------------------------------------------
// wola_carrier_tb.sv
// Partition testbench against the reference model
// -----------------------------------------------------------------------------

module wola_carrier_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Sizes and limits
  // ===========================================================================

  localparam int CREDITS        = 256;
  localparam int RESET_CYCLES   = 16;
  localparam int RESET_HOLD     = 6;
  localparam int RELEASE_LIMIT  = 8;
  localparam int QUIET_CYCLES   = 64;
  localparam int LOG_DEPTH      = 262144;
  localparam int QUEUE_DEPTH    = 65536;
  localparam int SCHEDULE_DEPTH = 64;
  localparam int WATCHDOG_EDGES = 100000;

  // Case files
  localparam int EXPECT_DEPTH   = 200000;
  localparam int RUN_WORDS      = 5;
  localparam int CASE_LEAD      = 16;
  localparam int CASE_TAIL      = 400;

  localparam int ACK_LIMIT      = 12;
  localparam int SAMPLE_CYCLES  = 4;
  localparam int BODY_30KHZ     = 1024;
  localparam int PREFIX_SHORT   = 72;
  localparam int PREFIX_LONG    = 88;
  localparam int WINDOW_30KHZ   = 72;

  // Activity windows, in edges
  // A sample read at slot R leaves the window at edge L = R + 4 (buffer
  // output register and three window stages). The flush runs for 160
  // cycles after the last window output that can be nonzero, so out_active
  // must read 1 at every edge up to L + 160. Being registered, it can read
  // 0 from L + 161 on, and it must do so by L + 164: the specification does
  // not fix where inside the partition the last output is detected, so one
  // sample period is allowed for it. A longer window, or a flush that never
  // ends, misses that bound.
  localparam int WINDOW_DELAY   = 4;
  localparam int FLUSH_CYCLES   = 160;
  localparam int FALL_MARGIN    = 3;
  localparam int RISE_LEAD      = 2;

  // A credit return, discard or configuration access ends with its last
  // credit pulse or its cfg_ack, and out_active must be 0 within one sample
  // period of it. BIST exit mirrors the 8-cycle entry.
  localparam int SETTLE_EDGES   = 4;
  localparam int BIST_ENTRY     = 8;
  localparam int BIST_DRAIN     = 16;

  // Flops of the partition's reset synchronizer
  localparam int SYNC_STAGES    = 2;

  localparam logic [8:0] STATUS_ADDRESS = 9'h003;
  localparam logic [8:0] RAMP_ADDRESS   = 9'h100;

  // ===========================================================================
  // Ports of the design
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic        clk_en;

  logic        in_valid;
  logic        in_first;
  logic [31:0] in_data;
  logic        in_credit;

  logic [31:0] out_data;
  logic        out_active;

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
  logic        cfg_ack;
  logic [15:0] cfg_rdata;

  logic        bist_enable;
  logic        bist_valid;
  logic        bist_write;
  logic        bist_pass;
  logic        bist_data;
  logic [7:0]  bist_addr;
  logic [2:0]  bist_fail;

  logic        scan_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  wola_carrier dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_en          (clk_en),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_data         (in_data),
    .in_credit       (in_credit),
    .out_data        (out_data),
    .out_active      (out_active),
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
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .bist_enable     (bist_enable),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_pass       (bist_pass),
    .bist_data       (bist_data),
    .bist_addr       (bist_addr),
    .bist_fail       (bist_fail),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================

  string test_name;
  real   period_ns = 8.138;
  real   sample_ns = 0.5;
  real   drive_ns  = 1.0;

  int edge_count = 0;
  int last_fall  = 0;
  bit active_log [LOG_DEPTH];

  // Reset and credits
  int reset_edge        = 0;
  int release_edge      = 0;
  int credit_pulses     = 0;
  int first_credit_edge = -1;
  int last_credit_edge  = -1;
  int credits_held      = 0;

  // IFFT queue
  logic [31:0] queue_data    [QUEUE_DEPTH];
  bit          queue_first   [QUEUE_DEPTH];
  int          queue_release [QUEUE_DEPTH];
  int          queue_head = 0;
  int          queue_tail = 0;
  int          samples_sent = 0;

  // Symbol schedule
  int          schedule_read        [SCHEDULE_DEPTH];
  bit          schedule_mute        [SCHEDULE_DEPTH];
  bit          schedule_numerology  [SCHEDULE_DEPTH];
  bit          schedule_tail_valid  [SCHEDULE_DEPTH];
  logic [7:0]  schedule_prefix      [SCHEDULE_DEPTH];
  logic [7:0]  schedule_window      [SCHEDULE_DEPTH];
  logic [7:0]  schedule_window_next [SCHEDULE_DEPTH];
  logic [31:0] schedule_phase       [SCHEDULE_DEPTH];
  logic [31:0] schedule_fcw         [SCHEDULE_DEPTH];
  int          schedule_count = 0;
  int          schedule_next  = 0;
  int          next_read      = 0;

  // Configuration bus
  bit          config_open    = 1'b0;
  int          config_edge    = 0;
  int          ack_edge       = 0;
  logic [15:0] ack_data       = '0;
  int          access_count   = 0;
  int          ack_count      = 0;
  int          longest_ack    = 0;

  // Filler for fields that no valid qualifies
  logic [31:0] noise          = 32'h2545_f491;

  // Outputs seen
  bit          checking       = 1'b0;
  bit          bist_sound     = 1'b1;
  int          data_edges     = 0;
  int          watchdog_edges = WATCHDOG_EDGES;

  // Model case
  string        case_folder;
  logic [127:0] symbol_words [SCHEDULE_DEPTH + 1];
  logic [63:0]  entry_words  [QUEUE_DEPTH + 1];
  logic [15:0]  ramp_words   [257];
  logic [63:0]  expect_words [EXPECT_DEPTH + 1];
  logic [31:0]  run_words    [RUN_WORDS + 1];
  int           symbol_count     = 0;
  int           entry_count      = 0;
  int           expect_count     = 0;
  bit           comparing        = 1'b0;
  int           case_zero        = 0;
  int           expect_first     = 0;
  int           expect_last      = 0;
  int           compared         = 0;
  int           compared_nonzero = 0;
  int           measure_start    = -1;
  int           measure_end      = -1;
  real          measure_start_ns = 0.0;
  real          measure_end_ns   = 0.0;

  // ===========================================================================
  // Clock
  // ===========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.138;
    sample_ns = period_ns / 16.0;
    drive_ns  = period_ns / 8.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    edge_count = edge_count + 1;

  // ===========================================================================
  // Helpers
  // ===========================================================================

  // The caller is parked after $finish, which only ends the simulation at
  // the end of the time step, so that no later line follows the failure.
  event never;

  task automatic bench_fail(input string reason);
    $display("BENCH FAIL at edge %0d: %s", edge_count, reason);
    $finish;
    @(never);
  endtask

  // Inputs are driven one eighth of a period after an edge, outputs are
  // read one sixteenth after it, so both belong to that edge.
  task automatic tick();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic wait_edge(input int target);
    while (edge_count < target)
      tick();
  endtask

  function automatic logic [31:0] sample_value(input int index);
    logic [31:0] mixed;
    mixed = 32'(index) * 32'h9e3779b1 + 32'h7f4a7c15;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed;
  endfunction

  function automatic logic [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  function automatic logic [15:0] ramp_pattern(input int address, input int round);
    return 16'(address * 32'h0101) ^ 16'(32'h5a3c + round * 32'h1111);
  endfunction

  // Raised cosine, 32768 standing for 1.0
  function automatic logic [15:0] raised_cosine(input int index, input int window);
    real angle;
    angle = 3.141592653589793 * (real'(index) + 0.5) / real'(window);
    return 16'($rtoi(32768.0 * 0.5 * (1.0 - $cos(angle)) + 0.5));
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================

  task automatic monitor_edge();
    if (edge_count >= LOG_DEPTH)
      bench_fail("activity log full");
    active_log[edge_count] = out_active;

    // Nothing is judged before the first reset has acted
    if (!checking)
      return;

    // Reset
    if (!rst_n) begin
      if (in_credit)
        bench_fail("in_credit pulse during reset");
      if (!out_active)
        bench_fail("out_active 0 during reset");
      if (cfg_ack)
        bench_fail("cfg_ack during reset");
    end

    // Output data after the flush
    if (!out_active && out_data != 32'd0)
      bench_fail($sformatf("out_data %08h while out_active is 0", out_data));
    if (out_data != 32'd0)
      data_edges++;
    if (comparing)
      compare_output();

    // Credits
    if (in_credit) begin
      credit_pulses++;
      if (first_credit_edge < 0)
        first_credit_edge = edge_count;
      last_credit_edge = edge_count;
    end

    // Configuration answers, one pulse per access
    if (cfg_ack) begin
      if (!config_open)
        bench_fail("cfg_ack without an open access");
      config_open = 1'b0;
      ack_edge    = edge_count;
      ack_data    = cfg_rdata;
      ack_count++;
      if (ack_edge - config_edge > longest_ack)
        longest_ack = ack_edge - config_edge;
    end
    if (config_open && edge_count - config_edge >= ACK_LIMIT)
      bench_fail($sformatf("no cfg_ack within %0d edges of edge %0d", ACK_LIMIT, config_edge));

    // BIST results on sound SRAMs
    if (bist_sound && bist_fail != 3'd0)
      bench_fail($sformatf("bist_fail %03b on sound SRAMs", bist_fail));
  endtask

  always @(posedge clk) begin
    #(sample_ns);
    monitor_edge();
  end

  // out_data against the model, zero before and after the case's range
  task automatic compare_output();
    int          offset;
    logic [63:0] word;
    logic [31:0] expected;

    offset = edge_count - case_zero;
    if (offset == measure_start)
      measure_start_ns = $realtime - sample_ns;
    if (offset == measure_end)
      measure_end_ns = $realtime - sample_ns;

    expected = 32'd0;
    if (offset >= expect_first && offset <= expect_last) begin
      word = expect_words[offset - expect_first + 1];
      if (int'(word[63:32]) != offset)
        bench_fail($sformatf("expect.hex entry for edge %0d holds edge %0d", offset, int'(word[63:32])));
      expected = word[31:0];
    end
    if (out_data !== expected)
      bench_fail($sformatf("out_data %08h at case edge %0d, model %08h (I %0d Q %0d, model I %0d Q %0d)",
                           out_data, offset, expected, $signed(out_data[31:16]), $signed(out_data[15:0]),
                           $signed(expected[31:16]), $signed(expected[15:0])));
    compared++;
    if (expected != 32'd0)
      compared_nonzero++;
  endtask

  initial begin
    wait (edge_count > watchdog_edges);
    bench_fail("watchdog");
  end

  // ===========================================================================
  // IFFT model
  // ===========================================================================

  // A credit pulse seen at an edge is usable from the next edge on, as for
  // an IFFT that registers its credit input.
  always @(posedge clk) begin
    #(drive_ns);
    in_valid = 1'b0;
    in_data  = next_noise();
    in_first = in_data[7];
    if (!rst_n) begin
      credits_held = 0;
    end else begin
      if (credits_held > 0 && queue_head < queue_tail && edge_count >= queue_release[queue_head]) begin
        in_valid = 1'b1;
        in_first = queue_first[queue_head];
        in_data  = queue_data[queue_head];
        queue_head++;
        credits_held--;
        samples_sent++;
      end
      if (in_credit) begin
        credits_held++;
        if (credits_held > CREDITS)
          bench_fail("the IFFT holds more than 256 credits");
      end
    end
  end

  // One symbol of P + N samples, first flag on sample 0 when flagged
  task automatic queue_symbol(input int prefix, input int release_at, input bit flagged, input int seed);
    for (int index = 0; index < prefix + BODY_30KHZ; index++) begin
      if (queue_tail >= QUEUE_DEPTH)
        bench_fail("IFFT queue full");
      queue_data[queue_tail]    = sample_value(seed * 4096 + index);
      queue_first[queue_tail]   = flagged && (index == 0);
      queue_release[queue_tail] = release_at;
      queue_tail++;
    end
  endtask

  // ===========================================================================
  // Symbol control
  // ===========================================================================

  // The sym_ inputs change after edge R - 5 and are sampled at R - 4. Only
  // sym_start qualifies the fields, so they carry noise in every other cycle.
  always @(posedge clk) begin
    #(drive_ns);
    sym_start = 1'b0;
    {sym_mute, sym_numerology, sym_tail_valid, sym_prefix} = 11'(next_noise());
    {sym_window, sym_window_next}                          = 16'(next_noise());
    sym_phase                                              = next_noise();
    sym_fcw                                                = next_noise();
    if (schedule_next < schedule_count) begin
      if (edge_count > schedule_read[schedule_next] - 5)
        bench_fail("symbol scheduled too late");
      if (edge_count == schedule_read[schedule_next] - 5) begin
        sym_start       = 1'b1;
        sym_mute        = schedule_mute[schedule_next];
        sym_numerology  = schedule_numerology[schedule_next];
        sym_tail_valid  = schedule_tail_valid[schedule_next];
        sym_prefix      = schedule_prefix[schedule_next];
        sym_window      = schedule_window[schedule_next];
        sym_window_next = schedule_window_next[schedule_next];
        sym_phase       = schedule_phase[schedule_next];
        sym_fcw         = schedule_fcw[schedule_next];
        schedule_next++;
      end
    end
  end

  // 30 kHz symbols back to back from next_read; returns the read slot R
  task automatic add_symbol(output int read_slot, input bit mute, input bit tail_valid,
                            input int prefix, input int window, input int window_next);
    if (schedule_count >= SCHEDULE_DEPTH)
      bench_fail("symbol schedule full");
    read_slot = next_read;
    schedule_read[schedule_count]        = read_slot;
    schedule_mute[schedule_count]        = mute;
    schedule_numerology[schedule_count]  = 1'b1;
    schedule_tail_valid[schedule_count]  = tail_valid;
    schedule_prefix[schedule_count]      = 8'(prefix);
    schedule_window[schedule_count]      = 8'(window);
    schedule_window_next[schedule_count] = 8'(window_next);
    schedule_phase[schedule_count]       = 32'h1000_0000 * 32'(schedule_count);
    schedule_fcw[schedule_count]         = 32'h0123_4567;
    schedule_count++;
    next_read = read_slot + SAMPLE_CYCLES * (prefix + BODY_30KHZ);
  endtask

  function automatic int last_read(input int read_slot, input int prefix);
    return read_slot + SAMPLE_CYCLES * (prefix + BODY_30KHZ - 1);
  endfunction

  // Timing stops, as after a restarting strobe or a core reset
  task automatic stop_schedule();
    schedule_next = schedule_count;
  endtask

  // ===========================================================================
  // Activity checks over the log
  // ===========================================================================

  // Checks run at drive points, after the monitor has logged the edge
  task automatic check_logged(input int last);
    if (last > edge_count)
      bench_fail($sformatf("check of edge %0d before it was logged", last));
  endtask

  task automatic expect_high(input int first, input int last, input string what);
    check_logged(last);
    for (int index = first; index <= last; index++)
      if (!active_log[index])
        bench_fail($sformatf("out_active 0 at edge %0d, %s (1 expected from %0d to %0d)",
                             index, what, first, last));
  endtask

  task automatic expect_low(input int first, input int last, input string what);
    check_logged(last);
    for (int index = first; index <= last; index++)
      if (active_log[index])
        bench_fail($sformatf("out_active 1 at edge %0d, %s (0 expected from %0d to %0d)",
                             index, what, first, last));
  endtask

  // 1 up to earliest - 1, first 0 by latest, then 0 up to quiet_until
  task automatic expect_fall(input int from, input int earliest, input int latest,
                             input int quiet_until, input string what);
    int fall;
    check_logged(quiet_until);
    expect_high(from, earliest - 1, what);
    fall = -1;
    for (int index = earliest; index <= latest && fall < 0; index++)
      if (!active_log[index])
        fall = index;
    if (fall < 0)
      bench_fail($sformatf("out_active still 1 at edge %0d, %s (0 expected from %0d at the latest)",
                           latest, what, latest));
    expect_low(fall, quiet_until, what);
    last_fall = fall;
  endtask

  // Flush after the last window output that can be nonzero, read at slot R
  task automatic expect_flush(input int from, input int read_slot, input int quiet_until,
                              input string what);
    int output_edge;
    output_edge = read_slot + WINDOW_DELAY;
    expect_fall(from, output_edge + FLUSH_CYCLES + 1,
                output_edge + FLUSH_CYCLES + 1 + FALL_MARGIN, quiet_until, what);
    $display("out_active falls %0d edges after the last window output, %s",
             last_fall - output_edge, what);
  endtask

  // ===========================================================================
  // Reset and credits
  // ===========================================================================

  // Asserted a quarter period after a drive point, so that no edge is near.
  // The reset acts at once, without a clock edge, except the first one,
  // which may meet a synchronizer that already holds 0 from power-up.
  task automatic assert_reset(input string what);
    bit immediate;
    immediate = checking;
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(period_ns / 16.0);
    if (immediate) begin
      if (!out_active)
        bench_fail($sformatf("out_active 0 right after reset assertion, %s", what));
      if (in_credit)
        bench_fail($sformatf("in_credit 1 right after reset assertion, %s", what));
      if (cfg_ack)
        bench_fail($sformatf("cfg_ack 1 right after reset assertion, %s", what));
      if (out_data != 32'd0)
        bench_fail($sformatf("out_data %08h right after reset assertion, %s", out_data, what));
    end
    reset_edge  = edge_count + 1;
    queue_head  = queue_tail;
    config_open = 1'b0;
    stop_schedule();
    tick();
    checking = 1'b1;
  endtask

  task automatic release_reset(input int cycles);
    repeat (cycles)
      tick();
    #(period_ns / 4.0);
    rst_n = 1'b1;
    release_edge      = edge_count + 1;
    credit_pulses     = 0;
    first_credit_edge = -1;
    last_credit_edge  = -1;
    tick();
  endtask

  // Exactly 256 pulses on consecutive edges, out_active 1 until the last
  task automatic expect_reset_credits(input string what);
    wait_edge(release_edge + RELEASE_LIMIT + CREDITS + QUIET_CYCLES);
    if (credit_pulses != CREDITS)
      bench_fail($sformatf("%0d credit pulses after reset, %s", credit_pulses, what));
    if (first_credit_edge > release_edge + RELEASE_LIMIT)
      bench_fail($sformatf("first credit at edge %0d, %0d edges after release, %s",
                           first_credit_edge, first_credit_edge - release_edge, what));
    if (last_credit_edge - first_credit_edge != CREDITS - 1)
      bench_fail($sformatf("credit pulses not on consecutive edges, %s", what));
    if (credits_held != CREDITS)
      bench_fail($sformatf("IFFT holds %0d credits after reset, %s", credits_held, what));
    expect_fall(reset_edge, last_credit_edge + 1, last_credit_edge + SETTLE_EDGES,
                edge_count - 1, {"credit return, ", what});
    $display("256 credits from edge %0d, %0d after release, out_active falls at %0d, %s",
             first_credit_edge, first_credit_edge - release_edge, last_fall, what);
  endtask

  task automatic reset_and_credits(input string what);
    assert_reset(what);
    release_reset(RESET_CYCLES);
    expect_reset_credits(what);
  endtask

  // ===========================================================================
  // Configuration bus
  // ===========================================================================

  // Only the cycle of cfg_valid qualifies the fields, so they carry noise
  // outside it.
  task automatic config_access(input bit write, input logic [8:0] address,
                               input logic [15:0] data, output logic [15:0] read_data);
    cfg_valid   = 1'b1;
    cfg_write   = write;
    cfg_addr    = address;
    cfg_wdata   = data;
    config_edge = edge_count + 1;
    config_open = 1'b1;
    tick();
    cfg_valid = 1'b0;
    {cfg_write, cfg_addr} = 10'(next_noise());
    cfg_wdata             = 16'(next_noise());
    while (config_open)
      tick();
    access_count++;
    read_data = ack_data;
    expect_high(config_edge + 1, ack_edge, $sformatf("configuration access to %03h", address));
  endtask

  task automatic config_write(input logic [8:0] address, input logic [15:0] data);
    logic [15:0] ignored;
    config_access(1'b1, address, data, ignored);
  endtask

  task automatic config_expect(input logic [8:0] address, input logic [15:0] expected);
    logic [15:0] value;
    config_access(1'b0, address, 16'h0000, value);
    if (value !== expected)
      bench_fail($sformatf("read of %03h gave %04h, %04h expected", address, value, expected));
  endtask

  // After an access with the partition otherwise idle
  task automatic expect_idle_after_access(input int gap, input string what);
    repeat (gap)
      tick();
    if (gap > SETTLE_EDGES)
      expect_fall(config_edge + 1, ack_edge + 1, ack_edge + SETTLE_EDGES, edge_count - 1, what);
  endtask

  task automatic load_raised_cosine(input int window);
    for (int index = 0; index < window; index++)
      config_write(RAMP_ADDRESS + 9'd128 + 9'(index), raised_cosine(index, window));
  endtask

  // ===========================================================================
  // BIST bus
  // ===========================================================================

  task automatic bist_operation(input bit write, input bit pass, input int address, input bit data);
    bist_valid = 1'b1;
    bist_write = write;
    bist_pass  = pass;
    bist_addr  = 8'(address);
    bist_data  = data;
    tick();
    bist_valid = 1'b0;
    {bist_write, bist_pass, bist_data, bist_addr} = 11'(next_noise());
  endtask

  // March C-: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  task automatic march_pass(input bit pass);
    for (int address = 0; address < 256; address++)
      bist_operation(1'b1, pass, address, 1'b0);
    for (int address = 0; address < 256; address++) begin
      bist_operation(1'b0, pass, address, 1'b0);
      bist_operation(1'b1, pass, address, 1'b1);
    end
    for (int address = 0; address < 256; address++) begin
      bist_operation(1'b0, pass, address, 1'b1);
      bist_operation(1'b1, pass, address, 1'b0);
    end
    for (int address = 255; address >= 0; address--) begin
      bist_operation(1'b0, pass, address, 1'b0);
      bist_operation(1'b1, pass, address, 1'b1);
    end
    for (int address = 255; address >= 0; address--) begin
      bist_operation(1'b0, pass, address, 1'b1);
      bist_operation(1'b1, pass, address, 1'b0);
    end
    for (int address = 0; address < 256; address++)
      bist_operation(1'b0, pass, address, 1'b0);
  endtask

  // Returns the edge that samples bist_enable rising
  task automatic bist_enter(output int rise_edge);
    bist_enable = 1'b1;
    rise_edge   = edge_count + 1;
    repeat (BIST_ENTRY)
      tick();
  endtask

  task automatic bist_leave(input int rise_edge, input int quiet, input string what);
    int fall_edge;
    repeat (BIST_DRAIN)
      tick();
    bist_enable = 1'b0;
    fall_edge   = edge_count + 1;
    repeat (quiet)
      tick();
    expect_fall(rise_edge + 1, fall_edge + 2, fall_edge + 1 + BIST_ENTRY, edge_count - 1, what);
    $display("out_active falls %0d edges after bist_enable falls, %s", last_fall - fall_edge, what);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Reset, credits, and a reset asserted in idle, in the credit return and
  // in an unmuted symbol
  task automatic run_credits();
    int read_slot;

    reset_and_credits("first reset");

    assert_reset("idle");
    release_reset(RESET_HOLD);
    expect_reset_credits("reset in idle");

    assert_reset("idle again");
    release_reset(RESET_HOLD);
    wait_edge(release_edge + RELEASE_LIMIT + CREDITS / 2);
    if (credit_pulses == 0 || credit_pulses >= CREDITS)
      bench_fail("no credit return in progress");
    assert_reset("during the credit return");
    release_reset(RESET_HOLD);
    expect_reset_credits("reset during the credit return");

    next_read = edge_count + 64;
    add_symbol(read_slot, 1'b0, 1'b0, PREFIX_SHORT, 0, 0);
    queue_symbol(PREFIX_SHORT, edge_count, 1'b1, 1);
    wait_edge(read_slot + 2000);
    if (data_edges == 0)
      bench_fail("out_data stayed 0 in an unmuted symbol");
    if (out_data == 32'd0)
      bench_fail("out_data 0 just before the reset, which then shows nothing");
    expect_high(read_slot, edge_count - 1, "unmuted symbol");
    assert_reset("in an unmuted symbol");
    release_reset(RESET_HOLD);
    expect_reset_credits("reset in an unmuted symbol");
  endtask

  // Muted, unmuted and muted-with-tail symbols, flushes, and a timing stop
  task automatic run_symbols();
    int read_slot [9];
    int data_before;

    reset_and_credits("first reset");
    load_raised_cosine(WINDOW_30KHZ);

    next_read = edge_count + 200;
    add_symbol(read_slot[0], 1'b1, 1'b0, PREFIX_SHORT, 0, 0);
    add_symbol(read_slot[1], 1'b0, 1'b0, PREFIX_SHORT, WINDOW_30KHZ, WINDOW_30KHZ);
    add_symbol(read_slot[2], 1'b0, 1'b1, PREFIX_LONG, WINDOW_30KHZ, WINDOW_30KHZ);
    add_symbol(read_slot[3], 1'b1, 1'b1, PREFIX_SHORT, WINDOW_30KHZ, 0);
    add_symbol(read_slot[4], 1'b1, 1'b0, PREFIX_SHORT, 0, 0);
    add_symbol(read_slot[5], 1'b1, 1'b0, PREFIX_SHORT, 0, 0);
    add_symbol(read_slot[6], 1'b0, 1'b0, PREFIX_SHORT, 0, 0);
    add_symbol(read_slot[7], 1'b1, 1'b1, PREFIX_SHORT, 0, WINDOW_30KHZ);
    add_symbol(read_slot[8], 1'b0, 1'b0, PREFIX_SHORT, WINDOW_30KHZ, WINDOW_30KHZ);

    // The IFFT sends symbol k from the first read slot of symbol k - 1 on
    queue_symbol(PREFIX_SHORT, read_slot[0], 1'b1, 1);
    queue_symbol(PREFIX_LONG, read_slot[1], 1'b1, 2);
    queue_symbol(PREFIX_SHORT, read_slot[5], 1'b1, 6);
    queue_symbol(PREFIX_SHORT, read_slot[7], 1'b1, 8);

    // Muted symbol without a tail
    wait_edge(read_slot[1]);
    expect_low(ack_edge + SETTLE_EDGES, read_slot[1] - 4, "idle, muted symbol without a tail");

    // Unmuted symbols, the falling ramp of a muted one, then idle through
    // two muted symbols
    data_before = data_edges;
    wait_edge(read_slot[6]);
    if (data_edges == data_before)
      bench_fail("out_data stayed 0 in two unmuted symbols");
    expect_flush(read_slot[1], read_slot[3] + SAMPLE_CYCLES * (WINDOW_30KHZ - 1),
                 read_slot[6] - 4, "tail of a muted symbol, W = 72");

    // W = 0, then a muted symbol with tail_valid but no tail samples
    wait_edge(read_slot[8]);
    expect_flush(read_slot[6], last_read(read_slot[6], PREFIX_SHORT),
                 read_slot[8] - 4, "end of an unmuted symbol, W = 0");

    // No symbol follows the last one
    wait_edge(last_read(read_slot[8], PREFIX_SHORT) + FLUSH_CYCLES + 1000);
    expect_flush(read_slot[8], last_read(read_slot[8], PREFIX_SHORT),
                 edge_count - 1, "end of the last symbol, timing stopped");
    if (queue_head != queue_tail || credits_held != CREDITS)
      bench_fail($sformatf("%0d samples unsent, %0d credits held at the end",
                           queue_tail - queue_head, credits_held));
  endtask

  // A begun symbol discarded, an underflow and a misalignment, STATUS
  task automatic run_discard();
    int read_slot [9];
    int credits_before;

    reset_and_credits("first reset");
    load_raised_cosine(WINDOW_30KHZ);

    next_read = edge_count + 200;
    add_symbol(read_slot[0], 1'b1, 1'b0, PREFIX_SHORT, 0, 0);
    add_symbol(read_slot[1], 1'b1, 1'b0, PREFIX_SHORT, 0, 0);
    add_symbol(read_slot[2], 1'b1, 1'b0, PREFIX_SHORT, 0, 0);
    add_symbol(read_slot[3], 1'b1, 1'b0, PREFIX_SHORT, 0, WINDOW_30KHZ);
    add_symbol(read_slot[4], 1'b0, 1'b0, PREFIX_SHORT, WINDOW_30KHZ, WINDOW_30KHZ);
    add_symbol(read_slot[5], 1'b0, 1'b1, PREFIX_SHORT, WINDOW_30KHZ, WINDOW_30KHZ);
    add_symbol(read_slot[6], 1'b0, 1'b1, PREFIX_SHORT, WINDOW_30KHZ, WINDOW_30KHZ);
    add_symbol(read_slot[7], 1'b1, 1'b1, PREFIX_SHORT, WINDOW_30KHZ, 0);
    add_symbol(read_slot[8], 1'b1, 1'b0, PREFIX_SHORT, 0, 0);

    // Symbol 1 was begun before its mute, so all its entries are discarded
    queue_symbol(PREFIX_SHORT, read_slot[0], 1'b1, 1);
    // Symbol 4 starts after its deadline, so sample 0 underflows
    queue_symbol(PREFIX_SHORT, read_slot[4] + 8, 1'b1, 4);
    // Symbol 5 lacks its first flag, symbol 6 realigns
    queue_symbol(PREFIX_SHORT, read_slot[4] + 8, 1'b0, 5);
    queue_symbol(PREFIX_SHORT, read_slot[5], 1'b1, 6);

    wait_edge(read_slot[1]);
    if (credits_held != 0 || samples_sent != CREDITS)
      bench_fail($sformatf("%0d samples sent, %0d credits held before the discard",
                           samples_sent, credits_held));
    expect_low(ack_edge + SETTLE_EDGES, read_slot[1] - 4, "idle before the discard");
    credits_before = credit_pulses;

    wait_edge(read_slot[4]);
    if (credit_pulses - credits_before != PREFIX_SHORT + BODY_30KHZ)
      bench_fail($sformatf("%0d credits for %0d discarded entries",
                           credit_pulses - credits_before, PREFIX_SHORT + BODY_30KHZ));
    expect_fall(read_slot[1], last_credit_edge + 1, last_credit_edge + SETTLE_EDGES,
                read_slot[4] - 4, "discard of a begun symbol");
    $display("discard of %0d entries ends at edge %0d, out_active falls at %0d",
             credit_pulses - credits_before, last_credit_edge, last_fall);
    if (credits_held != CREDITS)
      bench_fail($sformatf("IFFT holds %0d credits after the discard", credits_held));

    wait_edge(read_slot[8]);
    expect_flush(read_slot[4], read_slot[7] + SAMPLE_CYCLES * (WINDOW_30KHZ - 1),
                 read_slot[8] - 1, "tail after underflow and misalignment");
    if (queue_head != queue_tail || credits_held != CREDITS)
      bench_fail($sformatf("%0d samples unsent, %0d credits held after realignment",
                           queue_tail - queue_head, credits_held));

    // Both flags set, cleared one at a time
    config_expect(STATUS_ADDRESS, 16'h0003);
    expect_idle_after_access(SETTLE_EDGES + 2, "STATUS read");
    config_write(STATUS_ADDRESS, 16'h0001);
    expect_idle_after_access(SETTLE_EDGES + 2, "STATUS clear");
    config_expect(STATUS_ADDRESS, 16'h0002);
    config_write(STATUS_ADDRESS, 16'h0002);
    config_expect(STATUS_ADDRESS, 16'h0000);
    expect_idle_after_access(SETTLE_EDGES + 2, "STATUS read");
  endtask

  // Ramp table, STATUS and unused offsets, idle and during traffic
  task automatic run_config();
    logic [8:0] unused [6] = '{9'h000, 9'h001, 9'h002, 9'h004, 9'h0aa, 9'h0ff};
    int         read_slot [3];
    int         gap;

    reset_and_credits("first reset");

    config_expect(STATUS_ADDRESS, 16'h0000);
    gap = 0;
    for (int address = 0; address < 256; address++) begin
      config_write(RAMP_ADDRESS + 9'(address), ramp_pattern(address, 0));
      expect_idle_after_access(gap, "ramp write");
      gap = (gap + 1) % (SETTLE_EDGES + 3);
    end
    for (int address = 0; address < 256; address++) begin
      config_expect(RAMP_ADDRESS + 9'(address), ramp_pattern(address, 0));
      expect_idle_after_access(gap, "ramp read");
      gap = (gap + 1) % (SETTLE_EDGES + 3);
    end

    // Offsets without a register read 0 and ignore writes
    foreach (unused[index]) begin
      config_write(unused[index], 16'hffff);
      config_expect(unused[index], 16'h0000);
      expect_idle_after_access(SETTLE_EDGES + 1, "unused offset");
    end
    config_write(STATUS_ADDRESS, 16'hffff);
    config_expect(STATUS_ADDRESS, 16'h0000);
    for (int address = 0; address < 256; address += 51)
      config_expect(RAMP_ADDRESS + 9'(address), ramp_pattern(address, 0));

    // The other numerology's half reloaded while symbols read this one
    next_read = edge_count + 200;
    add_symbol(read_slot[0], 1'b0, 1'b0, PREFIX_SHORT, WINDOW_30KHZ, WINDOW_30KHZ);
    add_symbol(read_slot[1], 1'b0, 1'b1, PREFIX_SHORT, WINDOW_30KHZ, WINDOW_30KHZ);
    add_symbol(read_slot[2], 1'b1, 1'b1, PREFIX_SHORT, WINDOW_30KHZ, 0);
    queue_symbol(PREFIX_SHORT, edge_count, 1'b1, 1);
    queue_symbol(PREFIX_SHORT, read_slot[0], 1'b1, 2);
    wait_edge(read_slot[0]);
    gap = 0;
    for (int address = 0; address < 128; address++) begin
      config_write(RAMP_ADDRESS + 9'(address), ramp_pattern(address, 1));
      repeat (gap)
        tick();
      config_expect(RAMP_ADDRESS + 9'(address), ramp_pattern(address, 1));
      gap = (gap + 1) % SAMPLE_CYCLES;
    end
    for (int address = 128; address < 256; address += 7)
      config_expect(RAMP_ADDRESS + 9'(address), ramp_pattern(address, 0));

    wait_edge(read_slot[2] + SAMPLE_CYCLES * WINDOW_30KHZ + FLUSH_CYCLES + 200);
    expect_flush(read_slot[0], read_slot[2] + SAMPLE_CYCLES * (WINDOW_30KHZ - 1),
                 edge_count - 1, "tail after ramp reloads");
    for (int address = 0; address < 128; address += 9)
      config_expect(RAMP_ADDRESS + 9'(address), ramp_pattern(address, 1));
    expect_idle_after_access(SETTLE_EDGES + 2, "ramp read");
    $display("%0d accesses, longest answer %0d edges", access_count, longest_ack);
  endtask

  // March C- in both passes, a planted mismatch, then reset and ramp zeros
  task automatic run_bist();
    int rise_edge;

    reset_and_credits("first reset");
    for (int address = 0; address < 256; address += 17)
      config_write(RAMP_ADDRESS + 9'(address), 16'hffff);

    bist_enter(rise_edge);
    march_pass(1'b0);
    march_pass(1'b1);
    bist_leave(rise_edge, 200, "memory BIST, both passes");

    // A read that expects ones where zeros are stored fails every SRAM,
    // and the fail bits stay until bist_enable rises again.
    bist_sound = 1'b0;
    bist_enter(rise_edge);
    bist_operation(1'b1, 1'b0, 7, 1'b0);
    bist_operation(1'b0, 1'b0, 7, 1'b1);
    repeat (2 * SAMPLE_CYCLES)
      tick();
    if (bist_fail != 3'b111)
      bench_fail($sformatf("bist_fail %03b after a planted mismatch", bist_fail));
    bist_leave(rise_edge, 40, "memory BIST with a mismatch");
    if (bist_fail != 3'b111)
      bench_fail($sformatf("bist_fail %03b after exit, 111 expected", bist_fail));
    bist_enable = 1'b1;
    repeat (3)
      tick();
    if (bist_fail != 3'b000)
      bench_fail($sformatf("bist_fail %03b after bist_enable rose again", bist_fail));
    bist_sound = 1'b1;
    rise_edge = edge_count - 2;
    repeat (BIST_ENTRY - 3)
      tick();
    bist_operation(1'b0, 1'b1, 7, 1'b0);
    bist_leave(rise_edge, 40, "memory BIST, read after clear");

    // After BIST every SRAM holds zeros
    reset_and_credits("reset after BIST");
    for (int address = 0; address < 256; address += 17)
      config_expect(RAMP_ADDRESS + 9'(address), 16'h0000);
    expect_idle_after_access(SETTLE_EDGES + 2, "ramp read after BIST");
  endtask

  // Reset releases in functional and scan mode. scan_mode = 1 passes rst_n
  // around the partition's synchronizer, so the first credit after a release
  // comes exactly SYNC_STAGES edges earlier than in functional mode.
  task automatic run_scan_reset();
    int functional_delay;
    int scan_delay;

    reset_and_credits("functional reset");
    functional_delay = first_credit_edge - release_edge;

    // Entered while rst_n is low, then a reset asserted in scan mode as well
    for (int round = 0; round < 2; round++) begin
      assert_reset("scan mode");
      scan_mode = 1'b1;
      release_reset(RESET_HOLD);
      expect_reset_credits("reset in scan mode");
      scan_delay = first_credit_edge - release_edge;
      if (scan_delay != functional_delay - SYNC_STAGES)
        bench_fail($sformatf("first credit %0d edges after a release in scan mode, %0d expected (%0d in functional mode)",
                             scan_delay, functional_delay - SYNC_STAGES, functional_delay));
    end

    // Back to functional mode, again switched while rst_n is low
    assert_reset("functional mode again");
    scan_mode = 1'b0;
    release_reset(RESET_HOLD);
    expect_reset_credits("functional reset after scan mode");
    if (first_credit_edge - release_edge != functional_delay)
      bench_fail($sformatf("first credit %0d edges after a functional release, %0d before scan mode",
                           first_credit_edge - release_edge, functional_delay));
    $display("first credit %0d edges after a release in functional mode, %0d in scan mode",
             functional_delay, scan_delay);
  endtask

  // ===========================================================================
  // Model cases
  // ===========================================================================

  function automatic bit data_line(input string line);
    for (int position = 0; position < line.len(); position++) begin
      if (line[position] == "/")
        return 1'b0;
      if (line[position] != " " && line[position] != "\t" &&
          line[position] != "\n" && line[position] != "\r")
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Data lines of a file, so that a file shorter than its count word fails
  // instead of leaving stale array entries.
  function automatic int data_lines(input string path);
    int    handle;
    int    lines;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    lines = 0;
    while (!$feof(handle)) begin
      if ($fgets(line, handle) == 0)
        break;
      if (data_line(line))
        lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic check_file(input string path, input int count, input int depth);
    int lines;
    lines = data_lines(path);
    if (lines < 0)
      bench_fail($sformatf("missing file %s", path));
    if (count < 0 || count >= depth)
      bench_fail($sformatf("count %0d out of range in %s", count, path));
    if (lines != count + 1)
      bench_fail($sformatf("%s holds %0d entries but its count word says %0d", path, lines - 1, count));
  endtask

  task automatic load_case();
    string path;

    path = {case_folder, "/symbols.hex"};
    $readmemh(path, symbol_words);
    symbol_count = int'(symbol_words[0][31:0]);
    check_file(path, symbol_count, SCHEDULE_DEPTH + 1);

    path = {case_folder, "/ifft.hex"};
    $readmemh(path, entry_words);
    entry_count = int'(entry_words[0][31:0]);
    check_file(path, entry_count, QUEUE_DEPTH + 1);

    path = {case_folder, "/ramp.hex"};
    $readmemh(path, ramp_words);
    check_file(path, int'(ramp_words[0]), 257);
    if (ramp_words[0] != 16'd256)
      bench_fail($sformatf("%s holds %0d ramp entries", path, ramp_words[0]));

    path = {case_folder, "/expect.hex"};
    $readmemh(path, expect_words);
    expect_count = int'(expect_words[0][31:0]);
    check_file(path, expect_count, EXPECT_DEPTH + 1);
    if (expect_count == 0)
      bench_fail("no expected output in the case");
    expect_first = int'(expect_words[1][63:32]);
    expect_last  = int'(expect_words[expect_count][63:32]);
    if (expect_last - expect_first + 1 != expect_count)
      bench_fail("expect.hex does not cover one contiguous range of edges");

    path = {case_folder, "/run.hex"};
    $readmemh(path, run_words);
    check_file(path, int'(run_words[0]), RUN_WORDS + 1);
    if (run_words[0] != RUN_WORDS)
      bench_fail($sformatf("%s holds %0d words, %0d expected", path, run_words[0], RUN_WORDS));
  endtask

  // Symbols and IFFT entries of the case, from case_zero on
  task automatic schedule_case();
    logic [127:0] word;
    logic [63:0]  entry;

    if (symbol_count > SCHEDULE_DEPTH - schedule_count)
      bench_fail("symbol schedule full");
    for (int index = 1; index <= symbol_count; index++) begin
      word = symbol_words[index];
      schedule_read[schedule_count]        = case_zero + int'(word[127:96]);
      schedule_mute[schedule_count]        = word[88];
      schedule_numerology[schedule_count]  = word[89];
      schedule_tail_valid[schedule_count]  = word[90];
      schedule_prefix[schedule_count]      = word[87:80];
      schedule_window[schedule_count]      = word[79:72];
      schedule_window_next[schedule_count] = word[71:64];
      schedule_phase[schedule_count]       = word[63:32];
      schedule_fcw[schedule_count]         = word[31:0];
      schedule_count++;
    end

    // Released one edge after the top's west port would take the entry
    if (entry_count > QUEUE_DEPTH - queue_tail)
      bench_fail("IFFT queue full");
    for (int index = 1; index <= entry_count; index++) begin
      entry = entry_words[index];
      queue_data[queue_tail]    = entry[31:0];
      queue_first[queue_tail]   = entry[56];
      queue_release[queue_tail] = case_zero + int'(entry[55:32]);
      queue_tail++;
    end
  endtask

  // A case of the model at the partition's pins
  task automatic run_case();
    int first_symbol;
    int read_slot;
    int last_read;
    int last_output;

    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases/carrier";
    case_folder = {case_folder, "/", test_name};
    load_case();
    reset_and_credits("first reset");

    for (int address = 0; address < 256; address++)
      config_write(RAMP_ADDRESS + 9'(address), ramp_words[address + 1]);
    expect_idle_after_access(SETTLE_EDGES + 2, "ramp load");

    case_zero      = edge_count + CASE_LEAD;
    watchdog_edges = case_zero + expect_last + CASE_TAIL + 2000;
    measure_start  = int'(run_words[4]);
    measure_end    = int'(run_words[5]);
    first_symbol   = schedule_count;
    schedule_case();
    comparing = 1'b1;

    wait_edge(case_zero + expect_last + CASE_TAIL);

    // out_active through every unmuted symbol and its flush
    for (int index = first_symbol; index < schedule_count; index++) begin
      if (schedule_mute[index])
        continue;
      read_slot = schedule_read[index];
      last_read = read_slot + SAMPLE_CYCLES * (int'(schedule_prefix[index]) - 1 +
                                               (schedule_numerology[index] ? BODY_30KHZ : 2 * BODY_30KHZ));
      expect_high(read_slot - RISE_LEAD, last_read + WINDOW_DELAY + FLUSH_CYCLES,
                  $sformatf("unmuted symbol read from case edge %0d", read_slot - case_zero));
      if (!active_log[read_slot - RISE_LEAD - 2])
        expect_low(read_slot - RISE_LEAD - 1, read_slot - RISE_LEAD - 1,
                   $sformatf("rise for the symbol read from case edge %0d", read_slot - case_zero));
    end
    if (run_words[2] != 32'hffff_ffff) begin
      last_output = case_zero + int'(run_words[2]);
      expect_flush(last_output, last_output, edge_count - 1, "end of the case");
    end
    if (queue_head != queue_tail || credits_held != CREDITS)
      bench_fail($sformatf("%0d samples unsent, %0d credits held at the end of the case",
                           queue_tail - queue_head, credits_held));

    config_expect(STATUS_ADDRESS, run_words[3][15:0]);
    expect_idle_after_access(SETTLE_EDGES + 2, "STATUS read");
    if (compared_nonzero == 0)
      bench_fail("the case compared no nonzero output");
    $display("out_data matched the model at %0d edges, %0d of them nonzero", compared, compared_nonzero);

    if (test_name == "workload") begin
      if (measure_end <= measure_start || measure_end_ns <= measure_start_ns)
        bench_fail("empty workload window");
      $display("FIGURE workload_start_ns %0.1f", measure_start_ns);
      $display("FIGURE workload_end_ns %0.1f", measure_end_ns);
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";

    rst_n           = 1'b1;
    clk_en          = 1'b1;
    in_valid        = 1'b0;
    in_first        = 1'b0;
    in_data         = 32'd0;
    sym_start       = 1'b0;
    sym_mute        = 1'b1;
    sym_numerology  = 1'b1;
    sym_tail_valid  = 1'b0;
    sym_prefix      = 8'd0;
    sym_window      = 8'd0;
    sym_window_next = 8'd0;
    sym_phase       = 32'd0;
    sym_fcw         = 32'd0;
    cfg_valid       = 1'b0;
    cfg_write       = 1'b0;
    cfg_addr        = 9'd0;
    cfg_wdata       = 16'd0;
    bist_enable     = 1'b0;
    bist_valid      = 1'b0;
    bist_write      = 1'b0;
    bist_pass       = 1'b0;
    bist_data       = 1'b0;
    bist_addr       = 8'd0;
    scan_mode       = 1'b0;
    scan_en         = 1'b0;
    scan_in         = 4'd0;

    tick();
    case (test_name)
      "credits":    run_credits();
      "symbols":    run_symbols();
      "discard":    run_discard();
      "config":     run_config();
      "bist":       run_bist();
      "scan_reset": run_scan_reset();
      "workload", "fullscale", "numerology", "mute", "underflow", "restart":
                    run_case();
      default:      bench_fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (config_open || ack_count != access_count)
      bench_fail($sformatf("%0d cfg_ack pulses for %0d accesses", ack_count, access_count));
    $display("run %s: %0d edges, %0d samples sent, %0d accesses", test_name, edge_count,
             samples_sent, access_count);
    $display("FIGURE cycles %0d", edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
