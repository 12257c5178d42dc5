module sram_1p_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,
  output logic [31:0] rd_data
);

  // test_mode keeps the port idle
  logic men;
  logic wen;
  logic ren;

  assign men = en & ~test_mode;
  assign wen = men & we;
  assign ren = men & ~we;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (rd_data),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
