module handshake_send #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data,
  input  logic             update,
  input  logic             ack_toggle,
  input  logic             peer_request,
  input  logic             peer_echo,
  output logic [WIDTH-1:0] held,
  output logic             toggle,
  output logic             request,
  output logic             echo,
  output logic             busy
);

  logic clear;
  logic run;
  logic acknowledged;
  logic in_flight;
  logic pending;
  logic start;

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

  sync_2ff u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (ack_toggle),
    .q   (acknowledged)
  );

  assign in_flight = toggle != acknowledged;
  assign start = run && pending && !in_flight;

  // a link that was down has lost whatever the other side held, so
  // everything is sent again once it is up
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b1;
    end else if (!run || update) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      toggle <= 1'b0;
    end else if (start) begin
      toggle <= !toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held <= data;
    end
  end

  assign busy = update || pending || in_flight;

endmodule
