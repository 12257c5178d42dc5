module handshake_receive #(
  parameter int              WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] held,
  input  logic             toggle,
  input  logic             peer_request,
  input  logic             peer_echo,
  output logic             ack_toggle,
  output logic             request,
  output logic             echo,
  output logic [WIDTH-1:0] data,
  output logic             valid
);

  logic clear;
  logic run;
  logic toggle_sync;
  logic load;

  crossing_reset u_reset (
    .clk          (clk),
    .rst          (rst),
    .peer_request (peer_request),
    .peer_echo    (peer_echo),
    .request      (request),
    .echo         (echo),
    .clear        (clear),
    .run          (run)
  );

  sync_2ff u_toggle_sync (
    .clk (clk),
    .rst (rst),
    .d   (toggle),
    .q   (toggle_sync)
  );

  assign load = run && (toggle_sync != ack_toggle);

  always_ff @(posedge clk) begin
    if (clear) begin
      ack_toggle <= 1'b0;
    end else if (load) begin
      ack_toggle <= toggle_sync;
    end
  end

  // held data has been stable for the two synchronizer cycles when load
  // rises
  always_ff @(posedge clk) begin
    if (rst) begin
      data <= RESET_VALUE;
    end else if (load) begin
      data <= held;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid <= 1'b0;
    end else if (load) begin
      valid <= 1'b1;
    end
  end

endmodule
