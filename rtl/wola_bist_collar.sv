// -----------------------------------------------------------------------------
// wola_bist_collar.sv
// Memory BIST ports and comparators
// -----------------------------------------------------------------------------

module wola_bist_collar (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bist_enable,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_pass,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [2:0]  bist_fail,

  output logic        memory_block,
  output logic        bist_busy,

  input  logic [31:0] buffer_a_read_data,
  input  logic [31:0] buffer_b_read_data,
  input  logic [31:0] tail_read_data,
  input  logic [15:0] ramp_read_data,

  input  logic        buffer_a_access,
  input  logic        buffer_b_access,
  input  logic        tail_access,
  input  logic        ramp_access,

  output logic        memory_bist_enable,
  output logic [7:0]  memory_bist_address,
  output logic        memory_bist_data,
  output logic        buffer_a_memory_enable,
  output logic        buffer_a_write_enable,
  output logic        buffer_a_read_enable,
  output logic        buffer_b_memory_enable,
  output logic        buffer_b_write_enable,
  output logic        buffer_b_read_enable,
  output logic        tail_memory_enable,
  output logic        tail_write_enable,
  output logic        tail_read_enable,
  output logic        ramp_memory_enable,
  output logic        ramp_write_enable,
  output logic        ramp_read_enable
);

  // ---------------------------------------------------------------------------
  // Entry and exit
  // ---------------------------------------------------------------------------

  // The SRAMs allow no access in the cycle before and after BIST_EN changes.
  // Functional accesses stop when bist_enable rises, BIST_EN follows three
  // edges later and operations pass one edge after that. Exit runs the same
  // steps in reverse.
  logic [4:1] enable_delay;
  logic       operation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delay <= '0;
    end else begin
      enable_delay <= {enable_delay[3:1], bist_enable};
    end
  end

  assign memory_bist_enable = enable_delay[3];
  assign memory_block       = bist_enable || (enable_delay != 4'd0);
  assign bist_busy          = memory_block;
  assign operation          = bist_valid && bist_enable && enable_delay[4];

  // ---------------------------------------------------------------------------
  // Operation ports
  // ---------------------------------------------------------------------------

  // Pass 0 writes the two-port buffer through port A and reads it through
  // port B, pass 1 the other way round.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_bist_address    <= '0;
      memory_bist_data       <= 1'b0;
      buffer_a_memory_enable <= 1'b0;
      buffer_a_write_enable  <= 1'b0;
      buffer_a_read_enable   <= 1'b0;
      buffer_b_memory_enable <= 1'b0;
      buffer_b_write_enable  <= 1'b0;
      buffer_b_read_enable   <= 1'b0;
      tail_memory_enable     <= 1'b0;
      tail_write_enable      <= 1'b0;
      tail_read_enable       <= 1'b0;
      ramp_memory_enable     <= 1'b0;
      ramp_write_enable      <= 1'b0;
      ramp_read_enable       <= 1'b0;
    end else begin
      memory_bist_address    <= bist_addr;
      memory_bist_data       <= bist_data;
      buffer_a_memory_enable <= operation && (bist_write != bist_pass);
      buffer_a_write_enable  <= operation && bist_write && !bist_pass;
      buffer_a_read_enable   <= operation && !bist_write && bist_pass;
      buffer_b_memory_enable <= operation && (bist_write == bist_pass);
      buffer_b_write_enable  <= operation && bist_write && bist_pass;
      buffer_b_read_enable   <= operation && !bist_write && !bist_pass;
      tail_memory_enable     <= operation;
      tail_write_enable      <= operation && bist_write;
      tail_read_enable       <= operation && !bist_write;
      ramp_memory_enable     <= operation;
      ramp_write_enable      <= operation && bist_write;
      ramp_read_enable       <= operation && !bist_write;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  // A read issued from the pins in cycle p reaches the SRAM at edge p+2 and
  // its data registers at p+3, where it is compared.
  logic [3:1] check;
  logic [3:1] expected;
  logic [3:1] pass;
  logic       clear;
  logic [31:0] buffer_data;
  logic [2:0]  mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check    <= '0;
      expected <= '0;
      pass     <= '0;
    end else begin
      check    <= {check[2:1], operation && !bist_write};
      expected <= {expected[2:1], bist_data};
      pass     <= {pass[2:1], bist_pass};
    end
  end

  assign buffer_data = pass[3] ? buffer_a_read_data : buffer_b_read_data;
  assign mismatch[0] = buffer_data != {32{expected[3]}};
  assign mismatch[1] = tail_read_data != {32{expected[3]}};
  assign mismatch[2] = ramp_read_data != {16{expected[3]}};
  assign clear       = bist_enable && !enable_delay[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (clear) begin
      bist_fail <= '0;
    end else if (check[3]) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic memory_access;

  assign memory_access = buffer_a_access
                      || buffer_b_access
                      || tail_access
                      || ramp_access
                      || buffer_a_memory_enable
                      || buffer_b_memory_enable
                      || tail_memory_enable
                      || ramp_memory_enable;

  // An access at edge k needs BIST_EN equal at edges k-1 to k+2.
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(memory_access, 2) |-> (memory_bist_enable == $past(memory_bist_enable, 1))
                             && (memory_bist_enable == $past(memory_bist_enable, 2))
                             && (memory_bist_enable == $past(memory_bist_enable, 3)));

endmodule
