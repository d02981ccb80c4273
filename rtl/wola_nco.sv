// -----------------------------------------------------------------------------
// wola_nco.sv
// Phase accumulator with quarter-wave sine lookup
// -----------------------------------------------------------------------------

module wola_nco #(
  parameter int LOAD_DELAY = 33
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sym_start,
  input  logic [31:0]        sym_phase,
  input  logic [31:0]        sym_fcw,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // ---------------------------------------------------------------------------
  // Phase accumulator
  // ---------------------------------------------------------------------------

  // The symbol's phase is loaded LOAD_DELAY cycles after its start, so that
  // it meets the symbol's aligned output sample in the mixer.
  logic [5:0]  countdown;
  logic [31:0] phase_hold;
  logic [31:0] step_hold;
  logic [31:0] step;
  logic [31:0] accumulator;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown  <= '0;
      phase_hold <= '0;
      step_hold  <= '0;
    end else if (sym_start) begin
      countdown  <= 6'(LOAD_DELAY);
      phase_hold <= sym_phase;
      step_hold  <= sym_fcw;
    end else if (countdown != 6'd0) begin
      countdown <= countdown - 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      step        <= '0;
    end else if (countdown == 6'd1) begin
      accumulator <= phase_hold;
      step        <= step_hold;
    end else begin
      accumulator <= accumulator + step;
    end
  end

  // ---------------------------------------------------------------------------
  // Sine and cosine
  // ---------------------------------------------------------------------------

  logic [1:0]  quadrant;
  logic [7:0]  position;
  logic [7:0]  sine_index;
  logic [7:0]  cosine_index;
  logic [14:0] sine_entry;
  logic [14:0] cosine_entry;

  assign quadrant     = accumulator[31:30];
  assign position     = accumulator[29:22];
  assign sine_index   = quadrant[0] ? ~position : position;
  assign cosine_index = quadrant[0] ? position : ~position;

  wola_sine_rom u_sine_rom (
    .index (sine_index),
    .value (sine_entry)
  );

  wola_sine_rom u_cosine_rom (
    .index (cosine_index),
    .value (cosine_entry)
  );

  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_magnitude   <= '0;
      cosine_magnitude <= '0;
      sine_negative    <= 1'b0;
      cosine_negative  <= 1'b0;
      sine             <= '0;
      cosine           <= '0;
    end else begin
      sine_magnitude   <= sine_entry;
      cosine_magnitude <= cosine_entry;
      sine_negative    <= quadrant[1];
      cosine_negative  <= quadrant[1] ^ quadrant[0];
      sine             <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
      cosine           <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
    end
  end

endmodule
