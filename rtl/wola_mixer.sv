// -----------------------------------------------------------------------------
// wola_mixer.sv
// Complex multiply with rounding and saturation
// -----------------------------------------------------------------------------

module wola_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        sample,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  output logic [31:0]        mixed
);

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  assign sample_i = sample[31:16];
  assign sample_q = sample[15:0];

  // Stage 1, products
  logic signed [31:0] product_ic;
  logic signed [31:0] product_qs;
  logic signed [31:0] product_is;
  logic signed [31:0] product_qc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_is <= '0;
      product_qc <= '0;
    end else begin
      product_ic <= sample_i * cosine;
      product_qs <= sample_q * sine;
      product_is <= sample_i * sine;
      product_qc <= sample_q * cosine;
    end
  end

  // Stage 2, sum and round
  logic signed [32:0] total_i;
  logic signed [32:0] total_q;
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;

  assign total_i = product_ic - product_qs + 33'sd16384;
  assign total_q = product_is + product_qc + 33'sd16384;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_i <= '0;
      rounded_q <= '0;
    end else begin
      rounded_i <= total_i[32:15];
      rounded_q <= total_q[32:15];
    end
  end

  // Stage 3, saturate
  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end else if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed <= '0;
    end else begin
      mixed <= {saturate(rounded_i), saturate(rounded_q)};
    end
  end

endmodule
