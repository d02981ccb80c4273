// -----------------------------------------------------------------------------
// wola_carrier_regs.sv
// Status register, configuration bus and activity
// -----------------------------------------------------------------------------

module wola_carrier_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  output logic        config_start,
  output logic        config_write,
  output logic [7:0]  config_address,
  output logic [15:0] config_write_data,
  input  logic        config_done,
  input  logic [15:0] config_read_data,

  input  logic        underflow,
  input  logic        misalign,
  input  logic        window_busy,
  input  logic        input_busy,
  input  logic        bist_busy,
  output logic        out_active
);

  localparam logic [8:0] STATUS_ADDRESS = 9'h003;
  localparam logic [7:0] FLUSH_CYCLES   = 8'd160;

  // ---------------------------------------------------------------------------
  // Configuration access
  // ---------------------------------------------------------------------------

  logic        access_pending;
  logic        access_ramp;
  logic        access_status;
  logic        status_underflow;
  logic        status_misalign;
  logic        answer_now;
  logic        clear_underflow;
  logic        clear_misalign;
  logic [15:0] answer_data;

  assign answer_now = access_pending && (!access_ramp || config_done);

  always_comb begin
    answer_data = '0;
    if (access_status && !config_write) begin
      answer_data = {14'd0, status_misalign, status_underflow};
    end else if (access_ramp && !config_write) begin
      answer_data = config_read_data;
    end
  end

  // The access fields are held until the answer, the ramp table access goes
  // through the window's configuration slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending    <= 1'b0;
      access_ramp       <= 1'b0;
      access_status     <= 1'b0;
      config_start      <= 1'b0;
      config_write      <= 1'b0;
      config_address    <= '0;
      config_write_data <= '0;
      cfg_ack           <= 1'b0;
      cfg_rdata         <= '0;
    end else begin
      config_start <= 1'b0;
      cfg_ack      <= 1'b0;
      if (cfg_valid && !access_pending) begin
        access_pending    <= 1'b1;
        access_ramp       <= cfg_addr[8];
        access_status     <= cfg_addr == STATUS_ADDRESS;
        config_start      <= cfg_addr[8];
        config_write      <= cfg_write;
        config_address    <= cfg_addr[7:0];
        config_write_data <= cfg_wdata;
      end else if (answer_now) begin
        access_pending <= 1'b0;
        cfg_ack        <= 1'b1;
        cfg_rdata      <= answer_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // A new event wins over a clear in the same cycle.
  assign clear_underflow = answer_now && access_status && config_write && config_write_data[0];
  assign clear_misalign  = answer_now && access_status && config_write && config_write_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_underflow <= 1'b0;
      status_misalign  <= 1'b0;
    end else begin
      if (underflow) begin
        status_underflow <= 1'b1;
      end else if (clear_underflow) begin
        status_underflow <= 1'b0;
      end
      if (misalign) begin
        status_misalign <= 1'b1;
      end else if (clear_misalign) begin
        status_misalign <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------

  // The flush runs from the last window output that can be nonzero, long
  // enough for both halfbands and the mixer to hold zero before the gate
  // closes.
  logic [7:0] flush_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
      out_active  <= 1'b1;
    end else begin
      if (window_busy) begin
        flush_count <= FLUSH_CYCLES;
      end else if (flush_count != 8'd0) begin
        flush_count <= flush_count - 8'd1;
      end
      out_active <= window_busy || (flush_count != 8'd0) || input_busy || access_pending || cfg_valid || bist_busy;
    end
  end

endmodule
