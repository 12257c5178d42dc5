`timescale 1ns/1ps

module ldpc_dec_known_tb;

  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 300;
  localparam int LLR_BEATS = 72;
  localparam int RESULT_BEATS = 9;
  localparam int TIMEOUT_CYCLES = 20000;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        llr_valid = 1'b0;
  logic [47:0] llr_data = '0;
  logic        llr_last = 1'b0;
  logic        llr_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_last;
  logic [4:0]  res_status;
  logic        res_ready = 1'b0;

  always #3.6495 clk_core = ~clk_core;

  ldpc_dec dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .llr_ready    (llr_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_status   (res_status),
    .res_ready    (res_ready),
    .cfg_max_iter (4'd8),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     ()
  );

  // control outputs, from the release of reset on
  bit checking = 1'b0;
  int unknown = 0;
  longint cycle = 0;

  always @(negedge clk_core) begin
    cycle <= cycle + 1;
    if (checking && $isunknown({llr_ready, res_valid, res_last})) begin
      unknown++;
      if (unknown <= 5) begin
        $display("FAIL cycle %0d: llr_ready %b res_valid %b res_last %b", cycle, llr_ready, res_valid, res_last);
      end
    end
  end

  initial begin
    int beat;
    bit ready_seen;
    logic [4:0] last_status;

    // reset at its minimum length
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    checking = 1'b1;
    $display("rst_core_n released after %0d clk_core cycles", RESET_CYCLES);
    repeat (IDLE_CYCLES) @(negedge clk_core);

    // one codeword of strong zeros
    beat = 0;
    ready_seen = 1'b0;
    while (beat < LLR_BEATS) begin
      @(negedge clk_core);
      if (llr_valid && ready_seen) begin
        beat++;
      end
      llr_valid = beat < LLR_BEATS;
      llr_data = {8{6'd20}};
      llr_last = beat == LLR_BEATS - 1;
      ready_seen = llr_ready === 1'b1;
      if (cycle > TIMEOUT_CYCLES) begin
        $error("time-out: %0d of %0d LLR beats taken", beat, LLR_BEATS);
        $finish;
      end
    end
    llr_valid = 1'b0;
    $display("codeword of %0d beats sent at cycle %0d", LLR_BEATS, cycle);

    // its result
    res_ready = 1'b1;
    beat = 0;
    while (beat < RESULT_BEATS) begin
      @(negedge clk_core);
      if (res_valid === 1'b1) begin
        beat++;
        if ((res_last === 1'b1) != (beat == RESULT_BEATS)) begin
          $error("res_last %b on result beat %0d", res_last, beat);
        end
        last_status = res_status;
      end
      if (cycle > TIMEOUT_CYCLES) begin
        $error("time-out: %0d of %0d result beats", beat, RESULT_BEATS);
        $finish;
      end
    end
    $display("result of %0d beats taken at cycle %0d, status %b", RESULT_BEATS, cycle, last_status);
    repeat (IDLE_CYCLES) @(negedge clk_core);

    if (unknown != 0) begin
      $error("%0d cycles with an unknown control output", unknown);
    end else begin
      $display("no unknown control output in %0d cycles after reset", cycle - RESET_CYCLES);
    end
    $finish;
  end

endmodule
