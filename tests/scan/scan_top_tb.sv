// -----------------------------------------------------------------------------
// scan_top_tb.sv
// Scan shift through the 21 chains of wola_top
// -----------------------------------------------------------------------------

module scan_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD_NS = 40.0;

  // Both clocks shift at 40 ns, in phase.
  logic        clk = 1'b0;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  // Shift mode, both resets released, every functional input idle
  wola_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .reg_clk      (clk),
    .reg_rst_n    (1'b1),
    .ifft0_valid  (1'b0),
    .ifft1_valid  (1'b0),
    .ifft2_valid  (1'b0),
    .ifft3_valid  (1'b0),
    .ifft0_first  (1'b0),
    .ifft1_first  (1'b0),
    .ifft2_first  (1'b0),
    .ifft3_first  (1'b0),
    .ifft0_data   (32'd0),
    .ifft1_data   (32'd0),
    .ifft2_data   (32'd0),
    .ifft3_data   (32'd0),
    .ifft0_credit (),
    .ifft1_credit (),
    .ifft2_credit (),
    .ifft3_credit (),
    .ifft_ready   (),
    .dac_valid    (),
    .dac_data     (),
    .frame_strobe (1'b0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (12'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (1'b0),
    .mbist_done   (),
    .mbist_fail   ()
  );

  scan_shifter #(
    .CHAINS (21)
  ) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
