// -----------------------------------------------------------------------------
// wola_carrier_compare.sv
// Two partition netlists side by side, compared at every edge
// -----------------------------------------------------------------------------

module wola_carrier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_en,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,
  output logic        in_credit,

  output logic [31:0] out_data,
  output logic        out_active,

  input  logic        sym_start,
  input  logic        sym_mute,
  input  logic        sym_numerology,
  input  logic        sym_tail_valid,
  input  logic [7:0]  sym_prefix,
  input  logic [7:0]  sym_window,
  input  logic [7:0]  sym_window_next,
  input  logic [31:0] sym_phase,
  input  logic [31:0] sym_fcw,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_pass,
  input  logic        bist_data,
  input  logic [7:0]  bist_addr,
  output logic [2:0]  bist_fail,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // Output pins in the order of outputs_t
  localparam int PINS          = 7;
  localparam int PIN_CFG_RDATA = 4;
  localparam int PIN_SCAN_OUT  = 6;

  // ===========================================================================
  // Both netlists on the same inputs
  // ===========================================================================

  typedef struct packed {
    logic        in_credit;
    logic [31:0] out_data;
    logic        out_active;
    logic        cfg_ack;
    logic [15:0] cfg_rdata;
    logic [2:0]  bist_fail;
    logic [3:0]  scan_out;
  } outputs_t;

  outputs_t reference;
  outputs_t candidate;

  wola_carrier_reference u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_en          (clk_en),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_data         (in_data),
    .in_credit       (reference.in_credit),
    .out_data        (reference.out_data),
    .out_active      (reference.out_active),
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
    .cfg_ack         (reference.cfg_ack),
    .cfg_rdata       (reference.cfg_rdata),
    .bist_enable     (bist_enable),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_pass       (bist_pass),
    .bist_data       (bist_data),
    .bist_addr       (bist_addr),
    .bist_fail       (reference.bist_fail),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (reference.scan_out)
  );

  wola_carrier_candidate u_candidate (
    .clk             (clk),
    .rst_n           (rst_n),
    .clk_en          (clk_en),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_data         (in_data),
    .in_credit       (candidate.in_credit),
    .out_data        (candidate.out_data),
    .out_active      (candidate.out_active),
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
    .cfg_ack         (candidate.cfg_ack),
    .cfg_rdata       (candidate.cfg_rdata),
    .bist_enable     (bist_enable),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_pass       (bist_pass),
    .bist_data       (bist_data),
    .bist_addr       (bist_addr),
    .bist_fail       (candidate.bist_fail),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (candidate.scan_out)
  );

  // The bench sees the reference alone.
  assign in_credit  = reference.in_credit;
  assign out_data   = reference.out_data;
  assign out_active = reference.out_active;
  assign cfg_ack    = reference.cfg_ack;
  assign cfg_rdata  = reference.cfg_rdata;
  assign bist_fail  = reference.bist_fail;
  assign scan_out   = reference.scan_out;

  // ===========================================================================
  // Comparison
  // ===========================================================================

  real   period_ns      = 8.138;
  int    edge_count     = 0;
  int    checks         = 0;
  int    unknown_checks = 0;
  int    reset_edges    = 0;
  int    stopped_edges  = 0;
  int    scan_edges     = 0;
  int    bist_edges     = 0;
  bit    reset_seen     = 1'b0;
  bit    compare_scan   = 1'b0;
  bit    failed         = 1'b0;
  string path;
  int    pin_checks  [PINS];
  int    pin_changes [PINS];
  string pin_names   [PINS] = '{"in_credit", "out_data", "out_active", "cfg_ack", "cfg_rdata",
                                "bist_fail", "scan_out"};
  logic [31:0] previous [PINS];

  initial begin
    path = $sformatf("%m");
    $display("COMPARE start in %s", path);
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.138;
    compare_scan = $test$plusargs("compare_scan_out");
    foreach (pin_checks[pin]) begin
      pin_checks[pin]  = 0;
      pin_changes[pin] = 0;
      previous[pin]    = 'x;
    end
  end

  always @(negedge rst_n)
    reset_seen = 1'b1;

  function automatic logic [31:0] pin_value(input outputs_t value, input int pin);
    case (pin)
      0:       return 32'(value.in_credit);
      1:       return value.out_data;
      2:       return 32'(value.out_active);
      3:       return 32'(value.cfg_ack);
      4:       return 32'(value.cfg_rdata);
      5:       return 32'(value.bist_fail);
      default: return 32'(value.scan_out);
    endcase
  endfunction

  function automatic int pin_width(input int pin);
    case (pin)
      1:       return 32;
      4:       return 16;
      5:       return 3;
      6:       return 4;
      default: return 1;
    endcase
  endfunction

  // Unknown against a known bit is accepted before the first reset and in
  // cfg_rdata between acknowledges, where the specification defines no value.
  // A known bit against another known bit always counts.
  function automatic bit unknown_accepted(input int pin);
    if (!reset_seen)
      return 1'b1;
    return pin == PIN_CFG_RDATA && reference.cfg_ack === 1'b0 && candidate.cfg_ack === 1'b0;
  endfunction

  function automatic bit pins_differ(input logic [31:0] expected, input logic [31:0] actual,
                                     input int width, input bit accept_unknown);
    bit accepted;
    accepted = 1'b0;
    for (int index = 0; index < width; index++) begin
      if (expected[index] === actual[index])
        continue;
      if (accept_unknown && ($isunknown(expected[index]) || $isunknown(actual[index]))) begin
        accepted = 1'b1;
        continue;
      end
      return 1'b1;
    end
    if (accepted)
      unknown_checks++;
    return 1'b0;
  endfunction

  function automatic string format_value(input logic [31:0] value, input int width);
    case (width)
      32:      return $sformatf("32'h%h", value);
      16:      return $sformatf("16'h%h", value[15:0]);
      4:       return $sformatf("4'b%b", value[3:0]);
      3:       return $sformatf("3'b%b", value[2:0]);
      default: return $sformatf("1'b%b", value[0]);
    endcase
  endfunction

  // scan_out carries the last flop of each chain, whose order the stitching
  // sets, so it is compared only while scan_en shifts the chains, unless
  // +compare_scan_out asks for every cycle.
  function automatic bit pin_compared(input int pin);
    if (pin == PIN_SCAN_OUT)
      return compare_scan || scan_en !== 1'b0;
    return 1'b1;
  endfunction

  task automatic compare_pins(input string point);
    logic [31:0] expected;
    logic [31:0] actual;
    int          width;

    checks++;
    for (int pin = 0; pin < PINS; pin++) begin
      expected = pin_value(reference, pin);
      actual   = pin_value(candidate, pin);
      width    = pin_width(pin);
      if (!pin_compared(pin))
        continue;
      pin_checks[pin]++;
      if (expected !== previous[pin])
        pin_changes[pin]++;
      previous[pin] = expected;
      if (pins_differ(expected, actual, width, unknown_accepted(pin))) begin
        $display("COMPARE FAIL at %0.3f ns, edge %0d (%s) in %s: %s reference %s, candidate %s",
                 $realtime, edge_count, point, path, pin_names[pin], format_value(expected, width),
                 format_value(actual, width));
        failed = 1'b1;
      end
    end
    if (failed) begin
      $error("the netlists differ");
      $finish;
    end
  endtask

  // One sixteenth of a period after each rising edge the bench reads the
  // outputs. Seven sixteenths after it the inputs driven at one eighth and a
  // reset changed at three eighths have settled. Fifteen sixteenths after it
  // the falling edge has acted.
  always @(posedge clk) begin
    edge_count++;
    #(period_ns / 16.0);
    reset_edges   += int'(rst_n === 1'b0);
    stopped_edges += int'(clk_en === 1'b0);
    scan_edges    += int'(scan_mode === 1'b1);
    bist_edges    += int'(bist_enable === 1'b1);
    compare_pins("read point");
    #(period_ns * 6.0 / 16.0);
    compare_pins("after the inputs");
    #(period_ns * 8.0 / 16.0);
    compare_pins("before the next edge");
  end

  final begin
    if (!failed) begin
      $display("COMPARE PASS in %s: %0d edges, %0d comparisons, no difference, %0d pin values with an unknown bit accepted",
               path, edge_count, checks, unknown_checks);
      $display("COMPARE modes in %s: rst_n 0 at %0d edges, clk_en 0 at %0d, scan_mode 1 at %0d, bist_enable 1 at %0d",
               path, reset_edges, stopped_edges, scan_edges, bist_edges);
      for (int pin = 0; pin < PINS; pin++)
        $display("COMPARE pin %s in %s compared %0d times, %0d changes in the reference", pin_names[pin],
                 path, pin_checks[pin], pin_changes[pin]);
    end
  end

endmodule
