// -----------------------------------------------------------------------------
// wola_window.sv
// Ramp weighting, suffix capture and overlap-add
// -----------------------------------------------------------------------------

module wola_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  slot,
  input  logic        memory_block,

  input  logic        sample_head,
  input  logic        sample_tail,
  input  logic        sample_suffix,
  input  logic        sample_busy,
  input  logic [7:0]  sample_ramp_address,
  input  logic [7:0]  sample_tail_read_address,
  input  logic [7:0]  sample_tail_write_address,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,

  output logic        ramp_memory_enable,
  output logic        ramp_write_enable,
  output logic        ramp_read_enable,
  output logic [7:0]  ramp_address,
  output logic [15:0] ramp_write_data,
  input  logic [15:0] ramp_read_data,

  output logic        tail_memory_enable,
  output logic        tail_write_enable,
  output logic        tail_read_enable,
  output logic [7:0]  tail_address,
  output logic [31:0] tail_write_data,
  input  logic [31:0] tail_read_data,

  input  logic        config_start,
  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic [15:0] config_write_data,
  output logic        config_done,
  output logic [15:0] config_read_data,

  output logic [31:0] window_data,
  output logic        window_busy
);

  localparam logic [16:0] RAMP_ONE = 17'd32768;

  // SRAM slots, as edges after the buffer read edge R of a sample:
  //   R     ramp read, tail read (sample n)
  //   R+1   tail write (sample n-1)
  //   R+2   ramp configuration access
  // Arithmetic: R+2 difference, R+3 product, R+4 window output.

  // ---------------------------------------------------------------------------
  // Configuration slot
  // ---------------------------------------------------------------------------

  logic config_pending;
  logic config_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_pending   <= 1'b0;
      config_wait      <= 1'b0;
      config_done      <= 1'b0;
      config_read_data <= '0;
    end else begin
      config_done <= 1'b0;
      if (config_start) begin
        config_pending <= 1'b1;
      end else if ((slot == 2'd0) && config_pending) begin
        config_pending <= 1'b0;
        config_wait    <= 1'b1;
      end else if ((slot == 2'd3) && config_wait) begin
        config_wait      <= 1'b0;
        config_done      <= 1'b1;
        config_read_data <= ramp_read_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ramp table port
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_memory_enable <= 1'b0;
      ramp_write_enable  <= 1'b0;
      ramp_read_enable   <= 1'b0;
      ramp_address       <= '0;
      ramp_write_data    <= '0;
    end else begin
      ramp_memory_enable <= 1'b0;
      ramp_write_enable  <= 1'b0;
      ramp_read_enable   <= 1'b0;
      if (slot == 2'd2) begin
        ramp_memory_enable <= sample_head && !memory_block;
        ramp_read_enable   <= sample_head && !memory_block;
        ramp_address       <= sample_ramp_address;
      end else if ((slot == 2'd0) && config_pending) begin
        ramp_memory_enable <= !memory_block;
        ramp_write_enable  <= config_write && !memory_block;
        ramp_read_enable   <= !config_write && !memory_block;
        ramp_address       <= config_address;
        ramp_write_data    <= config_write_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tail buffer port
  // ---------------------------------------------------------------------------

  logic       suffix_pending;
  logic [7:0] suffix_address;
  logic       busy_pending;

  // Copied in slot 0, before the next sample's controls replace them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      suffix_pending <= 1'b0;
      suffix_address <= '0;
      busy_pending   <= 1'b0;
    end else if (slot == 2'd0) begin
      suffix_pending <= sample_suffix;
      suffix_address <= sample_tail_write_address;
      busy_pending   <= sample_busy;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_memory_enable <= 1'b0;
      tail_write_enable  <= 1'b0;
      tail_read_enable   <= 1'b0;
      tail_address       <= '0;
    end else begin
      tail_memory_enable <= 1'b0;
      tail_write_enable  <= 1'b0;
      tail_read_enable   <= 1'b0;
      if (slot == 2'd2) begin
        tail_memory_enable <= sample_tail && !memory_block;
        tail_read_enable   <= sample_tail && !memory_block;
        tail_address       <= sample_tail_read_address;
      end else if ((slot == 2'd3) && suffix_pending) begin
        tail_memory_enable <= !memory_block;
        tail_write_enable  <= !memory_block;
        tail_address       <= suffix_address;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head and tail weighting
  // ---------------------------------------------------------------------------

  // s*r + t*(1 - r) is computed as (s - t)*r + t, one multiply per component.
  logic signed [15:0] signal_i;
  logic signed [15:0] signal_q;
  logic signed [15:0] tail_i;
  logic signed [15:0] tail_q;
  logic        [16:0] ramp_value;

  assign signal_i   = sample_valid ? sample_data[31:16] : 16'sd0;
  assign signal_q   = sample_valid ? sample_data[15:0] : 16'sd0;
  assign tail_i     = sample_tail ? tail_read_data[31:16] : 16'sd0;
  assign tail_q     = sample_tail ? tail_read_data[15:0] : 16'sd0;
  assign ramp_value = sample_head ? {1'b0, ramp_read_data} : RAMP_ONE;

  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [15:0] held_tail_i;
  logic signed [15:0] held_tail_q;
  logic        [16:0] held_ramp;
  logic signed [34:0] product_i;
  logic signed [34:0] product_q;

  // Stage 1, difference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_i    <= '0;
      difference_q    <= '0;
      held_tail_i     <= '0;
      held_tail_q     <= '0;
      held_ramp       <= '0;
      tail_write_data <= '0;
    end else if (slot == 2'd1) begin
      difference_i    <= signal_i - tail_i;
      difference_q    <= signal_q - tail_q;
      held_tail_i     <= tail_i;
      held_tail_q     <= tail_q;
      held_ramp       <= ramp_value;
      tail_write_data <= {signal_i, signal_q};
    end
  end

  // Stage 2, product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else if (slot == 2'd2) begin
      product_i <= difference_i * $signed({1'b0, held_ramp});
      product_q <= difference_q * $signed({1'b0, held_ramp});
    end
  end

  // Stage 3, add the tail, round and saturate
  function automatic logic signed [15:0] round_saturate(input logic signed [34:0] product,
                                                        input logic signed [15:0] tail);
    logic signed [35:0] total;
    logic signed [20:0] scaled;
    total  = {product[34], product} + {{5{tail[15]}}, tail, 15'h4000};
    scaled = total[35:15];
    if (scaled > 21'sd32767) begin
      return 16'sh7fff;
    end else if (scaled < -21'sd32768) begin
      return 16'sh8000;
    end
    return scaled[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_data <= '0;
      window_busy <= 1'b0;
    end else begin
      window_busy <= (slot == 2'd3) && busy_pending;
      if (slot == 2'd3) begin
        window_data <= {round_saturate(product_i, held_tail_i), round_saturate(product_q, held_tail_q)};
      end
    end
  end

endmodule
