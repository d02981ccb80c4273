// -----------------------------------------------------------------------------
// wola_frame_scheduler.sv
// Frame position, strobe handling and per-carrier symbol timing
// -----------------------------------------------------------------------------

module wola_frame_scheduler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_strobe,

  // TIMING register
  input  logic             timing_write,
  input  logic [4:0]       timing_half,
  input  logic [13:0]      timing_sample,
  output logic [31:0]      timing_value,

  // pending carrier settings
  input  logic [3:0]       ctrl_enable,
  input  logic [3:0]       ctrl_numerology,
  input  logic [3:0][7:0]  ctrl_window,
  input  logic [3:0][31:0] nco_fcw,

  // symbol control, one lane per carrier
  output logic [3:0]       sym_start,
  output logic [3:0]       sym_mute,
  output logic [3:0]       sym_numerology,
  output logic [3:0]       sym_tail_valid,
  output logic [3:0][7:0]  sym_prefix,
  output logic [3:0][7:0]  sym_window,
  output logic [3:0][7:0]  sym_window_next,
  output logic [3:0][31:0] sym_phase,
  output logic [3:0][31:0] sym_fcw,

  output logic [3:0]       clock_request,
  output logic             output_valid,

  // scan shift opens the symbol schedulers' clock gates
  input  logic             scan_en
);

  // ---------------------------------------------------------------------------
  // Frame constants
  // ---------------------------------------------------------------------------

  // The position counter shows sample p from edge R(p) - 6, so the symbol
  // registers change at R(p) - 5. With R(p0) = Es + 32 it starts counting at
  // Es + 26, and the east output becomes valid at Es + 48 (one more register
  // in the combiner).
  localparam logic [20:0] FRAME_LAST_CYCLE     = 21'd1228799;
  localparam logic [20:0] POSITION_START_CYCLE = 21'd25;
  localparam logic [20:0] OUTPUT_START_CYCLE   = 21'd46;
  localparam logic [1:0]  TICK_PHASE           = 2'd2;
  localparam logic [13:0] HALF_LAST_SAMPLE     = 14'd15359;
  localparam logic [4:0]  FRAME_LAST_HALF      = 5'd19;

  logic        strobe;
  logic [4:0]  start_half;
  logic [13:0] start_sample;
  logic [4:0]  loaded_half;
  logic [13:0] loaded_sample;
  logic        timing_running;
  logic [20:0] frame_cycle;
  logic        position_running;
  logic [4:0]  half;
  logic [13:0] sample;

  logic        expected_strobe;
  logic        restart;
  logic        tick;

  // ---------------------------------------------------------------------------
  // Strobe and TIMING register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= frame_strobe;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_half   <= '0;
      start_sample <= '0;
    end else if (timing_write) begin
      start_half   <= timing_half;
      start_sample <= timing_sample;
    end
  end

  assign timing_value = {timing_running, 10'd0, start_half, 2'd0, start_sample};

  // A strobe exactly one or more frames after the timing started, with the
  // same START position, confirms the running timing and changes nothing.
  assign expected_strobe = timing_running
                         & (frame_cycle == 21'd0)
                         & (start_half == loaded_half)
                         & (start_sample == loaded_sample);
  assign restart         = strobe & ~expected_strobe;
  assign tick            = position_running & (frame_cycle[1:0] == TICK_PHASE);

  // ---------------------------------------------------------------------------
  // Frame position
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_running   <= 1'b0;
      loaded_half      <= '0;
      loaded_sample    <= '0;
      frame_cycle      <= '0;
      position_running <= 1'b0;
      half             <= '0;
      sample           <= '0;
      output_valid     <= 1'b0;
    end else if (restart) begin
      timing_running   <= 1'b1;
      loaded_half      <= start_half;
      loaded_sample    <= start_sample;
      frame_cycle      <= 21'd1;
      position_running <= 1'b0;
      half             <= start_half;
      sample           <= start_sample;
      output_valid     <= 1'b0;
    end else if (timing_running) begin
      if (frame_cycle == FRAME_LAST_CYCLE) begin
        frame_cycle <= '0;
      end else begin
        frame_cycle <= frame_cycle + 21'd1;
      end

      if (frame_cycle == POSITION_START_CYCLE) begin
        position_running <= 1'b1;
      end

      if (frame_cycle == OUTPUT_START_CYCLE) begin
        output_valid <= 1'b1;
      end

      if (tick) begin
        if (sample >= HALF_LAST_SAMPLE) begin
          sample <= '0;
          half   <= (half >= FRAME_LAST_HALF) ? 5'd0 : half + 5'd1;
        end else begin
          sample <= sample + 14'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol schedulers
  // ---------------------------------------------------------------------------

  wola_symbol_scheduler u_symbol0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .timing_running  (timing_running),
    .restart         (restart),
    .tick            (tick),
    .sample          (sample),
    .half_odd        (half[0]),
    .ctrl_enable     (ctrl_enable[0]),
    .ctrl_numerology (ctrl_numerology[0]),
    .ctrl_window     (ctrl_window[0]),
    .nco_fcw         (nco_fcw[0]),
    .sym_start       (sym_start[0]),
    .sym_mute        (sym_mute[0]),
    .sym_numerology  (sym_numerology[0]),
    .sym_tail_valid  (sym_tail_valid[0]),
    .sym_prefix      (sym_prefix[0]),
    .sym_window      (sym_window[0]),
    .sym_window_next (sym_window_next[0]),
    .sym_phase       (sym_phase[0]),
    .sym_fcw         (sym_fcw[0]),
    .clock_request   (clock_request[0]),
    .scan_en         (scan_en)
  );

  wola_symbol_scheduler u_symbol1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .timing_running  (timing_running),
    .restart         (restart),
    .tick            (tick),
    .sample          (sample),
    .half_odd        (half[0]),
    .ctrl_enable     (ctrl_enable[1]),
    .ctrl_numerology (ctrl_numerology[1]),
    .ctrl_window     (ctrl_window[1]),
    .nco_fcw         (nco_fcw[1]),
    .sym_start       (sym_start[1]),
    .sym_mute        (sym_mute[1]),
    .sym_numerology  (sym_numerology[1]),
    .sym_tail_valid  (sym_tail_valid[1]),
    .sym_prefix      (sym_prefix[1]),
    .sym_window      (sym_window[1]),
    .sym_window_next (sym_window_next[1]),
    .sym_phase       (sym_phase[1]),
    .sym_fcw         (sym_fcw[1]),
    .clock_request   (clock_request[1]),
    .scan_en         (scan_en)
  );

  wola_symbol_scheduler u_symbol2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .timing_running  (timing_running),
    .restart         (restart),
    .tick            (tick),
    .sample          (sample),
    .half_odd        (half[0]),
    .ctrl_enable     (ctrl_enable[2]),
    .ctrl_numerology (ctrl_numerology[2]),
    .ctrl_window     (ctrl_window[2]),
    .nco_fcw         (nco_fcw[2]),
    .sym_start       (sym_start[2]),
    .sym_mute        (sym_mute[2]),
    .sym_numerology  (sym_numerology[2]),
    .sym_tail_valid  (sym_tail_valid[2]),
    .sym_prefix      (sym_prefix[2]),
    .sym_window      (sym_window[2]),
    .sym_window_next (sym_window_next[2]),
    .sym_phase       (sym_phase[2]),
    .sym_fcw         (sym_fcw[2]),
    .clock_request   (clock_request[2]),
    .scan_en         (scan_en)
  );

  wola_symbol_scheduler u_symbol3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .timing_running  (timing_running),
    .restart         (restart),
    .tick            (tick),
    .sample          (sample),
    .half_odd        (half[0]),
    .ctrl_enable     (ctrl_enable[3]),
    .ctrl_numerology (ctrl_numerology[3]),
    .ctrl_window     (ctrl_window[3]),
    .nco_fcw         (nco_fcw[3]),
    .sym_start       (sym_start[3]),
    .sym_mute        (sym_mute[3]),
    .sym_numerology  (sym_numerology[3]),
    .sym_tail_valid  (sym_tail_valid[3]),
    .sym_prefix      (sym_prefix[3]),
    .sym_window      (sym_window[3]),
    .sym_window_next (sym_window_next[3]),
    .sym_phase       (sym_phase[3]),
    .sym_fcw         (sym_fcw[3]),
    .clock_request   (clock_request[3]),
    .scan_en         (scan_en)
  );

endmodule
