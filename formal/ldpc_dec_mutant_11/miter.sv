module ldpc_dec_miter (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        llr_valid,
  input logic [47:0] llr_data,
  input logic        llr_last,
  input logic        res_ready,
  input logic [3:0]  cfg_max_iter,
  input logic        scan_en,
  input logic        test_mode,
  input logic [15:0] scan_in
);

  logic [55:0] original_outputs;
  logic [55:0] mutant_outputs;

  ldpc_dec original (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .llr_ready    (original_outputs[0]),
    .res_valid    (original_outputs[1]),
    .res_data     (original_outputs[33:2]),
    .res_last     (original_outputs[34]),
    .res_status   (original_outputs[39:35]),
    .res_ready    (res_ready),
    .cfg_max_iter (cfg_max_iter),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (original_outputs[55:40])
  );

  ldpc_dec_mutant mutant (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .llr_ready    (mutant_outputs[0]),
    .res_valid    (mutant_outputs[1]),
    .res_data     (mutant_outputs[33:2]),
    .res_last     (mutant_outputs[34]),
    .res_status   (mutant_outputs[39:35]),
    .res_ready    (res_ready),
    .cfg_max_iter (cfg_max_iter),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (mutant_outputs[55:40])
  );

  // pins of one memory in one copy: enables, and address and data where used
  function automatic logic [83:0] pins(input logic a_men, input logic a_ren, input logic [7:0] a_addr,
                                       input logic b_men, input logic b_wen, input logic [7:0] b_addr,
                                       input logic [31:0] b_din, input logic [31:0] b_bm);
    logic read;
    logic write;
    read = a_men & a_ren;
    write = b_men & b_wen;
    pins = {read, write, read ? a_addr : 8'd0, write ? b_addr : 8'd0,
            write ? b_din : 32'd0, write ? b_bm : 32'd0};
  endfunction

  logic [83:0] original_post0;
  logic [83:0] mutant_post0;
  logic [83:0] original_post1;
  logic [83:0] mutant_post1;
  logic [83:0] original_check;
  logic [83:0] mutant_check;

  assign original_post0 = pins(original.u_post0.u_mem.A_MEN, original.u_post0.u_mem.A_REN, original.u_post0.u_mem.A_ADDR,
                               original.u_post0.u_mem.B_MEN, original.u_post0.u_mem.B_WEN, original.u_post0.u_mem.B_ADDR,
                               original.u_post0.u_mem.B_DIN, original.u_post0.u_mem.B_BM);
  assign mutant_post0 = pins(mutant.u_post0.u_mem.A_MEN, mutant.u_post0.u_mem.A_REN, mutant.u_post0.u_mem.A_ADDR,
                             mutant.u_post0.u_mem.B_MEN, mutant.u_post0.u_mem.B_WEN, mutant.u_post0.u_mem.B_ADDR,
                             mutant.u_post0.u_mem.B_DIN, mutant.u_post0.u_mem.B_BM);
  assign original_post1 = pins(original.u_post1.u_mem.A_MEN, original.u_post1.u_mem.A_REN, original.u_post1.u_mem.A_ADDR,
                               original.u_post1.u_mem.B_MEN, original.u_post1.u_mem.B_WEN, original.u_post1.u_mem.B_ADDR,
                               original.u_post1.u_mem.B_DIN, original.u_post1.u_mem.B_BM);
  assign mutant_post1 = pins(mutant.u_post1.u_mem.A_MEN, mutant.u_post1.u_mem.A_REN, mutant.u_post1.u_mem.A_ADDR,
                             mutant.u_post1.u_mem.B_MEN, mutant.u_post1.u_mem.B_WEN, mutant.u_post1.u_mem.B_ADDR,
                             mutant.u_post1.u_mem.B_DIN, mutant.u_post1.u_mem.B_BM);
  assign original_check = pins(original.u_check.u_mem.A_MEN, original.u_check.u_mem.A_REN, original.u_check.u_mem.A_ADDR,
                               original.u_check.u_mem.B_MEN, original.u_check.u_mem.B_WEN, original.u_check.u_mem.B_ADDR,
                               original.u_check.u_mem.B_DIN, original.u_check.u_mem.B_BM);
  assign mutant_check = pins(mutant.u_check.u_mem.A_MEN, mutant.u_check.u_mem.A_REN, mutant.u_check.u_mem.A_ADDR,
                             mutant.u_check.u_mem.B_MEN, mutant.u_check.u_mem.B_WEN, mutant.u_check.u_mem.B_ADDR,
                             mutant.u_check.u_mem.B_DIN, mutant.u_check.u_mem.B_BM);

  // both copies start from zeros, as in the sign-off's own proof, and the
  // memories return the same data to both
  always_comb begin
    assume (original.u_post0.u_mem.value == mutant.u_post0.u_mem.value);
    assume (original.u_post1.u_mem.value == mutant.u_post1.u_mem.value);
    assume (original.u_check.u_mem.value == mutant.u_check.u_mem.value);
    assert (original_outputs == mutant_outputs);
    assert (original_post0 == mutant_post0);
    assert (original_post1 == mutant_post1);
    assert (original_check == mutant_check);
  end

endmodule
