// -----------------------------------------------------------------------------
// fourstate_tb.sv
// Control outputs of wola_top known after reset
// -----------------------------------------------------------------------------

module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS     = 8.138;
  localparam real REG_PERIOD_NS     = 50.0;
  localparam real REG_PHASE_NS      = 13.37;

  localparam int  RESET_CYCLES      = 40;
  localparam int  RESET_SETTLE      = 8;
  localparam int  READY_LIMIT       = 16;
  localparam int  CREDIT_COUNT      = 256;
  localparam int  REPORT_LIMIT      = 4;

  // ===========================================================================
  // Ports of the design
  // ===========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n;

  logic        ifft0_valid;
  logic        ifft1_valid;
  logic        ifft2_valid;
  logic        ifft3_valid;
  logic        ifft0_first;
  logic        ifft1_first;
  logic        ifft2_first;
  logic        ifft3_first;
  logic [31:0] ifft0_data;
  logic [31:0] ifft1_data;
  logic [31:0] ifft2_data;
  logic [31:0] ifft3_data;
  logic        ifft0_credit;
  logic        ifft1_credit;
  logic        ifft2_credit;
  logic        ifft3_credit;
  logic        ifft_ready;

  logic        dac_valid;
  logic [31:0] dac_data;
  logic        frame_strobe;

  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_mode;
  logic        scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;

  wola_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .ifft0_valid  (ifft0_valid),
    .ifft1_valid  (ifft1_valid),
    .ifft2_valid  (ifft2_valid),
    .ifft3_valid  (ifft3_valid),
    .ifft0_first  (ifft0_first),
    .ifft1_first  (ifft1_first),
    .ifft2_first  (ifft2_first),
    .ifft3_first  (ifft3_first),
    .ifft0_data   (ifft0_data),
    .ifft1_data   (ifft1_data),
    .ifft2_data   (ifft2_data),
    .ifft3_data   (ifft3_data),
    .ifft0_credit (ifft0_credit),
    .ifft1_credit (ifft1_credit),
    .ifft2_credit (ifft2_credit),
    .ifft3_credit (ifft3_credit),
    .ifft_ready   (ifft_ready),
    .dac_valid    (dac_valid),
    .dac_data     (dac_data),
    .frame_strobe (frame_strobe),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Both run from time zero, so that the resets act with the clocks running.
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  localparam int OUTPUT_COUNT = 10;

  string output_names [OUTPUT_COUNT] = '{
    "ifft_ready", "ifft0_credit", "ifft1_credit", "ifft2_credit", "ifft3_credit",
    "dac_valid", "reg_ack", "mbist_done", "mbist_fail", "scan_out"
  };

  function automatic logic [20:0] output_value(input int index);
    case (index)
      0:       return 21'(ifft_ready);
      1:       return 21'(ifft0_credit);
      2:       return 21'(ifft1_credit);
      3:       return 21'(ifft2_credit);
      4:       return 21'(ifft3_credit);
      5:       return 21'(dac_valid);
      6:       return 21'(reg_ack);
      7:       return 21'(mbist_done);
      8:       return 21'(mbist_fail);
      default: return scan_out;
    endcase
  endfunction

  int unknown_cycles [OUTPUT_COUNT];
  int first_unknown  [OUTPUT_COUNT];
  int report_count   = 0;
  int error_count    = 0;

  // Outputs change after the rising edge, so they are judged at the falling
  // edge.
  task automatic judge_outputs(input string phase, input int cycle);
    logic [20:0] value;
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      value = output_value(index);
      if ($isunknown(value)) begin
        if (unknown_cycles[index] == 0)
          first_unknown[index] = cycle;
        unknown_cycles[index]++;
        if (report_count < REPORT_LIMIT && index == OUTPUT_COUNT - 1)
          $display("unknown %s %b %s, cycle %0d", output_names[index], value, phase, cycle);
        else if (report_count < REPORT_LIMIT)
          $display("unknown %s %b %s, cycle %0d", output_names[index], value[0], phase, cycle);
        report_count++;
      end
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int check_cycles;
  int credit_count [4];
  int ready_cycle = -1;

  initial begin
    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    frame_strobe = 1'b0;
    mbist_en     = 1'b0;
    scan_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
    ifft0_valid  = 1'b0;
    ifft1_valid  = 1'b0;
    ifft2_valid  = 1'b0;
    ifft3_valid  = 1'b0;
    ifft0_first  = 1'b0;
    ifft1_first  = 1'b0;
    ifft2_first  = 1'b0;
    ifft3_first  = 1'b0;
    ifft0_data   = '0;
    ifft1_data   = '0;
    ifft2_data   = '0;
    ifft3_data   = '0;

    if (!$value$plusargs("cycles=%d", check_cycles))
      check_cycles = 400;

    // In reset, once both clocks have run a few edges. Cycles are counted
    // from the release, so those in reset are negative.
    for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle > RESET_SETTLE) begin
        judge_outputs("in reset", cycle - RESET_CYCLES);
        if (ifft_ready !== 1'b0) begin
          $display("ifft_ready is %b in reset", ifft_ready);
          error_count++;
        end
      end
    end

    // Both resets released together between edges
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;

    // Idle after reset, with every credit pulse counted
    for (int cycle = 1; cycle <= check_cycles; cycle++) begin
      @(negedge clk);
      judge_outputs("after reset", cycle);
      if (ifft_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = cycle;
      credit_count[0] += (ifft0_credit === 1'b1);
      credit_count[1] += (ifft1_credit === 1'b1);
      credit_count[2] += (ifft2_credit === 1'b1);
      credit_count[3] += (ifft3_credit === 1'b1);
    end

    // Summary
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      if (unknown_cycles[index] > 0) begin
        $display("%s unknown in %0d cycles, first at cycle %0d", output_names[index],
                 unknown_cycles[index], first_unknown[index]);
        error_count++;
      end
    end
    if (ready_cycle < 0 || ready_cycle > READY_LIMIT) begin
      $display("ifft_ready did not rise within %0d cycles of the release (cycle %0d)",
               READY_LIMIT, ready_cycle);
      error_count++;
    end
    if (check_cycles > CREDIT_COUNT + 2 * READY_LIMIT) begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        if (credit_count[carrier] != CREDIT_COUNT) begin
          $display("carrier %0d returned %0d credits after reset, expected %0d",
                   carrier, credit_count[carrier], CREDIT_COUNT);
          error_count++;
        end
      end
    end

    $display("checked %0d cycles in reset and %0d after it, ifft_ready at cycle %0d, credits %0d %0d %0d %0d",
             RESET_CYCLES - RESET_SETTLE, check_cycles, ready_cycle,
             credit_count[0], credit_count[1], credit_count[2], credit_count[3]);
    if (error_count == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
      $error("%0d faults", error_count);
    end
    $finish;
  end

endmodule
