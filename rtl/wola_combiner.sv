// -----------------------------------------------------------------------------
// wola_combiner.sv
// Four-carrier gain, sum and saturation to the east port
// -----------------------------------------------------------------------------

module wola_combiner (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             rst_n,

  input  logic [3:0][31:0] carrier_data,
  input  logic [3:0][15:0] gain,
  input  logic             output_valid,

  output logic             dac_valid,
  output logic [31:0]      dac_data
);

  localparam logic signed [34:0] ROUND_HALF = 35'sd16384;
  localparam logic signed [19:0] SAMPLE_MAX = 20'sd32767;
  localparam logic signed [19:0] SAMPLE_MIN = -20'sd32768;

  logic        [3:0][31:0] band;
  logic signed [32:0]      product_i [4];
  logic signed [32:0]      product_q [4];
  logic signed [33:0]      pair_i [2];
  logic signed [33:0]      pair_q [2];
  logic signed [19:0]      rounded_i;
  logic signed [19:0]      rounded_q;
  logic signed [19:0]      scaled_i;
  logic signed [19:0]      scaled_q;
  logic signed [15:0]      saturated_i;
  logic signed [15:0]      saturated_q;

  // ---------------------------------------------------------------------------
  // Band registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      band <= '0;
    end else begin
      band <= carrier_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Gain
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        product_i[c] <= '0;
        product_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        product_i[c] <= $signed({1'b0, gain[c]}) * $signed(band[c][31:16]);
        product_q[c] <= $signed({1'b0, gain[c]}) * $signed(band[c][15:0]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Four-way sum and rounding
  // ---------------------------------------------------------------------------

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_i[0] <= '0;
      pair_i[1] <= '0;
      pair_q[0] <= '0;
      pair_q[1] <= '0;
    end else begin
      pair_i[0] <= 34'(product_i[0]) + 34'(product_i[1]);
      pair_i[1] <= 34'(product_i[2]) + 34'(product_i[3]);
      pair_q[0] <= 34'(product_q[0]) + 34'(product_q[1]);
      pair_q[1] <= 34'(product_q[2]) + 34'(product_q[3]);
    end
  end

  assign rounded_i = 20'((35'(pair_i[0]) + 35'(pair_i[1]) + ROUND_HALF) >>> 15);
  assign rounded_q = 20'((35'(pair_q[0]) + 35'(pair_q[1]) + ROUND_HALF) >>> 15);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else begin
      scaled_i <= rounded_i;
      scaled_q <= rounded_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Saturation and east register
  // ---------------------------------------------------------------------------

  always_comb begin
    if (scaled_i > SAMPLE_MAX) begin
      saturated_i = 16'sh7fff;
    end else if (scaled_i < SAMPLE_MIN) begin
      saturated_i = 16'sh8000;
    end else begin
      saturated_i = scaled_i[15:0];
    end
  end

  always_comb begin
    if (scaled_q > SAMPLE_MAX) begin
      saturated_q = 16'sh7fff;
    end else if (scaled_q < SAMPLE_MIN) begin
      saturated_q = 16'sh8000;
    end else begin
      saturated_q = scaled_q[15:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= '0;
    end else begin
      dac_data <= {saturated_i, saturated_q};
    end
  end

  // dac_valid follows frame time, so it stays on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= output_valid;
    end
  end

endmodule
