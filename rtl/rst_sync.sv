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

  always_ff @(posedge clk) begin
    stage1 <= ~rst_in_n;
    stage2 <= stage1;
  end

  // test_mode hands reset to the pin so that scan controls it
  assign rst = test_mode ? ~rst_in_n : stage2;

endmodule
