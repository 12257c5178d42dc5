module shift_inv (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  shift,
  input  logic [63:0] lanes,
  output logic [63:0] word
);

  // posterior p of the word comes from lane (p - shift) mod 8
  logic [127:0] doubled;
  logic [63:0]  rotated;
  logic [3:0]   start;

  assign doubled = {lanes, lanes};
  assign start = 4'd8 - {1'b0, shift};
  assign rotated = doubled[8 * start +: 64];

  always_ff @(posedge clk) begin
    if (rst) begin
      word <= '0;
    end else begin
      word <= rotated;
    end
  end

endmodule
