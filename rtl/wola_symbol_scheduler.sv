// -----------------------------------------------------------------------------
// wola_symbol_scheduler.sv
// Symbol timing and settings latch of one carrier
// -----------------------------------------------------------------------------

module wola_symbol_scheduler (
  input  logic        clk,
  input  logic        rst_n,

  // frame timing
  input  logic        timing_running,
  input  logic        restart,
  input  logic        tick,
  input  logic [13:0] sample,
  input  logic        half_odd,

  // pending settings
  input  logic        ctrl_enable,
  input  logic        ctrl_numerology,
  input  logic [7:0]  ctrl_window,
  input  logic [31:0] nco_fcw,

  // symbol control to the partition
  output logic        sym_start,
  output logic        sym_mute,
  output logic        sym_numerology,
  output logic        sym_tail_valid,
  output logic [7:0]  sym_prefix,
  output logic [7:0]  sym_window,
  output logic [7:0]  sym_window_next,
  output logic [31:0] sym_phase,
  output logic [31:0] sym_fcw,

  output logic        clock_request,

  // scan shift opens the symbol registers' clock gate
  input  logic        scan_en
);

  // ---------------------------------------------------------------------------
  // Numerology tables
  // ---------------------------------------------------------------------------

  localparam logic [7:0]  PREFIX_LONG_15  = 8'd160;
  localparam logic [7:0]  PREFIX_SHORT_15 = 8'd144;
  localparam logic [7:0]  PREFIX_LONG_30  = 8'd88;
  localparam logic [7:0]  PREFIX_SHORT_30 = 8'd72;

  localparam logic [11:0] LAST_LONG_15    = 12'd2207;
  localparam logic [11:0] LAST_SHORT_15   = 12'd2191;
  localparam logic [11:0] LAST_LONG_30    = 12'd1111;
  localparam logic [11:0] LAST_SHORT_30   = 12'd1095;

  localparam logic [13:0] FINAL_START_15  = 14'd13168;
  localparam logic [13:0] FINAL_START_30  = 14'd14264;

  localparam logic [7:0]  WINDOW_MAX_15   = 8'd128;
  localparam logic [7:0]  WINDOW_MAX_30   = 8'd72;

  logic        started;
  logic [11:0] remaining;
  logic [2:0]  recent;
  logic        next_mute;
  logic        next_numerology;
  logic [31:0] next_fcw;
  logic [31:0] phase_accumulator;
  logic [31:0] phase_sum;

  logic        half_start;
  logic        first_start;
  logic        later_start;
  logic        start;

  logic        symbol_mute;
  logic        symbol_numerology;
  logic [7:0]  symbol_window;
  logic [31:0] symbol_fcw;
  logic [7:0]  symbol_prefix;
  logic [11:0] symbol_last;
  logic        final_in_half;
  logic        next_starts_subframe;

  logic [7:0]  pending_window;
  logic        defer;
  logic        load_symbol;
  logic        symbol_clk;
  logic        decided_mute;
  logic        decided_numerology;
  logic [7:0]  decided_window;

  // ---------------------------------------------------------------------------
  // Symbol boundaries
  // ---------------------------------------------------------------------------

  assign half_start  = (sample == 14'd0);
  assign first_start = tick & timing_running & ~restart & ~started & half_start;
  assign later_start = tick & ~restart & started & (remaining == 12'd0);
  assign start       = first_start | later_start;

  // settings of the symbol that starts now
  assign symbol_mute       = started ? next_mute       : ~ctrl_enable;
  assign symbol_numerology = started ? next_numerology : ctrl_numerology;
  assign symbol_window     = started ? sym_window_next : pending_window;
  assign symbol_fcw        = started ? next_fcw        : nco_fcw;

  // prefix, length and the last start of a half
  always_comb begin
    if (symbol_numerology) begin
      symbol_prefix = half_start ? PREFIX_LONG_30 : PREFIX_SHORT_30;
      symbol_last   = half_start ? LAST_LONG_30 : LAST_SHORT_30;
      final_in_half = (sample == FINAL_START_30);
    end else begin
      symbol_prefix = half_start ? PREFIX_LONG_15 : PREFIX_SHORT_15;
      symbol_last   = half_start ? LAST_LONG_15 : LAST_SHORT_15;
      final_in_half = (sample == FINAL_START_15);
    end
  end

  // ---------------------------------------------------------------------------
  // Settings of the following symbol
  // ---------------------------------------------------------------------------

  // window clamp
  always_comb begin
    if (ctrl_numerology) begin
      pending_window = (ctrl_window > WINDOW_MAX_30) ? WINDOW_MAX_30 : ctrl_window;
    end else begin
      pending_window = (ctrl_window > WINDOW_MAX_15) ? WINDOW_MAX_15 : ctrl_window;
    end
  end

  // A numerology change is allowed only into a symbol that starts a
  // subframe. Until then the whole pending CTRL waits, so the window and
  // mute of the following symbol stay those of the current one.
  assign next_starts_subframe = final_in_half & half_odd;
  assign defer                = (ctrl_numerology != symbol_numerology) & ~next_starts_subframe;
  assign decided_mute         = defer ? symbol_mute       : ~ctrl_enable;
  assign decided_numerology   = defer ? symbol_numerology : ctrl_numerology;
  assign decided_window       = defer ? symbol_window     : pending_window;

  // ---------------------------------------------------------------------------
  // Phase reference
  // ---------------------------------------------------------------------------

  assign phase_sum = phase_accumulator + sym_fcw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_accumulator <= '0;
    end else if (first_start) begin
      phase_accumulator <= '0;
    end else begin
      phase_accumulator <= phase_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol registers
  // ---------------------------------------------------------------------------

  // The settings registers change only at a restart or a symbol start, so
  // their clock runs only then (idle power). sym_start and the symbol length
  // count stay on the free clock.
  assign load_symbol = restart | start;

  wola_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (load_symbol),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_mute        <= 1'b1;
      sym_numerology  <= 1'b0;
      sym_tail_valid  <= 1'b0;
      sym_prefix      <= '0;
      sym_window      <= '0;
      sym_window_next <= '0;
      sym_phase       <= '0;
      sym_fcw         <= '0;
      next_mute       <= 1'b1;
      next_numerology <= 1'b0;
      next_fcw        <= '0;
      started         <= 1'b0;
    end else if (restart) begin
      started   <= 1'b0;
      next_mute <= 1'b1;
    end else if (start) begin
      started         <= 1'b1;
      sym_mute        <= symbol_mute;
      sym_numerology  <= symbol_numerology;
      sym_tail_valid  <= started & ~sym_mute;
      sym_prefix      <= symbol_prefix;
      sym_window      <= symbol_window;
      sym_fcw         <= symbol_fcw;
      sym_phase       <= first_start ? 32'd0 : phase_sum;
      sym_window_next <= decided_window;
      next_mute       <= decided_mute;
      next_numerology <= decided_numerology;
      next_fcw        <= nco_fcw;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_start <= 1'b0;
      remaining <= '0;
    end else begin
      sym_start <= start;

      // start already excludes a restart, which holds the count
      if (start) begin
        remaining <= symbol_last;
      end else if (tick & started & ~restart) begin
        remaining <= remaining - 12'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partition clock request
  // ---------------------------------------------------------------------------

  // recent starts, counted in sample periods
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= '0;
    end else if (tick) begin
      recent <= {recent[1:0], start};
    end
  end

  // The clock also runs for a few sample periods around every boundary, so
  // that a partition whose gate is closed still sees each sym_start.
  assign clock_request = (timing_running & ~started)
                       | (started & ~(sym_mute & next_mute))
                       | (started & (remaining < 12'd4))
                       | (|recent);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // symbols never straddle a half boundary
  assert property (@(posedge clk) disable iff (!rst_n)
    ((tick && started && !restart && half_start) === 1'b1) |-> (remaining == 12'd0));

endmodule
