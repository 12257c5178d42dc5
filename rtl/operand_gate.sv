module operand_gate #(
  parameter int WIDTH = 8
) (
  input  logic             enable,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] gated
);

  // held low while the registers behind it do not load
  assign gated = enable ? data : '0;

endmodule
