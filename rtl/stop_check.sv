module stop_check (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [3:0] max_iter,

  input  logic       parity_failed,
  input  logic       decision_changed,
  input  logic       iteration_done,

  output logic       stop,
  output logic       converged,
  output logic [3:0] iterations
);

  logic [3:0] limit;
  logic [3:0] count;
  logic       failed;
  logic       changed;
  logic [3:0] next_count;
  logic       clean;

  assign next_count = count + 4'd1;
  assign clean = ~failed & ~changed;

  always_ff @(posedge clk) begin
    if (rst) begin
      limit <= '0;
      count <= '0;
      failed <= 1'b0;
      changed <= 1'b0;
      stop <= 1'b0;
      converged <= 1'b0;
      iterations <= '0;
    end else if (start) begin
      limit <= max_iter;
      count <= '0;
      failed <= 1'b0;
      changed <= 1'b0;
      stop <= 1'b0;
    end else if (iteration_done) begin
      count <= next_count;
      failed <= 1'b0;
      changed <= 1'b0;
      stop <= clean | (next_count >= limit);
      converged <= clean;
      iterations <= next_count;
    end else begin
      failed <= failed | parity_failed;
      changed <= changed | decision_changed;
      stop <= 1'b0;
    end
  end

endmodule
