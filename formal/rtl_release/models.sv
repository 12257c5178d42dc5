// The latch opens while CLK is low and GATE comes from registers on the same
// clock, so a gated register updates exactly at the edges before which GATE
// or SCE is high. prepare.tcl turns such registers into registers with an
// enable on the gate's own clock.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  (* keep *) logic gate_clock;
  (* keep *) logic gate_enable;

  assign gate_clock = CLK;
  assign gate_enable = GATE | SCE;
  assign GCLK = gate_clock & gate_enable;

endmodule

module sg13g2_mux2_1 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule

// Access word of one SRAM port: the enables, then address, data and mask
// where they are used.
function automatic logic [75:0] sram_access(input logic men, input logic wen, input logic ren,
                                            input logic [7:0] address, input logic [31:0] data,
                                            input logic [31:0] mask, input logic dly, input logic bist);
  logic read;
  logic write;
  read = men & ren;
  write = men & wen;
  sram_access = {read, write, (read | write) ? address : 8'd0, write ? (data & mask) : 32'd0,
                 write ? mask : 32'd0, dly, bist};
endfunction

// A read loads DOUT with read_a or read_b, which prepare.tcl turns into ports
// of the level, so both copies get the same value. The access words are
// compared in every cycle, so a real memory sees the same accesses in both
// copies and returns the same data.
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

  (* keep *) wire  [31:0] read_a;
  (* keep *) wire  [31:0] read_b;
  (* keep *) logic [75:0] access_a;
  (* keep *) logic [75:0] access_b;

  assign access_a = sram_access(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_DLY, A_BIST_EN);
  assign access_b = sram_access(B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM, B_DLY, B_BIST_EN);

  always_ff @(posedge A_CLK) begin
    if (A_MEN & A_REN) begin
      A_DOUT <= read_a;
    end
  end

  always_ff @(posedge B_CLK) begin
    if (B_MEN & B_REN) begin
      B_DOUT <= read_b;
    end
  end

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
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
  input  logic [31:0] A_BIST_BM
);

  (* keep *) wire  [31:0] read_a;
  (* keep *) logic [75:0] access_a;

  assign access_a = sram_access(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, A_DLY, A_BIST_EN);

  always_ff @(posedge A_CLK) begin
    if (A_MEN & A_REN) begin
      A_DOUT <= read_a;
    end
  end

endmodule
