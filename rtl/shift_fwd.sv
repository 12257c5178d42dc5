module shift_fwd (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  shift,
  input  logic [63:0] word,
  output logic [63:0] lanes
);

  // lane l takes posterior (l + shift) mod 8 of the word
  logic [127:0] doubled;
  logic [63:0]  rotated;

  assign doubled = {word, word};
  assign rotated = doubled[8 * shift +: 64];

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes <= '0;
    end else begin
      lanes <= rotated;
    end
  end

endmodule
