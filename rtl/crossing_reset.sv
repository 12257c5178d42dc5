module crossing_reset (
  input  logic clk,
  input  logic rst,
  input  logic peer_request,
  input  logic peer_echo,
  output logic request,
  output logic echo,
  output logic clear,
  output logic run
);

  logic acknowledged;
  logic up;

  // These two chains have no clear because both must keep tracking the other
  // side while this side is in reset, or the sequence could not finish
  // inside the reset.
  sync_2ff u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (peer_request),
    .q   (echo)
  );

  sync_2ff u_echo_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (peer_echo),
    .q   (acknowledged)
  );

  // own reset
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b1;
    end else if (acknowledged) begin
      request <= 1'b0;
    end
  end

  // pointers and toggles are cleared once the peer has stopped, or while the
  // peer is in its own sequence
  assign clear = (request && acknowledged) || echo;

  // up lags by one cycle on purpose, because a pointer cleared on the edge
  // that drops the peer's request can reach this side a cycle after it
  always_ff @(posedge clk) begin
    if (rst) begin
      up <= 1'b0;
    end else begin
      up <= !request && !acknowledged && !echo;
    end
  end

  assign run = up && !echo;

endmodule
