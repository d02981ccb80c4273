// -----------------------------------------------------------------------------
// scan_carrier_tb.sv
// Scan shift through the four chains of wola_carrier
// -----------------------------------------------------------------------------

module scan_carrier_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD_NS = 40.0;

  logic        clk = 1'b0;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  // Shift mode, reset released, every functional input idle
  wola_carrier dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .clk_en          (1'b0),
    .in_valid        (1'b0),
    .in_first        (1'b0),
    .in_data         (32'd0),
    .in_credit       (),
    .out_data        (),
    .out_active      (),
    .sym_start       (1'b0),
    .sym_mute        (1'b0),
    .sym_numerology  (1'b0),
    .sym_tail_valid  (1'b0),
    .sym_prefix      (8'd0),
    .sym_window      (8'd0),
    .sym_window_next (8'd0),
    .sym_phase       (32'd0),
    .sym_fcw         (32'd0),
    .cfg_valid       (1'b0),
    .cfg_write       (1'b0),
    .cfg_addr        (9'd0),
    .cfg_wdata       (16'd0),
    .cfg_ack         (),
    .cfg_rdata       (),
    .bist_enable     (1'b0),
    .bist_valid      (1'b0),
    .bist_write      (1'b0),
    .bist_pass       (1'b0),
    .bist_data       (1'b0),
    .bist_addr       (8'd0),
    .bist_fail       (),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shifter #(
    .CHAINS (4)
  ) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
