module stat_sync (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [31:0] cw_count,
  input  logic [15:0] drop_count,
  input  logic [15:0] trunc_count,
  input  logic [31:0] fail_count,

  input  logic        clk_fe,
  input  logic        rst_fe,
  input  logic        rx_running,

  input  logic        clk_apb,
  input  logic        rst_apb,
  output logic [31:0] apb_cw_count,
  output logic [15:0] apb_drop_count,
  output logic [15:0] apb_trunc_count,
  output logic [31:0] apb_fail_count,
  output logic        apb_rx_running,
  output logic        apb_update
);

  logic [95:0] counters;
  logic [95:0] counter_held;
  logic [95:0] counter_copy;
  logic        counter_toggle;
  logic        counter_ack;
  logic        counter_valid;
  logic        core_request;
  logic        core_echo;
  logic        apb_core_request;
  logic        apb_core_echo;
  logic        ack_previous;

  // both senders run without pause, so their busy flags go unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic        counter_busy;
  logic        running_busy;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        valid_previous;

  logic        running_held;
  logic        running_toggle;
  logic        running_ack;
  logic        running_valid;
  logic        running_copy;
  logic        fe_request;
  logic        fe_echo;
  logic        apb_fe_request;
  logic        apb_fe_echo;

  // counters, sent again as soon as the last copy is acknowledged
  assign counters = {cw_count, drop_count, trunc_count, fail_count};

  handshake_send #(
    .WIDTH (96)
  ) u_counter_send (
    .clk          (clk_core),
    .rst          (rst_core),
    .data         (counters),
    .update       (1'b1),
    .ack_toggle   (counter_ack),
    .peer_request (apb_core_request),
    .peer_echo    (apb_core_echo),
    .held         (counter_held),
    .toggle       (counter_toggle),
    .request      (core_request),
    .echo         (core_echo),
    .busy         (counter_busy)
  );

  handshake_receive #(
    .WIDTH (96)
  ) u_counter_receive (
    .clk          (clk_apb),
    .rst          (rst_apb),
    .held         (counter_held),
    .toggle       (counter_toggle),
    .peer_request (core_request),
    .peer_echo    (core_echo),
    .ack_toggle   (counter_ack),
    .request      (apb_core_request),
    .echo         (apb_core_echo),
    .data         (counter_copy),
    .valid        (counter_valid)
  );

  assign {apb_cw_count, apb_drop_count, apb_trunc_count, apb_fail_count} = counter_copy;

  // landing pulse, withheld for the first copy after either side's reset so
  // that a restarted count is not taken as a move
  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      ack_previous <= 1'b0;
      valid_previous <= 1'b0;
    end else begin
      ack_previous <= counter_ack;
      valid_previous <= counter_valid;
    end
  end

  assign apb_update = counter_valid && valid_previous && (counter_ack != ack_previous);

  // receiver state
  handshake_send #(
    .WIDTH (1)
  ) u_running_send (
    .clk          (clk_fe),
    .rst          (rst_fe),
    .data         (rx_running),
    .update       (1'b1),
    .ack_toggle   (running_ack),
    .peer_request (apb_fe_request),
    .peer_echo    (apb_fe_echo),
    .held         (running_held),
    .toggle       (running_toggle),
    .request      (fe_request),
    .echo         (fe_echo),
    .busy         (running_busy)
  );

  handshake_receive #(
    .WIDTH (1)
  ) u_running_receive (
    .clk          (clk_apb),
    .rst          (rst_apb),
    .held         (running_held),
    .toggle       (running_toggle),
    .peer_request (fe_request),
    .peer_echo    (fe_echo),
    .ack_toggle   (running_ack),
    .request      (apb_fe_request),
    .echo         (apb_fe_echo),
    .data         (running_copy),
    .valid        (running_valid)
  );

  assign apb_rx_running = running_copy && running_valid;

endmodule
