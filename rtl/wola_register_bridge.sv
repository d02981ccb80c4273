// -----------------------------------------------------------------------------
// wola_register_bridge.sv
// Register port, handshake crossing and core register file
// -----------------------------------------------------------------------------

module wola_register_bridge (
  // register port, reg_clk domain
  input  logic             reg_clk,
  input  logic             register_rst_n,
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // core domain
  input  logic             clk,
  input  logic             rst_n,

  // carrier settings
  output logic [3:0]       ctrl_enable,
  output logic [3:0]       ctrl_numerology,
  output logic [3:0][7:0]  ctrl_window,
  output logic [3:0][31:0] nco_fcw,
  output logic [3:0][15:0] gain,

  // TIMING register in the frame scheduler
  output logic             timing_write,
  output logic [4:0]       timing_half,
  output logic [13:0]      timing_sample,
  input  logic [31:0]      timing_value,

  // memory BIST results
  input  logic [11:0]      bist_fail_vector,
  input  logic             bist_done,

  // configuration bus to the partitions
  output logic [3:0]       cfg_valid,
  output logic             cfg_write,
  output logic [8:0]       cfg_addr,
  output logic [15:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][15:0] cfg_rdata,
  input  logic [3:0]       partition_running,
  input  logic [3:0]       partition_clocked,
  output logic [3:0]       cfg_pending,

  // scan shift opens the register file's clock gate
  input  logic             scan_en
);

  localparam logic [31:0] ID_VALUE   = 32'h574F4C41;
  localparam logic [15:0] GAIN_UNITY = 16'h8000;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    FORWARD,
    WAIT_ACK,
    ACKNOWLEDGE
  } bridge_state_t;

  // ---------------------------------------------------------------------------
  // Register port side
  // ---------------------------------------------------------------------------

  logic        port_req;
  logic        port_write;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;
  logic        ack_synced;
  logic        core_alive;
  logic        port_ready;

  logic        core_ack;
  logic [31:0] core_rdata;

  always_ff @(posedge reg_clk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      port_ready <= 1'b0;
      port_req   <= 1'b0;
      port_write <= 1'b0;
      port_addr  <= '0;
      port_wdata <= '0;
    end else begin
      port_ready <= 1'b1;
      port_req   <= reg_req;
      port_write <= reg_write;
      port_addr  <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  wola_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (register_rst_n),
    .d     (core_ack),
    .q     (ack_synced)
  );

  // Core reset state on reg_clk. The core reset clears it at once, while an
  // acknowledge raised before that reset can still be inside u_ack_sync, so
  // reg_ack waits for it and the access is carried out again after the reset.
  wola_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_alive_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_alive)
  );

  // core_rdata holds still while core_ack is high and through a core reset.
  // It is loaded at every edge until reg_ack rises, and the last load counts.
  always_ff @(posedge reg_clk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_synced & core_alive;
      if (ack_synced & ~reg_ack) begin
        reg_rdata <= core_rdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core side handshake
  // ---------------------------------------------------------------------------

  bridge_state_t state;

  logic        req_synced;
  logic        port_alive;
  logic        request;
  logic        abandoned;
  logic        command_write;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;
  logic [1:0]  target;

  logic [2:0]  group;
  logic [8:0]  offset;
  logic        top_group;
  logic        carrier_group;
  logic [1:0]  carrier;
  logic        forwarded;
  logic [31:0] read_value;
  logic        cfg_answer;

  wola_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_req),
    .q     (req_synced)
  );

  // The register port's reset state, so that a port in reset never starts
  // an access.
  wola_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (port_ready),
    .q     (port_alive)
  );

  assign request = req_synced & port_alive;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  assign group         = command_addr[11:9];
  assign offset        = command_addr[8:0];
  assign top_group     = (group == 3'd0);
  assign carrier_group = (group >= 3'd1) & (group <= 3'd4);
  assign carrier       = 2'(group - 3'd1);
  assign forwarded     = carrier_group & ((offset == 9'h003) | offset[8]);
  assign cfg_answer    = cfg_ack[target] & partition_clocked[target];

  always_comb begin
    read_value = '0;
    if (top_group) begin
      case (offset)
        9'h000:  read_value = ID_VALUE;
        9'h001:  read_value = timing_value;
        9'h002:  read_value = {15'd0, bist_done, 4'd0, bist_fail_vector};
        default: read_value = '0;
      endcase
    end else if (carrier_group) begin
      case (offset)
        9'h000:  read_value = {16'd0, ctrl_window[carrier], 6'd0, ctrl_numerology[carrier], ctrl_enable[carrier]};
        9'h001:  read_value = nco_fcw[carrier];
        9'h002:  read_value = {16'd0, gain[carrier]};
        default: read_value = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      abandoned     <= 1'b0;
      command_write <= 1'b0;
      command_addr  <= '0;
      command_wdata <= '0;
      target        <= '0;
      core_ack      <= 1'b0;
      cfg_pending   <= '0;
      cfg_valid     <= '0;
      cfg_write     <= 1'b0;
      cfg_addr      <= '0;
      cfg_wdata     <= '0;
    end else begin
      cfg_valid <= '0;

      case (state)
        IDLE: begin
          if (request) begin
            command_write <= port_write;
            command_addr  <= port_addr;
            command_wdata <= port_wdata;
            abandoned     <= 1'b0;
            state         <= EXECUTE;
          end
        end

        EXECUTE: begin
          target <= carrier;
          if (forwarded) begin
            cfg_pending[carrier] <= 1'b1;
            cfg_write            <= command_write;
            cfg_addr             <= offset;
            cfg_wdata            <= command_wdata[15:0];
            state                <= FORWARD;
          end else begin
            core_ack   <= request;
            state      <= request ? ACKNOWLEDGE : IDLE;
          end
        end

        FORWARD: begin
          abandoned <= abandoned | ~request;
          if (partition_running[target]) begin
            cfg_valid[target] <= 1'b1;
            state             <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          abandoned <= abandoned | ~request;
          if (cfg_answer) begin
            cfg_pending[target] <= 1'b0;
            core_ack            <= request & ~abandoned;
            state               <= (request & ~abandoned) ? ACKNOWLEDGE : IDLE;
          end
        end

        ACKNOWLEDGE: begin
          if (!request) begin
            core_ack <= 1'b0;
            state    <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Read data has no reset, so that an acknowledge taken at the reg_clk edge
  // where a core reset asserts still brings clean data from before it.
  always_ff @(posedge clk) begin
    if ((state == EXECUTE) & ~forwarded) begin
      core_rdata <= command_write ? 32'd0 : read_value;
    end else if ((state == WAIT_ACK) & cfg_answer) begin
      core_rdata <= cfg_write ? 32'd0 : {16'd0, cfg_rdata[target]};
    end
  end

  // ---------------------------------------------------------------------------
  // Core register file
  // ---------------------------------------------------------------------------

  logic local_write;
  logic carrier_write;
  logic register_file_clk;

  assign local_write   = (state == EXECUTE) & command_write;
  assign carrier_write = local_write & carrier_group;
  assign timing_write  = local_write & top_group & (offset == 9'h001);
  assign timing_half   = command_wdata[20:16];
  assign timing_sample = command_wdata[13:0];

  // The carrier registers change only on a write to them, so their clock runs
  // only then (idle power).
  wola_clock_gate u_register_file_gate (
    .clk         (clk),
    .enable      (carrier_write),
    .test_enable (scan_en),
    .gated_clk   (register_file_clk)
  );

  always_ff @(posedge register_file_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable     <= '0;
      ctrl_numerology <= '0;
      ctrl_window     <= '0;
      nco_fcw         <= '0;
      gain            <= {4{GAIN_UNITY}};
    end else if (carrier_write) begin
      case (offset)
        9'h000: begin
          ctrl_enable[carrier]     <= command_wdata[0];
          ctrl_numerology[carrier] <= command_wdata[1];
          ctrl_window[carrier]     <= command_wdata[15:8];
        end
        9'h001: begin
          nco_fcw[carrier] <= command_wdata;
        end
        9'h002: begin
          gain[carrier] <= command_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

endmodule
