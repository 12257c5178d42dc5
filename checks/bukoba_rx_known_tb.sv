`timescale 1ns/1ps

module bukoba_rx_known_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int FE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int FE_BEATS = 64;
  localparam int TIMEOUT_CYCLES = 5000;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fe_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic        fe_valid = 1'b0;
  logic        fe_start = 1'b0;
  logic [63:0] fe_data = '0;
  logic        mac_valid;
  logic [31:0] mac_data;
  logic        mac_last;
  logic [15:0] mac_status;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  always #3.6495 clk_core = ~clk_core;
  always #4.006 clk_fe = ~clk_fe;
  always #10 clk_apb = ~clk_apb;

  bukoba_rx dut (
    .clk_core    (clk_core),
    .clk_fe      (clk_fe),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_fe_n    (rst_fe_n),
    .rst_apb_n   (rst_apb_n),
    .fe_valid    (fe_valid),
    .fe_start    (fe_start),
    .fe_data     (fe_data),
    .mac_valid   (mac_valid),
    .mac_data    (mac_data),
    .mac_last    (mac_last),
    .mac_status  (mac_status),
    .mac_ready   (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (72'd0),
    .scan_out    ()
  );

  // control outputs of each domain, from the release of its reset on
  int unknown = 0;
  longint core_cycle = 0;
  longint apb_cycle = 0;

  always @(negedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (rst_core_n && $isunknown({mac_valid, mac_last})) begin
      unknown++;
      if (unknown <= 5) begin
        $display("FAIL clk_core cycle %0d: mac_valid %b mac_last %b", core_cycle, mac_valid, mac_last);
      end
    end
  end

  always @(negedge clk_apb) begin
    apb_cycle <= apb_cycle + 1;
    if (rst_apb_n && $isunknown({apb_pready, apb_pslverr, apb_irq})) begin
      unknown++;
      if (unknown <= 5) begin
        $display("FAIL clk_apb cycle %0d: apb_pready %b apb_pslverr %b apb_irq %b", apb_cycle, apb_pready, apb_pslverr, apb_irq);
      end
    end
  end

  // each reset at its minimum length, all asserted together
  initial begin
    repeat (CORE_RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("rst_core_n released after %0d clk_core cycles", CORE_RESET_CYCLES);
  end

  initial begin
    repeat (FE_RESET_CYCLES) @(negedge clk_fe);
    rst_fe_n = 1'b1;
    $display("rst_fe_n released after %0d clk_fe cycles", FE_RESET_CYCLES);
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(negedge clk_apb);
    rst_apb_n = 1'b1;
    $display("rst_apb_n released after %0d clk_apb cycles", APB_RESET_CYCLES);
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_apb);
      waited++;
      if (waited > 100) begin
        $error("time-out: no apb_pready for 0x%03h", address);
        $finish;
      end
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  initial begin
    logic [31:0] value;

    wait (rst_core_n && rst_fe_n && rst_apb_n);
    repeat (IDLE_CYCLES) @(negedge clk_core);

    // receiver on, then the identification register
    apb_access(1'b1, 12'h004, 32'd1, value);
    apb_access(1'b0, 12'h000, 32'd0, value);
    $display("ID read as 0x%08h at clk_apb cycle %0d", value, apb_cycle);
    if (value !== 32'h42525801) begin
      $error("ID 0x%08h, expected 0x42525801", value);
    end

    // a short burst of front-end beats from a frame start
    repeat (20) @(negedge clk_apb);
    for (int beat = 0; beat < FE_BEATS; beat++) begin
      @(negedge clk_fe);
      fe_valid = 1'b1;
      fe_start = beat == 0;
      fe_data = {4{8'sd40, 8'sd0}};
    end
    @(negedge clk_fe);
    fe_valid = 1'b0;
    fe_start = 1'b0;
    $display("%0d front-end beats sent", FE_BEATS);

    repeat (IDLE_CYCLES) @(negedge clk_core);
    if (core_cycle > TIMEOUT_CYCLES) begin
      $error("time-out at clk_core cycle %0d", core_cycle);
    end
    if (unknown != 0) begin
      $error("%0d cycles with an unknown control output", unknown);
    end else begin
      $display("no unknown control output in %0d clk_core and %0d clk_apb cycles", core_cycle, apb_cycle);
    end
    $finish;
  end

endmodule
