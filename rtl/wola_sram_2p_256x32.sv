// -----------------------------------------------------------------------------
// wola_sram_2p_256x32.sv
// Two-port 256x32 SRAM with read data registers
// -----------------------------------------------------------------------------

module wola_sram_2p_256x32 (
  input  logic        clk,

  input  logic        a_memory_enable,
  input  logic        a_write_enable,
  input  logic        a_read_enable,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,

  input  logic        b_memory_enable,
  input  logic        b_write_enable,
  input  logic        b_read_enable,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data,

  input  logic        a_bist_enable,
  input  logic        a_bist_memory_enable,
  input  logic        a_bist_write_enable,
  input  logic        a_bist_read_enable,
  input  logic [7:0]  a_bist_address,
  input  logic [31:0] a_bist_write_data,

  input  logic        b_bist_enable,
  input  logic        b_bist_memory_enable,
  input  logic        b_bist_write_enable,
  input  logic        b_bist_read_enable,
  input  logic [7:0]  b_bist_address,
  input  logic [31:0] b_bist_write_data
);

  logic [31:0] a_macro_data;
  logic [31:0] b_macro_data;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_memory_enable),
    .A_WEN       (a_write_enable),
    .A_REN       (a_read_enable),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_enable),
    .A_BIST_MEN  (a_bist_memory_enable),
    .A_BIST_WEN  (a_bist_write_enable),
    .A_BIST_REN  (a_bist_read_enable),
    .A_BIST_ADDR (a_bist_address),
    .A_BIST_DIN  (a_bist_write_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_memory_enable),
    .B_WEN       (b_write_enable),
    .B_REN       (b_read_enable),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (b_bist_enable),
    .B_BIST_MEN  (b_bist_memory_enable),
    .B_BIST_WEN  (b_bist_write_enable),
    .B_BIST_REN  (b_bist_read_enable),
    .B_BIST_ADDR (b_bist_address),
    .B_BIST_DIN  (b_bist_write_data),
    .B_BIST_BM   ({32{1'b1}})
  );

  // The clock-to-output takes most of the cycle, so the read data goes
  // straight into these registers, without reset since they hold SRAM data.
  always_ff @(posedge clk) begin
    a_read_data <= a_macro_data;
    b_read_data <= b_macro_data;
  end

endmodule
