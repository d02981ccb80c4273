// -----------------------------------------------------------------------------
// wola_halfband1.sv
// First 2x interpolating halfband, time-shared
// -----------------------------------------------------------------------------

module wola_halfband1 #(
  parameter int TAPS = 23
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slot,
  input  logic [31:0] x,
  output logic [31:0] z
);

  import wola_coefficients_pkg::hb1_coefficient;

  localparam int M           = (TAPS - 3) / 4;
  localparam int LENGTH      = 2 * M;
  localparam int ZERO        = LENGTH + 1;
  localparam int MULTIPLIERS = (M + 3) / 4;

  localparam logic signed [17:0] OUTER = hb1_coefficient(TAPS, 0);
  localparam logic signed [35:0] ROUND = 36'sd65536;

  // Pair q (1..M) adds x[i-q] and x[i-2M-1+q]. Pair 0 has only x[i] and
  // x[i-2M-1], which the constant multiplier takes, so the pre-adders never
  // wait for the newest sample. Multiplier k serves pairs 4k+4-s in its four
  // steps s. Step 0 is pre-added in slot 3, before the delay line shifts.

  function automatic int pair_of(input int k, input int step);
    return 4 * k + 4 - step;
  endfunction

  function automatic int near_position(input int k, input int step);
    int q;
    q = pair_of(k, step);
    if (q > M) begin
      return ZERO;
    end else if (step == 0) begin
      return q - 2;
    end
    return q - 1;
  endfunction

  function automatic int far_position(input int k, input int step);
    int q;
    q = pair_of(k, step);
    if (q > M) begin
      return ZERO;
    end else if (step == 0) begin
      return LENGTH - 1 - q;
    end
    return LENGTH - q;
  endfunction

  function automatic logic signed [17:0] step_coefficient(input int k, input int step);
    int q;
    q = pair_of(k, step);
    if (q > M) begin
      return '0;
    end
    return hb1_coefficient(TAPS, q);
  endfunction

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------

  // Position 0 is the window output register itself, positions 1..2M are the
  // delay line and the last position reads zero. In slots 0..2 position j
  // holds x[i-1-j] for the sample i that enters at the end of slot 3.
  logic signed [15:0] delay_i [1:LENGTH];
  logic signed [15:0] delay_q [1:LENGTH];
  logic signed [15:0] tap_i   [0:ZERO];
  logic signed [15:0] tap_q   [0:ZERO];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 1; j <= LENGTH; j++) begin
        delay_i[j] <= '0;
        delay_q[j] <= '0;
      end
    end else if (slot == 2'd3) begin
      delay_i[1] <= x[31:16];
      delay_q[1] <= x[15:0];
      for (int j = 2; j <= LENGTH; j++) begin
        delay_i[j] <= delay_i[j-1];
        delay_q[j] <= delay_q[j-1];
      end
    end
  end

  always_comb begin
    tap_i[0] = x[31:16];
    tap_q[0] = x[15:0];
    for (int j = 1; j <= LENGTH; j++) begin
      tap_i[j] = delay_i[j];
      tap_q[j] = delay_q[j];
    end
    tap_i[ZERO] = '0;
    tap_q[ZERO] = '0;
  end

  // ---------------------------------------------------------------------------
  // Pre-add and multiply
  // ---------------------------------------------------------------------------

  logic signed [34:0] product_i [MULTIPLIERS];
  logic signed [34:0] product_q [MULTIPLIERS];

  for (genvar k = 0; k < MULTIPLIERS; k++) begin : g_multiplier
    localparam int NEAR_0 = near_position(k, 0);
    localparam int NEAR_1 = near_position(k, 1);
    localparam int NEAR_2 = near_position(k, 2);
    localparam int NEAR_3 = near_position(k, 3);
    localparam int FAR_0  = far_position(k, 0);
    localparam int FAR_1  = far_position(k, 1);
    localparam int FAR_2  = far_position(k, 2);
    localparam int FAR_3  = far_position(k, 3);

    localparam logic signed [17:0] COEFFICIENT_0 = step_coefficient(k, 0);
    localparam logic signed [17:0] COEFFICIENT_1 = step_coefficient(k, 1);
    localparam logic signed [17:0] COEFFICIENT_2 = step_coefficient(k, 2);
    localparam logic signed [17:0] COEFFICIENT_3 = step_coefficient(k, 3);

    logic signed [15:0] near_i;
    logic signed [15:0] near_q;
    logic signed [15:0] far_i;
    logic signed [15:0] far_q;
    logic signed [16:0] sum_i;
    logic signed [16:0] sum_q;
    logic signed [17:0] coefficient;

    // Operands for the step multiplied in the next slot
    always_comb begin
      case (slot)
        2'd3: begin
          near_i = tap_i[NEAR_0];
          near_q = tap_q[NEAR_0];
          far_i  = tap_i[FAR_0];
          far_q  = tap_q[FAR_0];
        end
        2'd0: begin
          near_i = tap_i[NEAR_1];
          near_q = tap_q[NEAR_1];
          far_i  = tap_i[FAR_1];
          far_q  = tap_q[FAR_1];
        end
        2'd1: begin
          near_i = tap_i[NEAR_2];
          near_q = tap_q[NEAR_2];
          far_i  = tap_i[FAR_2];
          far_q  = tap_q[FAR_2];
        end
        default: begin
          near_i = tap_i[NEAR_3];
          near_q = tap_q[NEAR_3];
          far_i  = tap_i[FAR_3];
          far_q  = tap_q[FAR_3];
        end
      endcase
    end

    always_comb begin
      case (slot)
        2'd0:    coefficient = COEFFICIENT_0;
        2'd1:    coefficient = COEFFICIENT_1;
        2'd2:    coefficient = COEFFICIENT_2;
        default: coefficient = COEFFICIENT_3;
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_i        <= '0;
        sum_q        <= '0;
        product_i[k] <= '0;
        product_q[k] <= '0;
      end else begin
        sum_i        <= near_i + far_i;
        sum_q        <= near_q + far_q;
        product_i[k] <= sum_i * coefficient;
        product_q[k] <= sum_q * coefficient;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outer pair
  // ---------------------------------------------------------------------------

  // Slot 3 weights the oldest sample x[i-2M-1], slot 0 the newest x[i].
  logic               outer_oldest;
  logic               outer_load;
  logic signed [15:0] outer_sample_i;
  logic signed [15:0] outer_sample_q;
  logic signed [33:0] outer_product_i;
  logic signed [33:0] outer_product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_oldest <= 1'b0;
      outer_load   <= 1'b0;
    end else begin
      outer_oldest <= slot == 2'd2;
      outer_load   <= (slot == 2'd2) || (slot == 2'd3);
    end
  end

  assign outer_sample_i = outer_oldest ? tap_i[LENGTH] : tap_i[0];
  assign outer_sample_q = outer_oldest ? tap_q[LENGTH] : tap_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_product_i <= '0;
      outer_product_q <= '0;
    end else if (outer_load) begin
      outer_product_i <= outer_sample_i * OUTER;
      outer_product_q <= outer_sample_q * OUTER;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate
  // ---------------------------------------------------------------------------

  logic signed [35:0] accumulator_i;
  logic signed [35:0] accumulator_q;
  logic signed [35:0] step_sum_i;
  logic signed [35:0] step_sum_q;
  logic signed [35:0] base_i;
  logic signed [35:0] base_q;

  always_comb begin
    step_sum_i = '0;
    step_sum_q = '0;
    for (int k = 0; k < MULTIPLIERS; k++) begin
      step_sum_i = step_sum_i + product_i[k];
      step_sum_q = step_sum_q + product_q[k];
    end
  end

  // Slot 1 starts a new sum with the rounding constant. Slot 0 adds the
  // oldest outer product along with the last step.
  always_comb begin
    case (slot)
      2'd1: begin
        base_i = ROUND;
        base_q = ROUND;
      end
      2'd0: begin
        base_i = accumulator_i + {{2{outer_product_i[33]}}, outer_product_i};
        base_q = accumulator_q + {{2{outer_product_q[33]}}, outer_product_q};
      end
      default: begin
        base_i = accumulator_i;
        base_q = accumulator_q;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
    end else begin
      accumulator_i <= base_i + step_sum_i;
      accumulator_q <= base_q + step_sum_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  function automatic logic signed [15:0] round_saturate(input logic signed [35:0] accumulator,
                                                        input logic signed [33:0] outer);
    logic signed [36:0] total;
    logic signed [19:0] scaled;
    total  = {accumulator[35], accumulator} + {{3{outer[33]}}, outer};
    scaled = total[36:17];
    if (scaled > 20'sd32767) begin
      return 16'sh7fff;
    end else if (scaled < -20'sd32768) begin
      return 16'sh8000;
    end
    return scaled[15:0];
  endfunction

  // The even output z[2i] leaves at the end of slot 1, the odd output
  // z[2i+1] = x[i-M] at the end of slot 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z <= '0;
    end else if (slot == 2'd1) begin
      z <= {round_saturate(accumulator_i, outer_product_i), round_saturate(accumulator_q, outer_product_q)};
    end else if (slot == 2'd3) begin
      z <= {tap_i[M], tap_q[M]};
    end
  end

endmodule
