`timescale 1ns/1ps

module sram_state_count #(
  parameter string CLOCK = "",
  parameter string PINS = "",
  parameter int    WIDTH = 1
) (
  input logic             clock,
  input logic [WIDTH-1:0] state
);

  longint unsigned edges [2**WIDTH];
  int unknown;
  string scope;

  initial begin
    scope = $sformatf("%m");
    foreach (edges[i])
      edges[i] = 0;
    unknown = 0;
  end

  // the pins as the macro latches them, just before its clock edge
  always @(posedge clock) begin
    if ($isunknown(state))
      unknown++;
    else
      edges[state]++;
  end

  // one line a state, under the macro's scope and this instance's name
  final begin
    for (int i = 0; i < 2**WIDTH; i++)
      $display("sram_states %s %s %s %b %0d", scope, CLOCK, PINS, WIDTH'(i), edges[i]);
    $display("sram_states %s %s %s unknown %0d", scope, CLOCK, PINS, unknown);
    $display("sram_states %s end_ns %.3f", scope, $realtime);
  end

endmodule
