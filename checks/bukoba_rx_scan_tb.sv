`timescale 1ns/1ps

module bukoba_rx_scan_tb;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_apb = 1'b0;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  // shift mode, every clock at 40 ns and in phase
  always #20 begin
    clk_core = ~clk_core;
    clk_fe = ~clk_fe;
    clk_apb = ~clk_apb;
  end

  bukoba_rx dut (
    .clk_core    (clk_core),
    .clk_fe      (clk_fe),
    .clk_apb     (clk_apb),
    .rst_core_n  (1'b1),
    .rst_fe_n    (1'b1),
    .rst_apb_n   (1'b1),
    .fe_valid    (1'b0),
    .fe_start    (1'b0),
    .fe_data     (64'd0),
    .mac_valid   (),
    .mac_data    (),
    .mac_last    (),
    .mac_status  (),
    .mac_ready   (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .apb_irq     (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift #(.CHAINS(72)) u_shift (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
