// -----------------------------------------------------------------------------
// wola_halfband2.sv
// Second 2x interpolating halfband, seven taps
// -----------------------------------------------------------------------------

module wola_halfband2 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        odd_slot,
  input  logic [31:0] z,
  output logic [31:0] w
);

  // Taps [-1 0 9 16 9 0 -1] / 16. The first halfband loads z at the end of
  // slots 1 and 3, and the history shifts on the same edges. Even slots
  // compute the filtered output, odd slots pass the centre sample through.

  logic [31:0] history_1;
  logic [31:0] history_2;
  logic [31:0] history_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_1 <= '0;
      history_2 <= '0;
      history_3 <= '0;
    end else if (odd_slot) begin
      history_1 <= z;
      history_2 <= history_1;
      history_3 <= history_2;
    end
  end

  function automatic logic signed [15:0] interpolate(input logic signed [15:0] newest,
                                                     input logic signed [15:0] near_1,
                                                     input logic signed [15:0] near_2,
                                                     input logic signed [15:0] oldest);
    logic signed [21:0] inner;
    logic signed [21:0] outer;
    logic signed [21:0] total;
    logic signed [17:0] scaled;
    inner  = 22'(near_1) + 22'(near_2);
    outer  = 22'(newest) + 22'(oldest);
    total  = (inner <<< 3) + inner - outer + 22'sd8;
    scaled = total[21:4];
    if (scaled > 18'sd32767) begin
      return 16'sh7fff;
    end else if (scaled < -18'sd32768) begin
      return 16'sh8000;
    end
    return scaled[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w <= '0;
    end else if (odd_slot) begin
      w <= history_1;
    end else begin
      w <= {interpolate(z[31:16], history_1[31:16], history_2[31:16], history_3[31:16]),
            interpolate(z[15:0], history_1[15:0], history_2[15:0], history_3[15:0])};
    end
  end

endmodule
