// -----------------------------------------------------------------------------
// wola_carrier.sv
// Carrier partition, window to mixer
// -----------------------------------------------------------------------------

module wola_carrier #(
  parameter int HB1_TAPS = 19
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_en,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,
  output logic        in_credit,

  output logic [31:0] out_data,
  output logic        out_active,

  input  logic        sym_start,
  input  logic        sym_mute,
  input  logic        sym_numerology,
  input  logic        sym_tail_valid,
  input  logic [7:0]  sym_prefix,
  input  logic [7:0]  sym_window,
  input  logic [7:0]  sym_window_next,
  input  logic [31:0] sym_phase,
  input  logic [31:0] sym_fcw,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_pass,
  input  logic        bist_data,
  input  logic [7:0]  bist_addr,
  output logic [2:0]  bist_fail,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Offsets in edges after the buffer read edge R of a sample:
  //   R+1           buffer read data register
  //   R+2 .. R+4    window (difference, product, output)
  //   R+T+5         first halfband output aligned with the sample
  //   R+T+9         second halfband output aligned with the sample
  //   R+T+10 .. 12  mixer (products, sum, saturation), T = HB1_TAPS
  //   R+T+13        out_data
  // The NCO loads the symbol's phase at edge R+T+7, so that the sine and
  // cosine registers hold it at R+T+9 beside the aligned sample.
  localparam int NCO_LOAD_DELAY = HB1_TAPS + 10;

  // ---------------------------------------------------------------------------
  // Reset, clock gate
  // ---------------------------------------------------------------------------

  logic reset_sync_n;
  logic reset_n;
  logic enable_retimed;
  logic gated_clk;

  wola_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_sync_n)
  );

  // Scan mode takes the reset straight from the pin, so that it is
  // controllable during test.
  assign reset_n = scan_mode ? rst_n : reset_sync_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable_retimed <= 1'b1;
    end else begin
      enable_retimed <= clk_en;
    end
  end

  wola_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_retimed),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------

  logic        in_valid_q;
  logic        in_first_q;
  logic [31:0] in_data_q;
  logic        sym_start_q;
  logic        sym_mute_q;
  logic        sym_numerology_q;
  logic        sym_tail_valid_q;
  logic [7:0]  sym_prefix_q;
  logic [7:0]  sym_window_q;
  logic [7:0]  sym_window_next_q;
  logic [31:0] sym_phase_q;
  logic [31:0] sym_fcw_q;
  logic        cfg_valid_q;
  logic        cfg_write_q;
  logic [8:0]  cfg_addr_q;
  logic [15:0] cfg_wdata_q;
  logic        bist_enable_q;
  logic        bist_valid_q;
  logic        bist_write_q;
  logic        bist_pass_q;
  logic        bist_data_q;
  logic [7:0]  bist_addr_q;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid_q        <= 1'b0;
      in_first_q        <= 1'b0;
      in_data_q         <= '0;
      sym_start_q       <= 1'b0;
      sym_mute_q        <= 1'b1;
      sym_numerology_q  <= 1'b0;
      sym_tail_valid_q  <= 1'b0;
      sym_prefix_q      <= '0;
      sym_window_q      <= '0;
      sym_window_next_q <= '0;
      sym_phase_q       <= '0;
      sym_fcw_q         <= '0;
      cfg_valid_q       <= 1'b0;
      cfg_write_q       <= 1'b0;
      cfg_addr_q        <= '0;
      cfg_wdata_q       <= '0;
      bist_enable_q     <= 1'b0;
      bist_valid_q      <= 1'b0;
      bist_write_q      <= 1'b0;
      bist_pass_q       <= 1'b0;
      bist_data_q       <= 1'b0;
      bist_addr_q       <= '0;
    end else begin
      in_valid_q        <= in_valid;
      in_first_q        <= in_first;
      in_data_q         <= in_data;
      sym_start_q       <= sym_start;
      sym_mute_q        <= sym_mute;
      sym_numerology_q  <= sym_numerology;
      sym_tail_valid_q  <= sym_tail_valid;
      sym_prefix_q      <= sym_prefix;
      sym_window_q      <= sym_window;
      sym_window_next_q <= sym_window_next;
      sym_phase_q       <= sym_phase;
      sym_fcw_q         <= sym_fcw;
      cfg_valid_q       <= cfg_valid;
      cfg_write_q       <= cfg_write;
      cfg_addr_q        <= cfg_addr;
      cfg_wdata_q       <= cfg_wdata;
      bist_enable_q     <= bist_enable;
      bist_valid_q      <= bist_valid;
      bist_write_q      <= bist_write;
      bist_pass_q       <= bist_pass;
      bist_data_q       <= bist_data;
      bist_addr_q       <= bist_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Carrier input
  // ---------------------------------------------------------------------------

  logic [1:0]  slot;
  logic        memory_block;
  logic        sample_head;
  logic        sample_tail;
  logic        sample_suffix;
  logic        sample_busy;
  logic [7:0]  sample_ramp_address;
  logic [7:0]  sample_tail_read_address;
  logic [7:0]  sample_tail_write_address;
  logic        sample_valid;
  logic        buffer_write;
  logic [7:0]  buffer_write_address;
  logic [31:0] buffer_write_data;
  logic        buffer_read;
  logic [7:0]  buffer_read_address;
  logic [31:0] buffer_a_read_data;
  logic [31:0] buffer_b_read_data;
  logic        underflow;
  logic        misalign;
  logic        input_busy;

  wola_carrier_input u_input (
    .clk                       (gated_clk),
    .rst_n                     (reset_n),
    .in_valid                  (in_valid_q),
    .in_first                  (in_first_q),
    .in_data                   (in_data_q),
    .in_credit                 (in_credit),
    .sym_start                 (sym_start_q),
    .sym_mute                  (sym_mute_q),
    .sym_numerology            (sym_numerology_q),
    .sym_tail_valid            (sym_tail_valid_q),
    .sym_prefix                (sym_prefix_q),
    .sym_window                (sym_window_q),
    .sym_window_next           (sym_window_next_q),
    .memory_block              (memory_block),
    .slot                      (slot),
    .sample_head               (sample_head),
    .sample_tail               (sample_tail),
    .sample_suffix             (sample_suffix),
    .sample_busy               (sample_busy),
    .sample_ramp_address       (sample_ramp_address),
    .sample_tail_read_address  (sample_tail_read_address),
    .sample_tail_write_address (sample_tail_write_address),
    .sample_valid              (sample_valid),
    .buffer_write              (buffer_write),
    .buffer_write_address      (buffer_write_address),
    .buffer_write_data         (buffer_write_data),
    .buffer_read               (buffer_read),
    .buffer_read_address       (buffer_read_address),
    .underflow                 (underflow),
    .misalign                  (misalign),
    .busy                      (input_busy)
  );

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  logic        ramp_memory_enable;
  logic        ramp_write_enable;
  logic        ramp_read_enable;
  logic [7:0]  ramp_address;
  logic [15:0] ramp_write_data;
  logic [15:0] ramp_read_data;
  logic        tail_memory_enable;
  logic        tail_write_enable;
  logic        tail_read_enable;
  logic [7:0]  tail_address;
  logic [31:0] tail_write_data;
  logic [31:0] tail_read_data;
  logic        config_start;
  logic        config_write;
  logic [7:0]  config_address;
  logic [15:0] config_write_data;
  logic        config_done;
  logic [15:0] config_read_data;
  logic [31:0] window_data;
  logic        window_busy;

  wola_window u_window (
    .clk                       (gated_clk),
    .rst_n                     (reset_n),
    .slot                      (slot),
    .memory_block              (memory_block),
    .sample_head               (sample_head),
    .sample_tail               (sample_tail),
    .sample_suffix             (sample_suffix),
    .sample_busy               (sample_busy),
    .sample_ramp_address       (sample_ramp_address),
    .sample_tail_read_address  (sample_tail_read_address),
    .sample_tail_write_address (sample_tail_write_address),
    .sample_valid              (sample_valid),
    .sample_data               (buffer_b_read_data),
    .ramp_memory_enable        (ramp_memory_enable),
    .ramp_write_enable         (ramp_write_enable),
    .ramp_read_enable          (ramp_read_enable),
    .ramp_address              (ramp_address),
    .ramp_write_data           (ramp_write_data),
    .ramp_read_data            (ramp_read_data),
    .tail_memory_enable        (tail_memory_enable),
    .tail_write_enable         (tail_write_enable),
    .tail_read_enable          (tail_read_enable),
    .tail_address              (tail_address),
    .tail_write_data           (tail_write_data),
    .tail_read_data            (tail_read_data),
    .config_start              (config_start),
    .config_write              (config_write),
    .config_address            (config_address),
    .config_write_data         (config_write_data),
    .config_done               (config_done),
    .config_read_data          (config_read_data),
    .window_data               (window_data),
    .window_busy               (window_busy)
  );

  // ---------------------------------------------------------------------------
  // Interpolation
  // ---------------------------------------------------------------------------

  logic [31:0] halfband1_data;
  logic [31:0] halfband2_data;

  wola_halfband1 #(
    .TAPS (HB1_TAPS)
  ) u_halfband1 (
    .clk   (gated_clk),
    .rst_n (reset_n),
    .slot  (slot),
    .x     (window_data),
    .z     (halfband1_data)
  );

  wola_halfband2 u_halfband2 (
    .clk      (gated_clk),
    .rst_n    (reset_n),
    .odd_slot (slot[0]),
    .z        (halfband1_data),
    .w        (halfband2_data)
  );

  // ---------------------------------------------------------------------------
  // NCO and mixer
  // ---------------------------------------------------------------------------

  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic        [31:0] mixed;

  wola_nco #(
    .LOAD_DELAY (NCO_LOAD_DELAY)
  ) u_nco (
    .clk       (gated_clk),
    .rst_n     (reset_n),
    .sym_start (sym_start_q),
    .sym_phase (sym_phase_q),
    .sym_fcw   (sym_fcw_q),
    .cosine    (cosine),
    .sine      (sine)
  );

  wola_mixer u_mixer (
    .clk    (gated_clk),
    .rst_n  (reset_n),
    .sample (halfband2_data),
    .cosine (cosine),
    .sine   (sine),
    .mixed  (mixed)
  );

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      out_data <= '0;
    end else begin
      out_data <= mixed;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers and status
  // ---------------------------------------------------------------------------

  logic bist_busy;

  wola_carrier_regs u_regs (
    .clk               (gated_clk),
    .rst_n             (reset_n),
    .cfg_valid         (cfg_valid_q),
    .cfg_write         (cfg_write_q),
    .cfg_addr          (cfg_addr_q),
    .cfg_wdata         (cfg_wdata_q),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .config_start      (config_start),
    .config_write      (config_write),
    .config_address    (config_address),
    .config_write_data (config_write_data),
    .config_done       (config_done),
    .config_read_data  (config_read_data),
    .underflow         (underflow),
    .misalign          (misalign),
    .window_busy       (window_busy),
    .input_busy        (input_busy),
    .bist_busy         (bist_busy),
    .out_active        (out_active)
  );

  // ---------------------------------------------------------------------------
  // Memory BIST
  // ---------------------------------------------------------------------------

  logic       memory_bist_enable;
  logic [7:0] memory_bist_address;
  logic       memory_bist_data;
  logic       buffer_a_bist_memory_enable;
  logic       buffer_a_bist_write_enable;
  logic       buffer_a_bist_read_enable;
  logic       buffer_b_bist_memory_enable;
  logic       buffer_b_bist_write_enable;
  logic       buffer_b_bist_read_enable;
  logic       tail_bist_memory_enable;
  logic       tail_bist_write_enable;
  logic       tail_bist_read_enable;
  logic       ramp_bist_memory_enable;
  logic       ramp_bist_write_enable;
  logic       ramp_bist_read_enable;

  wola_bist_collar u_bist_collar (
    .clk                    (gated_clk),
    .rst_n                  (reset_n),
    .bist_enable            (bist_enable_q),
    .bist_valid             (bist_valid_q),
    .bist_write             (bist_write_q),
    .bist_pass              (bist_pass_q),
    .bist_addr              (bist_addr_q),
    .bist_data              (bist_data_q),
    .bist_fail              (bist_fail),
    .memory_block           (memory_block),
    .bist_busy              (bist_busy),
    .buffer_a_read_data     (buffer_a_read_data),
    .buffer_b_read_data     (buffer_b_read_data),
    .tail_read_data         (tail_read_data),
    .ramp_read_data         (ramp_read_data),
    .buffer_a_access        (buffer_write),
    .buffer_b_access        (buffer_read),
    .tail_access            (tail_memory_enable),
    .ramp_access            (ramp_memory_enable),
    .memory_bist_enable     (memory_bist_enable),
    .memory_bist_address    (memory_bist_address),
    .memory_bist_data       (memory_bist_data),
    .buffer_a_memory_enable (buffer_a_bist_memory_enable),
    .buffer_a_write_enable  (buffer_a_bist_write_enable),
    .buffer_a_read_enable   (buffer_a_bist_read_enable),
    .buffer_b_memory_enable (buffer_b_bist_memory_enable),
    .buffer_b_write_enable  (buffer_b_bist_write_enable),
    .buffer_b_read_enable   (buffer_b_bist_read_enable),
    .tail_memory_enable     (tail_bist_memory_enable),
    .tail_write_enable      (tail_bist_write_enable),
    .tail_read_enable       (tail_bist_read_enable),
    .ramp_memory_enable     (ramp_bist_memory_enable),
    .ramp_write_enable      (ramp_bist_write_enable),
    .ramp_read_enable       (ramp_bist_read_enable)
  );

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  wola_sram_2p_256x32 u_input_buffer (
    .clk                  (gated_clk),
    .a_memory_enable      (buffer_write),
    .a_write_enable       (buffer_write),
    .a_read_enable        (1'b0),
    .a_address            (buffer_write_address),
    .a_write_data         (buffer_write_data),
    .a_read_data          (buffer_a_read_data),
    .b_memory_enable      (buffer_read),
    .b_write_enable       (1'b0),
    .b_read_enable        (buffer_read),
    .b_address            (buffer_read_address),
    .b_write_data         ('0),
    .b_read_data          (buffer_b_read_data),
    .a_bist_enable        (memory_bist_enable),
    .a_bist_memory_enable (buffer_a_bist_memory_enable),
    .a_bist_write_enable  (buffer_a_bist_write_enable),
    .a_bist_read_enable   (buffer_a_bist_read_enable),
    .a_bist_address       (memory_bist_address),
    .a_bist_write_data    ({32{memory_bist_data}}),
    .b_bist_enable        (memory_bist_enable),
    .b_bist_memory_enable (buffer_b_bist_memory_enable),
    .b_bist_write_enable  (buffer_b_bist_write_enable),
    .b_bist_read_enable   (buffer_b_bist_read_enable),
    .b_bist_address       (memory_bist_address),
    .b_bist_write_data    ({32{memory_bist_data}})
  );

  wola_sram_1p_256x32 u_tail_buffer (
    .clk                (gated_clk),
    .memory_enable      (tail_memory_enable),
    .write_enable       (tail_write_enable),
    .read_enable        (tail_read_enable),
    .address            (tail_address),
    .write_data         (tail_write_data),
    .read_data          (tail_read_data),
    .bist_enable        (memory_bist_enable),
    .bist_memory_enable (tail_bist_memory_enable),
    .bist_write_enable  (tail_bist_write_enable),
    .bist_read_enable   (tail_bist_read_enable),
    .bist_address       (memory_bist_address),
    .bist_write_data    ({32{memory_bist_data}})
  );

  wola_sram_1p_256x16 u_ramp_table (
    .clk                (gated_clk),
    .memory_enable      (ramp_memory_enable),
    .write_enable       (ramp_write_enable),
    .read_enable        (ramp_read_enable),
    .address            (ramp_address),
    .write_data         (ramp_write_data),
    .read_data          (ramp_read_data),
    .bist_enable        (memory_bist_enable),
    .bist_memory_enable (ramp_bist_memory_enable),
    .bist_write_enable  (ramp_bist_write_enable),
    .bist_read_enable   (ramp_bist_read_enable),
    .bist_address       (memory_bist_address),
    .bist_write_data    ({16{memory_bist_data}})
  );

endmodule
