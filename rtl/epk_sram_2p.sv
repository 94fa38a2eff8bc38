// Two-port 512x32 SRAM, port A writes and port B reads
module epk_sram_2p (
  input  logic        a_clk,
  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_clk,
  input  logic        b_read,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic [31:0] a_rdata_unused;

  // BIST port off, every bit written, nominal read timing (DLY high)
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_write),
    .A_WEN       (a_write),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata_unused),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_read),
    .B_WEN       (1'b0),
    .B_REN       (b_read),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
