// -----------------------------------------------------------------------------
// bist_tb.sv
// Memory BIST of wola_top through its pins
// -----------------------------------------------------------------------------

module bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real         CLK_PERIOD_NS  = 8.138;
  localparam real         REG_PERIOD_NS  = 50.0;
  localparam real         REG_PHASE_NS   = 13.37;

  localparam int          RESET_CYCLES   = 40;
  localparam int          START_DELAY    = 32;
  localparam int          BIST_LIMIT     = 12000;
  localparam int          ACCESS_LIMIT   = 64;
  localparam logic [11:0] BIST_REGISTER  = 12'h002;
  localparam int          DONE_BIT       = 16;

  // ===========================================================================
  // Ports of the design
  // ===========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n;

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;

  // Functional inputs idle, scan off
  wola_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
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
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (21'd0),
    .scan_out     (),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // ===========================================================================
  // Register read
  // ===========================================================================

  int error_count = 0;

  // Four-phase handshake, inputs changed at the falling edge of reg_clk
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_addr  = address;
    reg_write = 1'b0;
    reg_req   = 1'b1;
    waited    = 0;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    data    = reg_rdata;
    reg_req = 1'b0;
    if (waited == ACCESS_LIMIT) begin
      $display("no acknowledge for the read of %03h within %0d reg_clk cycles", address, ACCESS_LIMIT);
      error_count++;
      return;
    end
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited == ACCESS_LIMIT) begin
      $display("reg_ack still high %0d reg_clk cycles after the request fell", ACCESS_LIMIT);
      error_count++;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  logic [11:0] expected_fail;
  logic [31:0] status;
  int          cycle;
  int          done_cycle;
  int          fail_cycle;

  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    mbist_en  = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;

    if (!$value$plusargs("expect_fail=%h", expected_fail))
      expected_fail = '0;

    // Reset, then a quiet stretch
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (START_DELAY) @(negedge clk);

    if ({mbist_done, mbist_fail} !== 2'b00) begin
      $display("before BIST: mbist_done %b mbist_fail %b, expected 0 0", mbist_done, mbist_fail);
      error_count++;
    end

    // Run, with the first rise of mbist_fail noted
    mbist_en   = 1'b1;
    done_cycle = -1;
    fail_cycle = -1;
    for (cycle = 1; cycle <= BIST_LIMIT; cycle++) begin
      @(negedge clk);
      if ($isunknown({mbist_done, mbist_fail})) begin
        $display("unknown BIST output at cycle %0d: mbist_done %b mbist_fail %b", cycle,
                 mbist_done, mbist_fail);
        error_count++;
        break;
      end
      if (mbist_fail === 1'b1 && fail_cycle < 0)
        fail_cycle = cycle;
      if (mbist_done === 1'b1) begin
        done_cycle = cycle;
        break;
      end
    end

    if (done_cycle < 0)
      $display("mbist_done did not rise within %0d cycles", BIST_LIMIT);
    $display("BIST mbist_done at cycle %0d, mbist_fail %b, first rise of mbist_fail at cycle %0d",
             done_cycle, mbist_fail, fail_cycle);
    if (done_cycle < 0)
      error_count++;
    if (mbist_fail !== (expected_fail != '0)) begin
      $display("mbist_fail is %b, expected %b", mbist_fail, expected_fail != '0);
      error_count++;
    end

    // The register shows the failing SRAMs and the done flag.
    read_register(BIST_REGISTER, status);
    $display("BIST register %08h: done %b, fail bits %03h (expected %03h)", status, status[DONE_BIT],
             status[11:0], expected_fail);
    if (status[DONE_BIT] !== 1'b1 || status[11:0] !== expected_fail) begin
      $display("BIST register differs from done 1, fail bits %03h", expected_fail);
      error_count++;
    end

    // Done falls with mbist_en.
    mbist_en = 1'b0;
    repeat (START_DELAY) @(negedge clk);
    if (mbist_done !== 1'b0) begin
      $display("mbist_done is %b after mbist_en fell", mbist_done);
      error_count++;
    end

    if (error_count == 0) begin
      $display("BIST NETLIST PASS");
    end else begin
      $display("BIST NETLIST FAIL");
      $error("%0d faults", error_count);
    end
    $finish;
  end

endmodule
