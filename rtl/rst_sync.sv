module rst_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst
);

  // assertion and release both pass two flops, so every register of the
  // domain enters and leaves reset on the same clock edge
  logic stage1;
  logic stage2;
  logic reset_pin;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_in_n;
    stage2 <= stage1;
  end

  assign reset_pin = ~rst_in_n;

  // test_mode hands reset to the pin so that scan controls it. A kit mux keeps
  // the select a single pin, so that case analysis on test_mode cuts the pin's
  // path in functional mode; gates built from the expression let the timer and
  // the crossing check see the raw reset reach the domain.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2),
    .A1 (reset_pin),
    .S  (test_mode),
    .X  (rst)
  );

endmodule
