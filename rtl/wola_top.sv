// -----------------------------------------------------------------------------
// wola_top.sv
// Four-carrier WOLA shaper and up-converter, top level
// -----------------------------------------------------------------------------

module wola_top (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // IFFT sample ports
  input  logic        ifft0_valid,
  input  logic        ifft0_first,
  input  logic [31:0] ifft0_data,
  output logic        ifft0_credit,
  input  logic        ifft1_valid,
  input  logic        ifft1_first,
  input  logic [31:0] ifft1_data,
  output logic        ifft1_credit,
  input  logic        ifft2_valid,
  input  logic        ifft2_first,
  input  logic [31:0] ifft2_data,
  output logic        ifft2_credit,
  input  logic        ifft3_valid,
  input  logic        ifft3_first,
  input  logic [31:0] ifft3_data,
  output logic        ifft3_credit,
  output logic        ifft_ready,

  // DAC output
  output logic        dac_valid,
  output logic [31:0] dac_data,

  // frame strobe
  input  logic        frame_strobe,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        mbist_en,
  // scan_in[20:16] belong to the top's own chains, which are stitched later
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0] scan_out,
  output logic        mbist_done,
  output logic        mbist_fail
);

  localparam logic [2:0] RESET_SETTLE  = 3'd7;
  localparam logic [4:0] COMBINER_HOLD = 5'd16;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic       core_reset_synced;
  logic       core_rst_n;
  logic       register_reset_synced;
  logic       register_rst_n;
  logic [2:0] reset_age;
  logic       reset_recent;

  wola_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_synced)
  );

  wola_reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (register_reset_synced)
  );

  // scan bypass, resets from the pins
  assign core_rst_n     = scan_mode ? rst_n     : core_reset_synced;
  assign register_rst_n = scan_mode ? reg_rst_n : register_reset_synced;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_age  <= '0;
      ifft_ready <= 1'b0;
    end else begin
      ifft_ready <= 1'b1;
      if (reset_age != RESET_SETTLE) begin
        reset_age <= reset_age + 3'd1;
      end
    end
  end

  assign reset_recent = (reset_age != RESET_SETTLE);

  // ---------------------------------------------------------------------------
  // Carrier lanes
  // ---------------------------------------------------------------------------

  logic [3:0]       ctrl_enable;
  logic [3:0]       ctrl_numerology;
  logic [3:0][7:0]  ctrl_window;
  logic [3:0][31:0] nco_fcw;
  logic [3:0][15:0] gain;

  logic             timing_write;
  logic [4:0]       timing_half;
  logic [13:0]      timing_sample;
  logic [31:0]      timing_value;
  logic             output_valid;

  logic [3:0]       sym_start;
  logic [3:0]       sym_mute;
  logic [3:0]       sym_numerology;
  logic [3:0]       sym_tail_valid;
  logic [3:0][7:0]  sym_prefix;
  logic [3:0][7:0]  sym_window;
  logic [3:0][7:0]  sym_window_next;
  logic [3:0][31:0] sym_phase;
  logic [3:0][31:0] sym_fcw;
  logic [3:0]       schedule_request;

  logic [3:0]       in_valid;
  logic [3:0]       in_first;
  logic [3:0][31:0] in_data;
  logic [3:0]       in_credit;
  logic [3:0]       input_busy;

  logic [3:0][31:0] out_data;
  logic [3:0]       out_active;

  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [8:0]       cfg_addr;
  logic [15:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][15:0] cfg_rdata;
  logic [3:0]       cfg_pending;

  logic             bist_enable;
  logic             bist_valid;
  logic             bist_write;
  logic             bist_pass;
  logic [7:0]       bist_addr;
  logic             bist_data;
  logic [3:0][2:0]  bist_fail;
  logic [11:0]      bist_fail_vector;
  logic             bist_busy;
  logic             bist_active;
  logic             mbist_request;

  logic [3:0]       clk_en;
  logic [3:0]       clk_en_delayed;
  logic [3:0]       clk_en_settled;
  logic [3:0]       partition_running;
  logic [3:0]       partition_clocked;

  // ---------------------------------------------------------------------------
  // Partition clock enables
  // ---------------------------------------------------------------------------

  // The partition retimes clk_en once more, so its clock edge e exists when
  // clk_en was high after edge e - 2, which clk_en_delayed shows just before
  // edge e. A transfer also waits for clk_en_settled, one cycle of margin.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clk_en         <= '1;
      clk_en_delayed <= '1;
      clk_en_settled <= '1;
    end else begin
      clk_en         <= out_active
                      | schedule_request
                      | input_busy
                      | cfg_pending
                      | {4{mbist_request | bist_active | reset_recent}};
      clk_en_delayed <= clk_en;
      clk_en_settled <= clk_en_delayed;
    end
  end

  assign partition_running = clk_en_delayed & clk_en_settled;
  assign partition_clocked = clk_en_settled;

  // ---------------------------------------------------------------------------
  // Frame scheduler
  // ---------------------------------------------------------------------------

  wola_frame_scheduler u_frame_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .frame_strobe    (frame_strobe),
    .timing_write    (timing_write),
    .timing_half     (timing_half),
    .timing_sample   (timing_sample),
    .timing_value    (timing_value),
    .ctrl_enable     (ctrl_enable),
    .ctrl_numerology (ctrl_numerology),
    .ctrl_window     (ctrl_window),
    .nco_fcw         (nco_fcw),
    .sym_start       (sym_start),
    .sym_mute        (sym_mute),
    .sym_numerology  (sym_numerology),
    .sym_tail_valid  (sym_tail_valid),
    .sym_prefix      (sym_prefix),
    .sym_window      (sym_window),
    .sym_window_next (sym_window_next),
    .sym_phase       (sym_phase),
    .sym_fcw         (sym_fcw),
    .clock_request   (schedule_request),
    .output_valid    (output_valid),
    .scan_en         (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Register bridge
  // ---------------------------------------------------------------------------

  wola_register_bridge u_register_bridge (
    .reg_clk           (reg_clk),
    .register_rst_n    (register_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ctrl_enable       (ctrl_enable),
    .ctrl_numerology   (ctrl_numerology),
    .ctrl_window       (ctrl_window),
    .nco_fcw           (nco_fcw),
    .gain              (gain),
    .timing_write      (timing_write),
    .timing_half       (timing_half),
    .timing_sample     (timing_sample),
    .timing_value      (timing_value),
    .bist_fail_vector  (bist_fail_vector),
    .bist_done         (mbist_done),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .partition_running (partition_running),
    .partition_clocked (partition_clocked),
    .cfg_pending       (cfg_pending),
    .scan_en           (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Input stages
  // ---------------------------------------------------------------------------

  wola_input_stage u_input0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ifft_valid        (ifft0_valid),
    .ifft_first        (ifft0_first),
    .ifft_data         (ifft0_data),
    .ifft_credit       (ifft0_credit),
    .partition_running (partition_running[0]),
    .partition_clocked (partition_clocked[0]),
    .in_valid          (in_valid[0]),
    .in_first          (in_first[0]),
    .in_data           (in_data[0]),
    .in_credit         (in_credit[0]),
    .busy              (input_busy[0]),
    .scan_en           (scan_en)
  );

  wola_input_stage u_input1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ifft_valid        (ifft1_valid),
    .ifft_first        (ifft1_first),
    .ifft_data         (ifft1_data),
    .ifft_credit       (ifft1_credit),
    .partition_running (partition_running[1]),
    .partition_clocked (partition_clocked[1]),
    .in_valid          (in_valid[1]),
    .in_first          (in_first[1]),
    .in_data           (in_data[1]),
    .in_credit         (in_credit[1]),
    .busy              (input_busy[1]),
    .scan_en           (scan_en)
  );

  wola_input_stage u_input2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ifft_valid        (ifft2_valid),
    .ifft_first        (ifft2_first),
    .ifft_data         (ifft2_data),
    .ifft_credit       (ifft2_credit),
    .partition_running (partition_running[2]),
    .partition_clocked (partition_clocked[2]),
    .in_valid          (in_valid[2]),
    .in_first          (in_first[2]),
    .in_data           (in_data[2]),
    .in_credit         (in_credit[2]),
    .busy              (input_busy[2]),
    .scan_en           (scan_en)
  );

  wola_input_stage u_input3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ifft_valid        (ifft3_valid),
    .ifft_first        (ifft3_first),
    .ifft_data         (ifft3_data),
    .ifft_credit       (ifft3_credit),
    .partition_running (partition_running[3]),
    .partition_clocked (partition_clocked[3]),
    .in_valid          (in_valid[3]),
    .in_first          (in_first[3]),
    .in_data           (in_data[3]),
    .in_credit         (in_credit[3]),
    .busy              (input_busy[3]),
    .scan_en           (scan_en)
  );

  // ---------------------------------------------------------------------------
  // Carrier partitions
  // ---------------------------------------------------------------------------

  wola_carrier u_carrier0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clk_en          (clk_en[0]),
    .in_valid        (in_valid[0]),
    .in_first        (in_first[0]),
    .in_data         (in_data[0]),
    .in_credit       (in_credit[0]),
    .out_data        (out_data[0]),
    .out_active      (out_active[0]),
    .sym_start       (sym_start[0]),
    .sym_mute        (sym_mute[0]),
    .sym_numerology  (sym_numerology[0]),
    .sym_tail_valid  (sym_tail_valid[0]),
    .sym_prefix      (sym_prefix[0]),
    .sym_window      (sym_window[0]),
    .sym_window_next (sym_window_next[0]),
    .sym_phase       (sym_phase[0]),
    .sym_fcw         (sym_fcw[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .bist_enable     (bist_enable),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_pass       (bist_pass),
    .bist_data       (bist_data),
    .bist_addr       (bist_addr),
    .bist_fail       (bist_fail[0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  wola_carrier u_carrier1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clk_en          (clk_en[1]),
    .in_valid        (in_valid[1]),
    .in_first        (in_first[1]),
    .in_data         (in_data[1]),
    .in_credit       (in_credit[1]),
    .out_data        (out_data[1]),
    .out_active      (out_active[1]),
    .sym_start       (sym_start[1]),
    .sym_mute        (sym_mute[1]),
    .sym_numerology  (sym_numerology[1]),
    .sym_tail_valid  (sym_tail_valid[1]),
    .sym_prefix      (sym_prefix[1]),
    .sym_window      (sym_window[1]),
    .sym_window_next (sym_window_next[1]),
    .sym_phase       (sym_phase[1]),
    .sym_fcw         (sym_fcw[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .bist_enable     (bist_enable),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_pass       (bist_pass),
    .bist_data       (bist_data),
    .bist_addr       (bist_addr),
    .bist_fail       (bist_fail[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  wola_carrier u_carrier2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clk_en          (clk_en[2]),
    .in_valid        (in_valid[2]),
    .in_first        (in_first[2]),
    .in_data         (in_data[2]),
    .in_credit       (in_credit[2]),
    .out_data        (out_data[2]),
    .out_active      (out_active[2]),
    .sym_start       (sym_start[2]),
    .sym_mute        (sym_mute[2]),
    .sym_numerology  (sym_numerology[2]),
    .sym_tail_valid  (sym_tail_valid[2]),
    .sym_prefix      (sym_prefix[2]),
    .sym_window      (sym_window[2]),
    .sym_window_next (sym_window_next[2]),
    .sym_phase       (sym_phase[2]),
    .sym_fcw         (sym_fcw[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .bist_enable     (bist_enable),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_pass       (bist_pass),
    .bist_data       (bist_data),
    .bist_addr       (bist_addr),
    .bist_fail       (bist_fail[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  wola_carrier u_carrier3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .clk_en          (clk_en[3]),
    .in_valid        (in_valid[3]),
    .in_first        (in_first[3]),
    .in_data         (in_data[3]),
    .in_credit       (in_credit[3]),
    .out_data        (out_data[3]),
    .out_active      (out_active[3]),
    .sym_start       (sym_start[3]),
    .sym_mute        (sym_mute[3]),
    .sym_numerology  (sym_numerology[3]),
    .sym_tail_valid  (sym_tail_valid[3]),
    .sym_prefix      (sym_prefix[3]),
    .sym_window      (sym_window[3]),
    .sym_window_next (sym_window_next[3]),
    .sym_phase       (sym_phase[3]),
    .sym_fcw         (sym_fcw[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .bist_enable     (bist_enable),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_pass       (bist_pass),
    .bist_data       (bist_data),
    .bist_addr       (bist_addr),
    .bist_fail       (bist_fail[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  assign scan_out[20:16] = '0;

  // ---------------------------------------------------------------------------
  // Combiner
  // ---------------------------------------------------------------------------

  logic       combiner_clk;
  logic       combiner_enable;
  logic [4:0] combiner_hold;

  // Runs one cycle behind the earliest partition clock, so that the band
  // registers see every out_data change, and on for a while after the last
  // one to flush zeros to the east register.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      combiner_hold   <= '0;
      combiner_enable <= 1'b1;
    end else begin
      if (|clk_en) begin
        combiner_hold <= COMBINER_HOLD;
      end else if (combiner_hold != 5'd0) begin
        combiner_hold <= combiner_hold - 5'd1;
      end
      combiner_enable <= (|clk_en) | (combiner_hold != 5'd0);
    end
  end

  wola_clock_gate u_combiner_gate (
    .clk         (clk),
    .enable      (combiner_enable),
    .test_enable (scan_en),
    .gated_clk   (combiner_clk)
  );

  wola_combiner u_combiner (
    .clk          (clk),
    .gated_clk    (combiner_clk),
    .rst_n        (core_rst_n),
    .carrier_data (out_data),
    .gain         (gain),
    .output_valid (output_valid),
    .dac_valid    (dac_valid),
    .dac_data     (dac_data)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  logic bist_clk;
  logic bist_clock_enable;

  wola_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_mbist_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (mbist_en),
    .q     (mbist_request)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_clock_enable <= 1'b1;
    end else begin
      bist_clock_enable <= mbist_request | bist_busy;
    end
  end

  wola_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  wola_mbist_controller u_mbist_controller (
    .clk         (bist_clk),
    .rst_n       (core_rst_n),
    .request     (mbist_request),
    .collar_fail (bist_fail),
    .bist_enable (bist_enable),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_pass   (bist_pass),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .busy        (bist_busy),
    .active      (bist_active),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .fail_vector (bist_fail_vector)
  );

endmodule
