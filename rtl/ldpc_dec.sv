module ldpc_dec #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        llr_valid,
  input  logic [47:0] llr_data,
  input  logic        llr_last,
  output logic        llr_ready,

  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_last,
  output logic [4:0]  res_status,
  input  logic        res_ready,

  input  logic [3:0]  cfg_max_iter,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  assign llr_ready = 1'b0;
  assign res_valid = 1'b0;
  assign res_data = '0;
  assign res_last = 1'b0;
  assign res_status = '0;
  assign scan_out = '0;

endmodule
