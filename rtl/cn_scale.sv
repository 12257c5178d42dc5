module cn_scale (
  input  logic [4:0] magnitude,
  output logic [4:0] scaled
);

  // normalized min-sum, 3/4 rounded down
  assign scaled = 5'(({2'b00, magnitude} + {1'b0, magnitude, 1'b0}) >> 2);

endmodule
