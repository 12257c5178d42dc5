// Proof model of the kit's clock gate. The latch opens while CLK is low and
// GATE comes from registers on the same clock, so a gated register updates at
// exactly the edges before which GATE or SCE is high; clock_enable.tcl turns
// the gated registers into enabled ones.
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
