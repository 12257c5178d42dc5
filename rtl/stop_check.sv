module stop_check (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       start,
  input  logic [3:0] max_iter,

  input  logic       final_write,
  input  logic [4:0] final_column,
  input  logic [1:0] final_word,
  input  logic [7:0] final_signs,
  input  logic       iteration_done,

  output logic       stop,
  output logic       converged,
  output logic [3:0] iterations
);

  // Each column's last write in an iteration carries its decision for the
  // end of that iteration, so the rows hold the syndrome of those decisions
  // once the iteration's last write has been taken. The rows are cleared at
  // every closing, and every decode ends on one.
  logic [11:0] hit;
  logic [59:0] rotate;

  syndrome_map u_map (
    .column (final_column),
    .word   (final_word),
    .hit    (hit),
    .rotate (rotate)
  );

  function automatic logic [23:0] place(input logic [7:0] signs, input logic [4:0] amount);
    logic [47:0] shifted;
    shifted = {40'd0, signs} << amount;
    place = shifted[23:0] | shifted[47:24];
  endfunction

  logic [23:0] rows [12];
  logic [23:0] toggle [12];
  logic        closing;
  logic        zero;

  always_comb begin
    for (int layer = 0; layer < 12; layer++) begin
      toggle[layer] = (final_write & hit[layer]) ? place(final_signs, rotate[5 * layer +: 5]) : 24'd0;
    end
  end

  // the rows take a clock only when they load
  logic rows_clock;

  clk_gate u_rows_gate (
    .clk     (clk),
    .enable  (final_write | closing | rst),
    .scan_en (scan_en),
    .gclk    (rows_clock)
  );

  always_ff @(posedge rows_clock) begin
    for (int layer = 0; layer < 12; layer++) begin
      if (rst | closing) begin
        rows[layer] <= toggle[layer];
      end else begin
        rows[layer] <= rows[layer] ^ toggle[layer];
      end
    end
  end

  always_comb begin
    zero = 1'b1;
    for (int layer = 0; layer < 12; layer++) begin
      zero = zero & ~(|rows[layer]);
    end
  end

  // decision one cycle after the last write, once the rows have taken it
  logic [3:0] limit;
  logic [3:0] count;
  logic [3:0] next_count;

  assign next_count = count + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      closing <= 1'b0;
      limit <= '0;
      count <= '0;
      stop <= 1'b0;
      converged <= 1'b0;
      iterations <= '0;
    end else if (start) begin
      closing <= 1'b0;
      limit <= max_iter;
      count <= '0;
      stop <= 1'b0;
    end else if (closing) begin
      closing <= 1'b0;
      count <= next_count;
      stop <= zero | (next_count >= limit);
      converged <= zero;
      iterations <= next_count;
    end else begin
      closing <= iteration_done;
      stop <= 1'b0;
    end
  end

endmodule
