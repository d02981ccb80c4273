// -----------------------------------------------------------------------------
// wola_tb.sv
// Self-checking top-level testbench of wola_top
// -----------------------------------------------------------------------------

module wola_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Sizes and limits
  // ===========================================================================

  localparam int EVENT_DEPTH     = 65536;
  localparam int SAMPLE_DEPTH    = 262144;
  localparam int EXPECT_DEPTH    = 1048576;
  localparam int IMPULSE_DEPTH   = 64;

  localparam int CREDIT_LIMIT    = 256;
  localparam int RESET_CYCLES    = 32;
  localparam int WATCHDOG_MARGIN = 20000;
  localparam int LATENCY_SPAN    = 200;
  localparam int REPORT_LIMIT    = 8;

  // East port and BIST pin timing
  localparam int EAST_START      = 48;
  localparam int FRAME_CYCLES    = 1228800;
  localparam int BIST_DONE_MIN   = 5120;
  localparam int BIST_DONE_FALL  = 8;

  // Flops of each reset synchronizer, all passed straight through in scan mode
  localparam int SYNC_STAGES     = 2;

  // Idle window trims. The gates close after the flush of the last unmuted
  // symbol, and may reopen one symbol (at most a 15 kHz long-prefix symbol)
  // before the unmute, or briefly after a register access or an IFFT sample.
  localparam int IDLE_FLUSH      = 256;
  localparam int IDLE_LEAD       = 4 * (160 + 2048) + 64;
  localparam int IDLE_SETTLE     = 200;
  localparam int IDLE_MINIMUM    = 1000;

  localparam real REG_PERIOD_NS  = 50.0;
  localparam real REG_PHASE_NS   = 13.37;
  localparam real REG_SETTLE_NS  = 2.0;

  localparam logic [7:0] KIND_STROBE      = 8'h01;
  localparam logic [7:0] KIND_WRITE       = 8'h02;
  localparam logic [7:0] KIND_READ        = 8'h03;
  localparam logic [7:0] KIND_CORE_RESET  = 8'h04;
  localparam logic [7:0] KIND_REG_RESET   = 8'h05;
  localparam logic [7:0] KIND_MBIST       = 8'h06;
  localparam logic [7:0] KIND_MBIST_CHECK = 8'h07;
  localparam logic [7:0] KIND_END         = 8'h08;

  // ===========================================================================
  // Ports of the design
  // ===========================================================================

  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;

  logic        ifft0_valid;
  logic        ifft1_valid;
  logic        ifft2_valid;
  logic        ifft3_valid;
  logic        ifft0_first;
  logic        ifft1_first;
  logic        ifft2_first;
  logic        ifft3_first;
  logic [31:0] ifft0_data;
  logic [31:0] ifft1_data;
  logic [31:0] ifft2_data;
  logic [31:0] ifft3_data;
  logic        ifft0_credit;
  logic        ifft1_credit;
  logic        ifft2_credit;
  logic        ifft3_credit;
  logic        ifft_ready;

  logic        dac_valid;
  logic [31:0] dac_data;

  logic        frame_strobe;

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_mode;
  logic        scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;

  wola_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .ifft0_valid  (ifft0_valid),
    .ifft1_valid  (ifft1_valid),
    .ifft2_valid  (ifft2_valid),
    .ifft3_valid  (ifft3_valid),
    .ifft0_first  (ifft0_first),
    .ifft1_first  (ifft1_first),
    .ifft2_first  (ifft2_first),
    .ifft3_first  (ifft3_first),
    .ifft0_data   (ifft0_data),
    .ifft1_data   (ifft1_data),
    .ifft2_data   (ifft2_data),
    .ifft3_data   (ifft3_data),
    .ifft0_credit (ifft0_credit),
    .ifft1_credit (ifft1_credit),
    .ifft2_credit (ifft2_credit),
    .ifft3_credit (ifft3_credit),
    .ifft_ready   (ifft_ready),
    .dac_valid    (dac_valid),
    .dac_data     (dac_data),
    .frame_strobe (frame_strobe),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // ===========================================================================
  // Case data
  // ===========================================================================

  logic [127:0] event_words  [0:EVENT_DEPTH-1];
  logic [63:0]  ifft0_words  [0:SAMPLE_DEPTH-1];
  logic [63:0]  ifft1_words  [0:SAMPLE_DEPTH-1];
  logic [63:0]  ifft2_words  [0:SAMPLE_DEPTH-1];
  logic [63:0]  ifft3_words  [0:SAMPLE_DEPTH-1];
  logic [63:0]  expect_words [0:EXPECT_DEPTH-1];

  string test_name;
  string case_folder;
  string first_protocol_error;
  real   period_ns = 8.138;
  real   settle_ns = 1.0;

  int event_count        = 0;
  int expect_count       = 0;
  int sample_count [4]   = '{default: 0};

  int end_cycle          = 0;
  int watchdog_cycle     = 0;
  int measure_start      = 0;
  int measure_end        = -1;
  int idle_start_cycle   = -1;
  int idle_end_cycle     = -1;

  // ===========================================================================
  // Run state
  // ===========================================================================

  int  edge_count            = 0;
  bit  started               = 1'b0;
  bit  ending                = 1'b0;

  int  drive_pointer         = 1;
  int  check_pointer         = 1;
  int  expect_pointer        = 1;
  int  core_release_cycle    = -1;
  int  reg_reset_cycles_left = 0;
  bit  reg_reset_seen        = 1'b0;

  int  sample_index   [4]    = '{default: 1};
  int  credits_held   [4]    = '{default: 0};
  int  credits_most   [4]    = '{default: 0};
  int  samples_sent   [4]    = '{default: 0};
  bit  ready_previous [4]    = '{default: 1'b0};
  bit  credit_counting [4]   = '{default: 1'b0};
  int  credit_count    [4]   = '{default: 0};

  int  east_strobe           = -1;
  int  east_loose_until      = -1;
  int  mbist_rise            = -1;
  int  mbist_fall            = -1;
  bit  done_previous         = 1'b0;

  int  impulse_count                   = 0;
  int  impulse_carrier [IMPULSE_DEPTH] = '{default: 0};
  int  impulse_edge    [IMPULSE_DEPTH] = '{default: 0};
  int  impulse_peak    [IMPULSE_DEPTH] = '{default: 0};
  int  impulse_cycle   [IMPULSE_DEPTH] = '{default: 0};

  real edge_zero_ns        = 0.0;
  int  idle_activity       = 0;
  int  idle_best_start     = 0;
  int  idle_best_end       = -1;

  // Results
  int  samples_checked      = 0;
  int  samples_matched      = 0;
  int  window_matched       = 0;
  int  mismatch_count       = 0;
  int  read_count           = 0;
  int  read_error_count     = 0;
  int  access_count         = 0;
  int  longest_access       = 0;
  int  abandoned_count      = 0;
  int  unknown_count        = 0;
  int  credit_error_count   = 0;
  int  protocol_error_count = 0;
  int  mbist_error_count    = 0;
  int  release_error_count  = 0;

  // Reset release in scan mode
  bit  scan_resets                  = 1'b0;
  bit  release_scan                 = 1'b0;
  int  release_cycle                = -1;
  int  ready_edge                   = -1;
  int  credit_edge [4]              = '{default: -1};
  int  ready_delay_functional       = -1;
  int  credit_gap_functional [4]    = '{default: -1};
  int  scan_release_count           = 0;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.138;
    settle_ns = period_ns / 8.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock starts at an odd offset so that its edges drift
  // against clk over the run.
  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // ===========================================================================
  // Failure and reporting helpers
  // ===========================================================================

  task automatic bench_fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  task automatic protocol_error(input string message);
    if (protocol_error_count == 0)
      first_protocol_error = message;
    if (protocol_error_count < REPORT_LIMIT)
      $display("protocol error at cycle %0d: %s", edge_count, message);
    protocol_error_count++;
  endtask

  function automatic logic [63:0] sample_word(input int carrier, input int index);
    case (carrier)
      0:       return ifft0_words[index];
      1:       return ifft1_words[index];
      2:       return ifft2_words[index];
      default: return ifft3_words[index];
    endcase
  endfunction

  function automatic int magnitude(input logic [31:0] word);
    int in_phase;
    int quadrature;
    in_phase   = int'($signed(word[31:16]));
    quadrature = int'($signed(word[15:0]));
    if (in_phase < 0)
      in_phase = -in_phase;
    if (quadrature < 0)
      quadrature = -quadrature;
    return in_phase + quadrature;
  endfunction

  // ===========================================================================
  // Case loading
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

  // Counts the data lines, so that a file shorter than its count word fails
  // instead of leaving stale array entries.
  function automatic int data_lines(input string path);
    int    handle;
    int    lines;
    int    code;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    lines = 0;
    while (!$feof(handle)) begin
      code = $fgets(line, handle);
      if (code == 0)
        break;
      if (data_line(line))
        lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic check_count(input string path, input int lines, input int count, input int depth);
    if (lines == 0)
      bench_fail($sformatf("no count word in %s", path));
    if (count < 0 || count >= depth)
      bench_fail($sformatf("count %0d out of range in %s", count, path));
    if (lines != count + 1)
      bench_fail($sformatf("%s holds %0d entries but its count word says %0d", path, lines - 1, count));
  endtask

  task automatic load_case();
    string path;
    int    lines;
    int    previous_cycle;
    int    zero_start;
    int    zero_length;
    int    best_start;
    int    best_length;
    int    last_zero;
    int    run_start;

    // Events
    path  = {case_folder, "/events.hex"};
    lines = data_lines(path);
    if (lines < 0)
      bench_fail($sformatf("missing file %s", path));
    $readmemh(path, event_words);
    event_count = int'(event_words[0][31:0]);
    check_count(path, lines, event_count, EVENT_DEPTH);
    if (event_count == 0)
      bench_fail("empty case: no events");

    // Samples
    for (int carrier = 0; carrier < 4; carrier++) begin
      path  = $sformatf("%s/ifft%0d.hex", case_folder, carrier);
      lines = data_lines(path);
      if (lines < 0)
        bench_fail($sformatf("missing file %s", path));
      case (carrier)
        0:       $readmemh(path, ifft0_words);
        1:       $readmemh(path, ifft1_words);
        2:       $readmemh(path, ifft2_words);
        default: $readmemh(path, ifft3_words);
      endcase
      sample_count[carrier] = int'(sample_word(carrier, 0));
      check_count(path, lines, sample_count[carrier], SAMPLE_DEPTH);
    end

    // Expected output
    path  = {case_folder, "/expect.hex"};
    lines = data_lines(path);
    if (lines < 0)
      bench_fail($sformatf("missing file %s", path));
    $readmemh(path, expect_words);
    expect_count = int'(expect_words[0][31:0]);
    check_count(path, lines, expect_count, EXPECT_DEPTH);

    // Event order and end of run
    end_cycle = -1;
    previous_cycle = 0;
    for (int index = 1; index <= event_count; index++) begin
      logic [7:0] kind;
      int         cycle;
      cycle = int'(event_words[index][127:96]);
      kind  = event_words[index][95:88];
      if (cycle < previous_cycle)
        bench_fail($sformatf("events not sorted by cycle at entry %0d", index));
      previous_cycle = cycle;
      if (kind < KIND_STROBE || kind > KIND_END)
        bench_fail($sformatf("unknown event kind %02h at entry %0d", kind, index));
      if (kind == KIND_END && end_cycle < 0)
        end_cycle = cycle;
    end
    if (end_cycle < 0)
      bench_fail("no end-of-run event");

    // Expected words in order, all before the end
    previous_cycle = -2;
    run_start      = -1;
    zero_start     = -1;
    zero_length    = 0;
    best_start     = -1;
    best_length    = 0;
    last_zero      = -2;
    for (int index = 1; index <= expect_count; index++) begin
      int cycle;
      if (expect_words[index][63])
        continue;
      cycle = int'(expect_words[index][63:32]);
      if (cycle <= previous_cycle)
        bench_fail($sformatf("expected words not in rising cycle order at entry %0d", index));
      if (cycle > end_cycle)
        bench_fail($sformatf("expected word at cycle %0d lies after the end of run at %0d", cycle, end_cycle));

      // Longest stretch of consecutive checked cycles
      if (cycle != previous_cycle + 1)
        run_start = cycle;
      if (cycle - run_start > measure_end - measure_start) begin
        measure_start = run_start;
        measure_end   = cycle;
      end
      previous_cycle = cycle;

      // Longest stretch of consecutive zero words
      if (expect_words[index][31:0] == 32'd0) begin
        if (cycle == last_zero + 1)
          zero_length++;
        else begin
          zero_start  = cycle;
          zero_length = 1;
        end
        last_zero = cycle;
        if (zero_length > best_length) begin
          best_length = zero_length;
          best_start  = zero_start;
        end
      end
    end
    if (previous_cycle < 0)
      bench_fail("empty case: no expected output");

    // Idle candidates: the longest all-zero output stretch, trimmed
    if (best_length > 0) begin
      idle_start_cycle = best_start + IDLE_FLUSH;
      idle_end_cycle   = best_start + best_length - IDLE_LEAD;
    end

    // Watchdog limit from the case length
    watchdog_cycle = end_cycle;
    for (int carrier = 0; carrier < 4; carrier++)
      for (int index = 1; index <= sample_count[carrier]; index++)
        if (int'(sample_word(carrier, index)[55:32]) > watchdog_cycle)
          watchdog_cycle = int'(sample_word(carrier, index)[55:32]);
    watchdog_cycle += WATCHDOG_MARGIN;

    $display("case %s: %0d events, %0d/%0d/%0d/%0d samples, %0d expected words, end at cycle %0d",
             case_folder, event_count, sample_count[0], sample_count[1], sample_count[2],
             sample_count[3], expect_count, end_cycle);
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  initial begin
    string folder;

    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    frame_strobe = 1'b0;
    mbist_en     = 1'b0;
    scan_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    drive_idle_samples();

    if (!$value$plusargs("test=%s", test_name))
      bench_fail("no +test=NAME given");
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    case_folder = {folder, "/", test_name};

    // The core_reset case again, with its resets released in scan mode
    if (test_name == "core_reset_scan") begin
      scan_resets = 1'b1;
      case_folder = {folder, "/core_reset"};
    end
    load_case();

    // Both resets held, then released together after an edge
    repeat (RESET_CYCLES) @(posedge clk);
    #(settle_ns);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    started   = 1'b1;
    open_release(0);
    tick(0);

    forever begin
      @(posedge clk);
      edge_count++;
      #(settle_ns);
      tick(edge_count);
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin
    wait (started);
    while (edge_count < watchdog_cycle)
      @(posedge clk);
    bench_fail($sformatf("watchdog expired at cycle %0d (end of run at %0d, %0d register accesses done)",
                         edge_count, end_cycle, access_count));
  end

  // ===========================================================================
  // Per-cycle work
  // ===========================================================================

  // Outputs after edge `cycle` are observed first, then the inputs for
  // edge cycle+1 are driven.
  task automatic tick(input int cycle);
    observe_outputs(cycle);
    check_events(cycle);
    drive_events(cycle);

    // A core reset asserted just now clears ifft_ready and the credit
    // register asynchronously, so the IFFT models look after it settles.
    #(settle_ns / 4.0);
    for (int carrier = 0; carrier < 4; carrier++)
      run_source(carrier, cycle);

    if (ending && register_host_idle())
      finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  task automatic observe_outputs(input int cycle);
    logic [31:0] expected;
    int          expected_cycle;

    // Unknown control outputs
    if ($isunknown({reg_ack, ifft_ready, ifft0_credit, ifft1_credit, ifft2_credit, ifft3_credit,
                    dac_valid, mbist_done, mbist_fail})) begin
      if (unknown_count < REPORT_LIMIT)
        $display("unknown control output at cycle %0d: reg_ack %b ifft_ready %b credit %b%b%b%b dac_valid %b mbist_done %b mbist_fail %b",
                 cycle, reg_ack, ifft_ready, ifft0_credit, ifft1_credit, ifft2_credit, ifft3_credit,
                 dac_valid, mbist_done, mbist_fail);
      unknown_count++;
    end

    // No port is ready while its logic is in reset
    if (rst_n === 1'b0 && ifft_ready !== 1'b0)
      protocol_error("ifft_ready high while rst_n is asserted");
    if (reg_rst_n === 1'b0 && reg_ack !== 1'b0)
      protocol_error("reg_ack high while reg_rst_n is asserted");
    observe_release(cycle);

    // Expected east samples
    while (expect_pointer <= expect_count && expect_words[expect_pointer][63])
      expect_pointer++;
    if (expect_pointer <= expect_count) begin
      expected_cycle = int'(expect_words[expect_pointer][63:32]);
      if (expected_cycle == cycle) begin
        expected = expect_words[expect_pointer][31:0];
        samples_checked++;
        if (dac_valid === 1'b1 && dac_data === expected) begin
          samples_matched++;
          if (cycle >= measure_start && cycle <= measure_end)
            window_matched++;
        end
        else begin
          if (mismatch_count < REPORT_LIMIT)
            $display("mismatch at cycle %0d: expected %08h valid 1, got %08h valid %b",
                     cycle, expected, dac_data, dac_valid);
          mismatch_count++;
        end
        expect_pointer++;
      end
    end

    // East port from the strobes and core resets: quiet until 48 edges after
    // the strobe that starts the timing, valid from then until a core reset.
    // A restarting strobe leaves dac_valid free until its own edge + 48.
    if (cycle > east_loose_until) begin
      if (east_strobe < 0 || cycle < east_strobe + EAST_START) begin
        if (dac_valid !== 1'b0 || dac_data !== 32'd0)
          protocol_error($sformatf("dac_valid %b dac_data %08h before the timing runs", dac_valid, dac_data));
      end
      else if (dac_valid !== 1'b1)
        protocol_error($sformatf("dac_valid %b while the timing runs", dac_valid));
    end

    // mbist_done only after both passes while mbist_en stays high, and
    // mbist_fail never, since the SRAM models hold no fault
    if (mbist_done === 1'b1) begin
      if (mbist_en === 1'b1 ? (mbist_rise < 0 || cycle - mbist_rise < BIST_DONE_MIN)
                            : (!done_previous || mbist_fall < 0 || cycle - mbist_fall >= BIST_DONE_FALL))
        protocol_error("mbist_done high without a complete BIST under mbist_en");
    end
    done_previous = (mbist_done === 1'b1);
    if (mbist_fail !== 1'b0)
      protocol_error("mbist_fail raised");

    // Response peaks after each impulse
    if (dac_valid === 1'b1 && !$isunknown(dac_data)) begin
      int size;
      size = magnitude(dac_data);
      for (int index = 0; index < impulse_count; index++)
        if (cycle > impulse_edge[index] && cycle <= impulse_edge[index] + LATENCY_SPAN &&
            size > impulse_peak[index]) begin
          impulse_peak[index]  = size;
          impulse_cycle[index] = cycle;
        end
    end

    // Quietest interval of the idle candidates
    if (cycle == 0)
      edge_zero_ns = $realtime - settle_ns;
    if (cycle == idle_start_cycle)
      idle_activity = cycle - IDLE_SETTLE;
    if (cycle >= idle_start_cycle && cycle <= idle_end_cycle) begin
      if (reg_req === 1'b1 || reg_ack === 1'b1 ||
          ifft0_valid || ifft1_valid || ifft2_valid || ifft3_valid)
        idle_activity = cycle;
      else if (cycle - idle_activity - IDLE_SETTLE > idle_best_end - idle_best_start) begin
        idle_best_start = idle_activity + IDLE_SETTLE;
        idle_best_end   = cycle;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Events checked after an edge
  // ---------------------------------------------------------------------------

  task automatic check_events(input int cycle);
    while (check_pointer <= event_count && int'(event_words[check_pointer][127:96]) <= cycle) begin
      logic [127:0] word;
      logic [1:0]   expected;
      word = event_words[check_pointer];
      check_pointer++;
      case (word[95:88])
        KIND_MBIST_CHECK: begin
          expected = word[33:32];
          if ({mbist_fail, mbist_done} !== expected) begin
            $display("BIST status at cycle %0d: expected fail %b done %b, got fail %b done %b",
                     cycle, expected[1], expected[0], mbist_fail, mbist_done);
            mbist_error_count++;
          end
        end
        KIND_END: begin
          if (!ending)
            $display("end of run at cycle %0d", cycle);
          ending = 1'b1;
        end
        default: ;
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Events driven for the next edge
  // ---------------------------------------------------------------------------

  task automatic drive_events(input int cycle);
    frame_strobe = 1'b0;

    // Scan mode is entered while rst_n is low, so the bypass switches between
    // two asserted resets and cannot glitch.
    if (scan_resets && rst_n === 1'b0)
      scan_mode = 1'b1;

    if (core_release_cycle == cycle) begin
      rst_n = 1'b1;
      core_release_cycle = -1;
      open_release(cycle);
    end

    while (drive_pointer <= event_count && int'(event_words[drive_pointer][127:96]) <= cycle + 1) begin
      logic [127:0] word;
      int           length;
      word   = event_words[drive_pointer];
      length = int'(word[63:32]);
      drive_pointer++;
      case (word[95:88])
        KIND_STROBE: begin
          frame_strobe = 1'b1;
          close_credit_count();
          if (east_strobe < 0)
            east_strobe = cycle + 1;
          else if ((cycle + 1 - east_strobe) % FRAME_CYCLES != 0) begin
            east_strobe      = cycle + 1;
            east_loose_until = cycle + EAST_START;
          end
        end
        KIND_CORE_RESET: begin
          east_strobe = -1;
          if (release_cycle >= 0)
            release_error($sformatf("core reset at cycle %0d before ifft_ready and every credit returned after the release at cycle %0d",
                                    cycle + 1, release_cycle));
          release_cycle = -1;
          if (length < 1)
            bench_fail($sformatf("core reset of %0d cycles at cycle %0d", length, cycle + 1));
          rst_n = 1'b0;
          core_release_cycle = cycle + length;
        end
        KIND_REG_RESET: begin
          if (length < 1)
            bench_fail($sformatf("register-port reset of %0d cycles at cycle %0d", length, cycle + 1));
          reg_rst_n             = 1'b0;
          reg_reset_seen        = 1'b1;
          reg_reset_cycles_left = length;
        end
        KIND_MBIST: begin
          if (word[32] && mbist_en !== 1'b1)
            mbist_rise = cycle + 1;
          if (!word[32] && mbist_en === 1'b1)
            mbist_fall = cycle + 1;
          mbist_en = word[32];
        end
        default: ;
      endcase
    end
  endtask

  // ===========================================================================
  // Reset release
  // ===========================================================================

  // rst_n rises after edge `cycle`. The first release, in functional mode,
  // gives the reference. In scan mode the top's synchronizer no longer delays
  // ifft_ready, and the partitions' own synchronizers no longer delay their
  // first credits, so both delays must be SYNC_STAGES edges shorter.
  task automatic open_release(input int cycle);
    release_cycle = cycle;
    release_scan  = (scan_mode === 1'b1);
    ready_edge    = -1;
    credit_edge   = '{default: -1};
  endtask

  task automatic release_error(input string message);
    if (release_error_count < REPORT_LIMIT)
      $display("reset release error at cycle %0d: %s", edge_count, message);
    release_error_count++;
  endtask

  task automatic observe_release(input int cycle);
    int ready_delay;
    int credit_gap;
    bit complete;

    if (release_cycle < 0)
      return;
    if (ready_edge < 0 && ifft_ready === 1'b1)
      ready_edge = cycle;
    complete = (ready_edge >= 0);
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (credit_edge[carrier] < 0 && credit_pin(carrier) === 1'b1)
        credit_edge[carrier] = cycle;
      if (credit_edge[carrier] < 0)
        complete = 1'b0;
    end
    if (!complete)
      return;

    ready_delay = ready_edge - release_cycle;
    if (!release_scan) begin
      if (ready_delay_functional < 0) begin
        ready_delay_functional = ready_delay;
        for (int carrier = 0; carrier < 4; carrier++)
          credit_gap_functional[carrier] = credit_edge[carrier] - ready_edge;
      end
    end
    else begin
      scan_release_count++;
      $display("scan-mode release at cycle %0d: ifft_ready after %0d edges (%0d in functional mode), first credits %0d %0d %0d %0d edges later (%0d %0d %0d %0d)",
               release_cycle, ready_delay, ready_delay_functional,
               credit_edge[0] - ready_edge, credit_edge[1] - ready_edge,
               credit_edge[2] - ready_edge, credit_edge[3] - ready_edge,
               credit_gap_functional[0], credit_gap_functional[1],
               credit_gap_functional[2], credit_gap_functional[3]);
      if (ready_delay != ready_delay_functional - SYNC_STAGES)
        release_error($sformatf("ifft_ready rose %0d edges after the release in scan mode, %0d expected",
                                ready_delay, ready_delay_functional - SYNC_STAGES));
      for (int carrier = 0; carrier < 4; carrier++) begin
        credit_gap = credit_edge[carrier] - ready_edge;
        if (credit_gap != credit_gap_functional[carrier] - SYNC_STAGES)
          release_error($sformatf("first ifft%0d_credit %0d edges after ifft_ready in scan mode, %0d expected",
                                  carrier, credit_gap, credit_gap_functional[carrier] - SYNC_STAGES));
      end
    end
    release_cycle = -1;
  endtask

  // ===========================================================================
  // IFFT models
  // ===========================================================================

  task automatic drive_sample(input int carrier, input logic valid, input logic first,
                              input logic [31:0] data);
    case (carrier)
      0: begin
        ifft0_valid = valid;
        ifft0_first = first;
        ifft0_data  = data;
      end
      1: begin
        ifft1_valid = valid;
        ifft1_first = first;
        ifft1_data  = data;
      end
      2: begin
        ifft2_valid = valid;
        ifft2_first = first;
        ifft2_data  = data;
      end
      default: begin
        ifft3_valid = valid;
        ifft3_first = first;
        ifft3_data  = data;
      end
    endcase
  endtask

  // Data lines carry noise while valid is low, so that a design taking
  // samples without valid shows up in the output.
  task automatic drive_idle_samples();
    for (int carrier = 0; carrier < 4; carrier++)
      drive_sample(carrier, 1'b0, 1'b0, $urandom);
  endtask

  function automatic logic credit_pin(input int carrier);
    case (carrier)
      0:       return ifft0_credit;
      1:       return ifft1_credit;
      2:       return ifft2_credit;
      default: return ifft3_credit;
    endcase
  endfunction

  // A credit pulse seen after edge E is taken by the IFFT at edge E+1, so it
  // can pay for a sample at edge E+2 at the earliest, as a registered IFFT
  // would.
  task automatic run_source(input int carrier, input int cycle);
    logic        ready;
    logic        credit;
    logic [63:0] word;
    bit          send;

    ready  = ifft_ready;
    credit = credit_pin(carrier);
    send   = 1'b0;

    if (ready !== 1'b1) begin
      if (credit === 1'b1)
        protocol_error($sformatf("ifft%0d_credit pulse while ifft_ready is low", carrier));
      if (ready_previous[carrier]) begin
        close_credit_count();
        resynchronize(carrier);
      end
      credits_held[carrier]   = 0;
      ready_previous[carrier] = 1'b0;
      drive_sample(carrier, 1'b0, 1'b0, $urandom);
      return;
    end
    if (!ready_previous[carrier]) begin
      credit_counting[carrier] = 1'b1;
      credit_count[carrier]    = 0;
    end
    ready_previous[carrier] = 1'b1;

    // Offer the next sample
    if (sample_index[carrier] <= sample_count[carrier]) begin
      word = sample_word(carrier, sample_index[carrier]);
      if (!word[57] && int'(word[55:32]) <= cycle + 1 && credits_held[carrier] > 0)
        send = 1'b1;
    end
    if (send) begin
      drive_sample(carrier, 1'b1, word[56], word[31:0]);
      credits_held[carrier]--;
      samples_sent[carrier]++;
      sample_index[carrier]++;
      if (word[56] && word[31:0] != 32'd0 && impulse_count < IMPULSE_DEPTH) begin
        impulse_carrier[impulse_count] = carrier;
        impulse_edge[impulse_count]    = cycle + 1;
        impulse_peak[impulse_count]    = 0;
        impulse_cycle[impulse_count]   = -1;
        impulse_count++;
      end
    end
    else
      drive_sample(carrier, 1'b0, 1'b0, $urandom);

    // Credits after ifft_ready rises, one per cycle, counted until the strobe
    if (credit_counting[carrier]) begin
      if (credit === 1'b1)
        credit_count[carrier]++;
      else if (credit_count[carrier] > 0 && credit_count[carrier] < CREDIT_LIMIT) begin
        protocol_error($sformatf("ifft%0d_credit paused after %0d of the credits after ifft_ready rose",
                                 carrier, credit_count[carrier]));
        credit_counting[carrier] = 1'b0;
      end
    end

    // Take this cycle's credit
    if (credit === 1'b1) begin
      credits_held[carrier]++;
      if (credits_held[carrier] > credits_most[carrier])
        credits_most[carrier] = credits_held[carrier];
      if (credits_held[carrier] > CREDIT_LIMIT) begin
        if (credit_error_count < REPORT_LIMIT)
          $display("credit error at cycle %0d: ifft%0d holds %0d credits", cycle, carrier,
                   credits_held[carrier]);
        credit_error_count++;
      end
    end
  endtask

  // Exactly 256 credits between ifft_ready rising and the next strobe, core
  // reset or end of run, since no entry can leave the buffer before a strobe.
  task automatic close_credit_count();
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (credit_counting[carrier] && credit_count[carrier] != CREDIT_LIMIT)
        protocol_error($sformatf("ifft%0d received %0d credit pulses after ifft_ready rose", carrier,
                                 credit_count[carrier]));
      credit_counting[carrier] = 1'b0;
    end
  endtask

  // After a core reset the model goes on behind the next resynchronization
  // marker, which the case places where the traffic restarts.
  task automatic resynchronize(input int carrier);
    int skipped;
    skipped = 0;
    while (sample_index[carrier] <= sample_count[carrier] &&
           !sample_word(carrier, sample_index[carrier])[57]) begin
      sample_index[carrier]++;
      skipped++;
    end
    if (sample_index[carrier] <= sample_count[carrier])
      sample_index[carrier]++;
    $display("ifft%0d: ifft_ready fell at cycle %0d, %0d unsent samples dropped", carrier,
             edge_count, skipped);
  endtask

  // ===========================================================================
  // Register-port host
  // ===========================================================================

  int  register_pointer = 1;
  bit  register_busy    = 1'b0;
  bit  ack_previous     = 1'b0;
  bit  request_previous = 1'b0;

  function automatic bit register_host_idle();
    return !register_busy && register_pointer > event_count;
  endfunction

  // Register-port reset release, a few ns after a reg_clk edge
  initial begin
    forever begin
      @(posedge reg_clk);
      if (reg_reset_cycles_left > 0) begin
        reg_reset_cycles_left--;
        if (reg_reset_cycles_left == 0) begin
          #(1.0);
          reg_rst_n = 1'b1;
        end
      end
    end
  end

  // Acknowledge without a request
  initial begin
    wait (started);
    forever begin
      @(posedge reg_clk);
      #(REG_SETTLE_NS / 2.0);
      if (reg_ack === 1'b1 && !ack_previous && !request_previous && reg_rst_n === 1'b1)
        protocol_error("reg_ack rose without a request");
      ack_previous     = (reg_ack === 1'b1);
      request_previous = reg_req;
    end
  end

  // Next register event
  function automatic void next_register_event();
    while (register_pointer <= event_count &&
           event_words[register_pointer][95:88] != KIND_WRITE &&
           event_words[register_pointer][95:88] != KIND_READ)
      register_pointer++;
  endfunction

  initial begin
    logic [127:0] word;
    bit           start;
    bit           acknowledged;
    bit           abandoned;
    int           waited;

    wait (started);
    next_register_event();

    while (register_pointer <= event_count) begin
      word = event_words[register_pointer];

      // First reg_clk edge at or after the event's cycle, out of reset
      start = 1'b0;
      while (!start) begin
        @(posedge reg_clk);
        start = edge_count >= int'(word[127:96]) && reg_rst_n === 1'b1;
        #(REG_SETTLE_NS);
        reg_addr  = 12'($urandom);
        reg_wdata = $urandom;
      end
      register_busy  = 1'b1;
      reg_reset_seen = 1'b0;

      // Request
      reg_write = (word[95:88] == KIND_WRITE);
      reg_addr  = word[75:64];
      reg_wdata = (word[95:88] == KIND_WRITE) ? word[63:32] : 32'd0;
      reg_req   = 1'b1;

      acknowledged = 1'b0;
      abandoned    = 1'b0;
      waited       = 0;
      while (!acknowledged && !abandoned) begin
        @(posedge reg_clk);
        #(REG_SETTLE_NS);
        waited++;
        if (reg_reset_seen)
          abandoned = 1'b1;
        else if (reg_ack === 1'b1)
          acknowledged = 1'b1;
      end

      // Read data with the acknowledge
      if (acknowledged && word[95:88] == KIND_READ) begin
        read_count++;
        if ((reg_rdata & word[31:0]) !== (word[63:32] & word[31:0])) begin
          if (read_error_count < REPORT_LIMIT)
            $display("register read at cycle %0d: address %03h expected %08h mask %08h, got %08h",
                     edge_count, word[75:64], word[63:32], word[31:0], reg_rdata);
          read_error_count++;
        end
      end
      reg_req = 1'b0;

      // Acknowledge low before the next request
      while (acknowledged && !reg_reset_seen && reg_ack !== 1'b0) begin
        @(posedge reg_clk);
        #(REG_SETTLE_NS);
      end

      if (abandoned) begin
        $display("register %s of %03h abandoned by the register-port reset at cycle %0d",
                 reg_write ? "write" : "read", word[75:64], edge_count);
        abandoned_count++;
      end
      else begin
        access_count++;
        if (waited > longest_access)
          longest_access = waited;
      end
      register_pointer++;
      next_register_event();
      register_busy = 1'b0;
    end
  end

  // ===========================================================================
  // End of run
  // ===========================================================================

  task automatic finish_run();
    string reason;
    string figure_reason;
    real   rate;
    int    latency;
    int    window;

    $display("east samples: %0d checked, %0d matched, %0d mismatched", samples_checked,
             samples_matched, mismatch_count);
    $display("register port: %0d accesses, %0d reads checked, %0d wrong, %0d abandoned, longest %0d reg_clk cycles",
             access_count, read_count, read_error_count, abandoned_count, longest_access);
    $display("samples sent: %0d %0d %0d %0d, most credits held: %0d %0d %0d %0d", samples_sent[0],
             samples_sent[1], samples_sent[2], samples_sent[3], credits_most[0], credits_most[1],
             credits_most[2], credits_most[3]);
    $display("FIGURE cycles %0d", edge_count);

    figure_reason = "";

    // Throughput over the measured window
    if (test_name == "workload") begin
      window = measure_end - measure_start + 1;
      rate   = $floor(10000.0 * real'(window_matched) / real'(window)) / 10000.0;
      $display("measured window: cycles %0d to %0d, %0d samples matched", measure_start, measure_end,
               window_matched);
      $display("FIGURE output_samples_per_cycle %0.4f", rate);
      $display("FIGURE workload_start_ns %0.1f", edge_zero_ns + real'(measure_start) * period_ns);
      $display("FIGURE workload_end_ns %0.1f", edge_zero_ns + real'(measure_end) * period_ns);
    end

    // Latency, largest over the impulses
    if (test_name == "latency") begin
      latency = -1;
      if (impulse_count == 0)
        figure_reason = "latency: no impulse was sent";
      for (int index = 0; index < impulse_count; index++) begin
        if (impulse_peak[index] == 0) begin
          if (figure_reason == "")
            figure_reason = $sformatf("latency: no response to the impulse at cycle %0d", impulse_edge[index]);
        end
        else begin
          $display("impulse on carrier %0d at cycle %0d: peak %0d at cycle %0d, %0d cycles",
                   impulse_carrier[index], impulse_edge[index], impulse_peak[index],
                   impulse_cycle[index], impulse_cycle[index] - impulse_edge[index]);
          if (impulse_cycle[index] - impulse_edge[index] > latency)
            latency = impulse_cycle[index] - impulse_edge[index];
        end
      end
      if (latency >= 0)
        $display("FIGURE latency_cycles %0d", latency);
    end

    // Idle window
    if (test_name == "idle") begin
      if (idle_best_end - idle_best_start < IDLE_MINIMUM) begin
        if (figure_reason == "")
          figure_reason = $sformatf("idle: no quiet stretch of %0d cycles in the muted output", IDLE_MINIMUM);
      end
      else begin
        $display("idle window: cycles %0d to %0d", idle_best_start, idle_best_end);
        $display("FIGURE idle_start_ns %0.1f", edge_zero_ns + real'(idle_best_start) * period_ns);
        $display("FIGURE idle_end_ns %0.1f", edge_zero_ns + real'(idle_best_end) * period_ns);
      end
    end

    close_credit_count();
    while (expect_pointer <= expect_count && expect_words[expect_pointer][63])
      expect_pointer++;
    if (scan_resets && scan_release_count == 0)
      release_error("no core reset was released in scan mode");

    if (mismatch_count > 0)
      reason = $sformatf("%0d of %0d east samples mismatched", mismatch_count, samples_checked);
    else if (expect_pointer <= expect_count)
      reason = $sformatf("%0d expected words left unchecked", expect_count - expect_pointer + 1);
    else if (read_error_count > 0)
      reason = $sformatf("%0d register reads returned wrong data", read_error_count);
    else if (unknown_count > 0)
      reason = $sformatf("control outputs unknown in %0d cycles", unknown_count);
    else if (credit_error_count > 0)
      reason = $sformatf("more than %0d credits outstanding (%0d times)", CREDIT_LIMIT, credit_error_count);
    else if (protocol_error_count > 0)
      reason = $sformatf("%0d protocol errors, first: %s", protocol_error_count, first_protocol_error);
    else if (mbist_error_count > 0)
      reason = $sformatf("%0d BIST status checks failed", mbist_error_count);
    else if (release_error_count > 0)
      reason = $sformatf("%0d reset release checks failed", release_error_count);
    else
      reason = figure_reason;

    if (reason != "")
      bench_fail(reason);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
