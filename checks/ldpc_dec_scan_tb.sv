`timescale 1ns/1ps

module ldpc_dec_scan_tb;

  logic clk_core = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // shift mode, every clock at 40 ns
  always #20 clk_core = ~clk_core;

  ldpc_dec dut (
    .clk_core     (clk_core),
    .rst_core_n   (1'b1),
    .llr_valid    (1'b0),
    .llr_data     (48'd0),
    .llr_last     (1'b0),
    .llr_ready    (),
    .res_valid    (),
    .res_data     (),
    .res_last     (),
    .res_status   (),
    .res_ready    (1'b0),
    .cfg_max_iter (4'd8),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift #(.CHAINS(16)) u_shift (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
