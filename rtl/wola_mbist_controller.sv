// -----------------------------------------------------------------------------
// wola_mbist_controller.sv
// March C- sequencer for the twelve SRAMs, two passes
// -----------------------------------------------------------------------------

module wola_mbist_controller (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            request,
  input  logic [3:0][2:0] collar_fail,

  // broadcast to the collars
  output logic            bist_enable,
  output logic            bist_valid,
  output logic            bist_write,
  output logic            bist_pass,
  output logic [7:0]      bist_addr,
  output logic            bist_data,

  output logic            busy,
  output logic            active,
  output logic            done,
  output logic            fail,
  output logic [11:0]     fail_vector
);

  // The first operation leaves 8 cycles after bist_enable. The drain covers
  // the collars' compare pipeline, the exit wait their BIST_EN release.
  localparam logic [3:0] ENTRY_LAST = 4'd6;
  localparam logic [3:0] WAIT_LAST  = 4'd15;
  localparam logic [2:0] FINAL_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    ENTRY,
    RUN,
    DRAIN,
    EXIT,
    FINISHED
  } bist_state_t;

  bist_state_t state;

  logic [3:0] wait_count;
  logic       aborted;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       pass;

  logic       command_enable;
  logic       command_valid;
  logic       command_write;
  logic       command_pass;
  logic [7:0] command_addr;
  logic       command_data;

  logic       two_operations;
  logic       descending;
  logic       operation_write;
  logic       operation_data;
  logic       element_end;
  logic       last_operation;
  logic [2:0] next_element;
  logic [7:0] next_start;

  // ---------------------------------------------------------------------------
  // March C- elements
  // ---------------------------------------------------------------------------

  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign two_operations  = (element != 3'd0) & (element != FINAL_ELEMENT);
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign operation_write = (element == 3'd0) | (two_operations & second);
  assign operation_data  = operation_write ? ((element == 3'd1) | (element == 3'd3))
                                           : ((element == 3'd2) | (element == 3'd4));
  assign element_end     = ~(two_operations & ~second) & (address == (descending ? 8'd0 : 8'd255));
  assign last_operation  = element_end & (element == FINAL_ELEMENT) & pass;
  assign next_element    = (element == FINAL_ELEMENT) ? 3'd0 : element + 3'd1;
  assign next_start      = ((next_element == 3'd3) | (next_element == 3'd4)) ? 8'd255 : 8'd0;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      wait_count     <= '0;
      aborted        <= 1'b0;
      element        <= '0;
      address        <= '0;
      second         <= 1'b0;
      pass           <= 1'b0;
      done           <= 1'b0;
      command_enable <= 1'b0;
      command_valid  <= 1'b0;
      command_write  <= 1'b0;
      command_pass   <= 1'b0;
      command_addr   <= '0;
      command_data   <= 1'b0;
    end else begin
      command_valid <= 1'b0;
      wait_count    <= wait_count + 4'd1;

      case (state)
        IDLE: begin
          if (request) begin
            command_enable <= 1'b1;
            wait_count     <= '0;
            aborted        <= 1'b0;
            element        <= '0;
            address        <= '0;
            second         <= 1'b0;
            pass           <= 1'b0;
            state          <= ENTRY;
          end
        end

        ENTRY: begin
          if (!request) begin
            aborted <= 1'b1;
            state   <= DRAIN;
          end else if (wait_count == ENTRY_LAST) begin
            state <= RUN;
          end
        end

        RUN: begin
          command_valid <= 1'b1;
          command_write <= operation_write;
          command_pass  <= pass;
          command_addr  <= address;
          command_data  <= operation_data;

          if (two_operations & ~second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (element_end) begin
              element <= next_element;
              address <= next_start;
              if (element == FINAL_ELEMENT) begin
                pass <= 1'b1;
              end
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end

          if (last_operation | ~request) begin
            aborted    <= ~last_operation;
            wait_count <= '0;
            state      <= DRAIN;
          end
        end

        DRAIN: begin
          if (wait_count == WAIT_LAST) begin
            command_enable <= 1'b0;
            wait_count     <= '0;
            state          <= EXIT;
          end
        end

        EXIT: begin
          if (wait_count == WAIT_LAST) begin
            done  <= ~aborted;
            state <= aborted ? IDLE : FINISHED;
          end
        end

        FINISHED: begin
          if (!request) begin
            done  <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable <= 1'b0;
      bist_valid  <= 1'b0;
      bist_write  <= 1'b0;
      bist_pass   <= 1'b0;
      bist_addr   <= '0;
      bist_data   <= 1'b0;
    end else begin
      bist_enable <= command_enable;
      bist_valid  <= command_valid;
      bist_write  <= command_write;
      bist_pass   <= command_pass;
      bist_addr   <= command_addr;
      bist_data   <= command_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  // The collars clear their sticky flags when bist_enable rises, so the
  // results are taken from the first operation on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_vector <= '0;
      fail        <= 1'b0;
    end else if (state == ENTRY) begin
      fail_vector <= '0;
      fail        <= 1'b0;
    end else if (state != IDLE) begin
      fail_vector <= collar_fail;
      fail        <= |collar_fail;
    end
  end

  assign busy   = (state != IDLE);
  assign active = (state != IDLE) & (state != FINISHED);

endmodule
