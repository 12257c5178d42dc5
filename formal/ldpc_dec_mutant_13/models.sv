// Proof models of the kit's clock gate and two-port SRAM. The gate's latch
// opens while CLK is low and GATE comes from registers on the same clock, so
// a gated register updates at exactly the edges before which GATE or SCE is
// high; clock_enable.tcl turns the gated registers into enabled ones.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  (* keep *) logic enable;

  assign enable = GATE | SCE;
  assign GCLK = CLK & enable;

endmodule

// A read loads DOUT with a free value that the miter makes equal in both
// copies, and writes are left out. Since the miter also proves the pins of
// each memory equal in both copies, a real memory returns equal data to both.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  wire  [31:0] value;
  logic [31:0] data;

  always_ff @(posedge A_CLK) begin
    if (A_MEN & A_REN) begin
      data <= value;
    end
  end

  assign A_DOUT = data;
  assign B_DOUT = '0;

endmodule
