module cfg_sync (
  input  logic        clk_apb,
  input  logic        rst_apb,
  input  logic        cfg_rx_en,
  input  logic [3:0]  cfg_max_iter,
  input  logic [2:0]  cfg_burst_m1,
  input  logic [3:0]  cfg_guard,
  input  logic [31:0] cfg_spread,
  input  logic [7:0]  cfg_phase_init,
  input  logic [3:0]  cfg_gain_shift,
  input  logic [3:0]  cfg_llr_shift,
  input  logic        cfg_write,
  output logic        busy,

  input  logic        clk_fe,
  input  logic        rst_fe,
  output logic        fe_valid_cfg,
  output logic        fe_rx_en,
  output logic [2:0]  fe_burst_m1,
  output logic [3:0]  fe_guard,
  output logic [31:0] fe_spread,
  output logic [7:0]  fe_phase_init,
  output logic [3:0]  fe_gain_shift,
  output logic [3:0]  fe_llr_shift,

  input  logic        clk_core,
  input  logic        rst_core,
  output logic        core_valid_cfg,
  output logic [3:0]  core_max_iter
);

  localparam int FE_WIDTH = 56;
  localparam logic [FE_WIDTH-1:0] FE_RESET = {1'b0, 3'd0, 4'd0, 32'd0, 8'd0, 4'd6, 4'd2};

  logic [FE_WIDTH-1:0] fe_fields;
  logic [FE_WIDTH-1:0] fe_held;
  logic [FE_WIDTH-1:0] fe_copy;
  logic                fe_toggle;
  logic                fe_ack;
  logic                fe_busy;
  logic                apb_fe_request;
  logic                apb_fe_echo;
  logic                fe_request;
  logic                fe_echo;

  logic [3:0]          core_held;
  logic                core_toggle;
  logic                core_ack;
  logic                core_busy;
  logic                apb_core_request;
  logic                apb_core_echo;
  logic                core_request;
  logic                core_echo;

  // front-end fields
  assign fe_fields = {cfg_rx_en, cfg_burst_m1, cfg_guard, cfg_spread, cfg_phase_init, cfg_gain_shift, cfg_llr_shift};

  handshake_send #(
    .WIDTH (FE_WIDTH)
  ) u_fe_send (
    .clk          (clk_apb),
    .rst          (rst_apb),
    .data         (fe_fields),
    .update       (cfg_write),
    .ack_toggle   (fe_ack),
    .peer_request (fe_request),
    .peer_echo    (fe_echo),
    .held         (fe_held),
    .toggle       (fe_toggle),
    .request      (apb_fe_request),
    .echo         (apb_fe_echo),
    .busy         (fe_busy)
  );

  handshake_receive #(
    .WIDTH       (FE_WIDTH),
    .RESET_VALUE (FE_RESET)
  ) u_fe_receive (
    .clk          (clk_fe),
    .rst          (rst_fe),
    .held         (fe_held),
    .toggle       (fe_toggle),
    .peer_request (apb_fe_request),
    .peer_echo    (apb_fe_echo),
    .ack_toggle   (fe_ack),
    .request      (fe_request),
    .echo         (fe_echo),
    .data         (fe_copy),
    .valid        (fe_valid_cfg)
  );

  assign {fe_rx_en, fe_burst_m1, fe_guard, fe_spread, fe_phase_init, fe_gain_shift, fe_llr_shift} = fe_copy;

  // iteration limit
  handshake_send #(
    .WIDTH (4)
  ) u_core_send (
    .clk          (clk_apb),
    .rst          (rst_apb),
    .data         (cfg_max_iter),
    .update       (cfg_write),
    .ack_toggle   (core_ack),
    .peer_request (core_request),
    .peer_echo    (core_echo),
    .held         (core_held),
    .toggle       (core_toggle),
    .request      (apb_core_request),
    .echo         (apb_core_echo),
    .busy         (core_busy)
  );

  handshake_receive #(
    .WIDTH       (4),
    .RESET_VALUE (4'd8)
  ) u_core_receive (
    .clk          (clk_core),
    .rst          (rst_core),
    .held         (core_held),
    .toggle       (core_toggle),
    .peer_request (apb_core_request),
    .peer_echo    (apb_core_echo),
    .ack_toggle   (core_ack),
    .request      (core_request),
    .echo         (core_echo),
    .data         (core_max_iter),
    .valid        (core_valid_cfg)
  );

  assign busy = fe_busy || core_busy;

endmodule
