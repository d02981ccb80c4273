// -----------------------------------------------------------------------------
// wola_input_stage.sv
// IFFT port registers, holding FIFO and credit output
// -----------------------------------------------------------------------------

module wola_input_stage (
  input  logic        clk,
  input  logic        rst_n,

  // west port
  input  logic        ifft_valid,
  input  logic        ifft_first,
  input  logic [31:0] ifft_data,
  output logic        ifft_credit,

  // partition clock state
  input  logic        partition_running,
  input  logic        partition_clocked,

  // partition input
  output logic        in_valid,
  output logic        in_first,
  output logic [31:0] in_data,
  input  logic        in_credit,

  output logic        busy,

  // scan shift opens the FIFO's clock gate
  input  logic        scan_en
);

  logic        port_valid;
  logic        port_first;
  logic [31:0] port_data;

  logic [32:0] entry [4];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        empty;
  logic        full;
  logic [32:0] head;

  logic        forward_port;
  logic        forward_entry;
  logic        push;
  logic        fifo_clk;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_data  <= '0;
    end else begin
      port_valid <= ifft_valid;
      port_first <= ifft_first;
      port_data  <= ifft_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Holding FIFO
  // ---------------------------------------------------------------------------

  // A sample goes straight on when the partition clock runs and nothing is
  // waiting. Otherwise it queues behind the waiting samples, which leave one
  // per cycle once the clock runs.
  assign empty         = (write_pointer == read_pointer);
  assign full          = (write_pointer == {~read_pointer[2], read_pointer[1:0]});
  assign head          = entry[read_pointer[1:0]];
  assign forward_entry = partition_running & ~empty;
  assign forward_port  = partition_running & empty & port_valid;
  assign push          = port_valid & ~forward_port;

  // The entries change only on a push, so their clock runs only then. This
  // keeps the FIFO's clock still while the carrier is muted (idle power).
  wola_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry[i] <= '0;
      end
    end else if (push) begin
      entry[write_pointer[1:0]] <= {port_first, port_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end

      if (forward_entry) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  assign in_valid = forward_entry | forward_port;
  assign in_first = forward_entry ? head[32] : port_first;
  assign in_data  = forward_entry ? head[31:0] : port_data;
  assign busy     = port_valid | ~empty;

  // ---------------------------------------------------------------------------
  // Credit output
  // ---------------------------------------------------------------------------

  // in_credit is a register of the gated domain and holds while that clock
  // is stopped, so it counts only when it was loaded by a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ifft_credit <= 1'b0;
    end else begin
      ifft_credit <= in_credit & partition_clocked;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n)
    ((push && full && !forward_entry) === 1'b1) |-> 1'b0);

endmodule
