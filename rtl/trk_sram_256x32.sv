module trk_sram_256x32 (
  input  logic        clk,
  input  logic        mem_en,
  input  logic        write_en,
  input  logic        read_en,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_mem_en,
  input  logic        bist_write_en,
  input  logic        bist_read_en,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  // functional and bist clocks share one net, because the liberty
  // times A_DOUT only from A_CLK
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_en),
    .A_WEN       (write_en),
    .A_REN       (read_en),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_mem_en),
    .A_BIST_WEN  (bist_write_en),
    .A_BIST_REN  (bist_read_en),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
