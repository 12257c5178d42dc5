// Two copies of the eight lanes and the row group operand gates of ldpc_dec,
// wired as in the partition. Their check_load words 1 to 14 are the same and
// word 0 is free in each, so a prefetch bit that differs between the copies
// depends on word 0.
module word_zero_miter (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic [14:0] check_load,
  input logic        other_word_zero,
  input logic [31:0] check_capture
);

  localparam int LANES = 8;

  // bits 20 l + i below 32 of row group 0
  function automatic logic word_zero_bit(input int lane, input int bit_index);
    word_zero_bit = (bit_index < 20) && (20 * lane + bit_index < 32);
  endfunction

  logic [14:0] first_load;
  logic [14:0] second_load;

  assign first_load = check_load;
  assign second_load = {check_load[14:1], other_word_zero};

  // row group operand gates
  logic [95:0] first_words;
  logic [95:0] second_words;

  for (genvar g = 0; g < 3; g++) begin : g_group
    operand_gate #(
      .WIDTH (32)
    ) u_first (
      .enable (~rst & (|first_load[5 * g +: 5])),
      .data   (check_capture),
      .gated  (first_words[32 * g +: 32])
    );

    operand_gate #(
      .WIDTH (32)
    ) u_second (
      .enable (~rst & (|second_load[5 * g +: 5])),
      .data   (check_capture),
      .gated  (second_words[32 * g +: 32])
    );
  end

  // lanes
  logic [60*LANES-1:0] first_prefetch;
  logic [60*LANES-1:0] second_prefetch;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cn_lane #(
      .LANE (l)
    ) u_first (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .check_words       (first_words),
      .check_load        (first_load),
      .old_load          (1'b0),
      .old_clear         (1'b0),
      .read_word         (2'd0),
      .read_shift        (3'd0),
      .read_position     (3'd0),
      .posterior         (8'd0),
      .update_valid      (1'b0),
      .update_word       (2'd0),
      .update_shift      (3'd0),
      .update_position   (3'd0),
      .queue_write_index (5'd0),
      .snap_valid        (1'b0),
      .snap_group        (2'd0),
      .snap_block        (1'b0),
      .snap_reset        (1'b0),
      .write_word        (2'd0),
      .write_shift       (3'd0),
      .write_position    (3'd0),
      .queue_read_index  (5'd0),
      .posterior_new     (),
      .row_state         ()
    );

    cn_lane #(
      .LANE (l)
    ) u_second (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .check_words       (second_words),
      .check_load        (second_load),
      .old_load          (1'b0),
      .old_clear         (1'b0),
      .read_word         (2'd0),
      .read_shift        (3'd0),
      .read_position     (3'd0),
      .posterior         (8'd0),
      .update_valid      (1'b0),
      .update_word       (2'd0),
      .update_shift      (3'd0),
      .update_position   (3'd0),
      .queue_write_index (5'd0),
      .snap_valid        (1'b0),
      .snap_group        (2'd0),
      .snap_block        (1'b0),
      .snap_reset        (1'b0),
      .write_word        (2'd0),
      .write_shift       (3'd0),
      .write_position    (3'd0),
      .queue_read_index  (5'd0),
      .posterior_new     (),
      .row_state         ()
    );

    assign first_prefetch[60*l +: 60] = u_first.prefetch;
    assign second_prefetch[60*l +: 60] = u_second.prefetch;
  end

  // the cycle before: word 0 the only word high, out of reset
  logic        word_zero_only;
  logic [31:0] last_capture;

  always_ff @(posedge clk) begin
    word_zero_only <= ~rst & (first_load == 15'd1);
    last_capture <= check_capture;
  end

  // both copies start in any state and are reset in the first cycle
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always_comb begin
    if (!checking) begin
      assume (rst);
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < 60; b++) begin
          if (word_zero_bit(l, b)) begin
            if (word_zero_only) begin
              assert (first_prefetch[60 * l + b] == last_capture[20 * l + b]);
            end
          end else begin
            assert (first_prefetch[60 * l + b] == second_prefetch[60 * l + b]);
          end
        end
      end
    end
  end

endmodule
