// Only lanes 0 and 1 load prefetch bits under word 0 of check_load (bits
// 20 l + i below 32 of row group 0). Word 0 also opens the row group 0
// operand gate and the prefetch clock gate of every lane, but no bit of lanes
// 2 to 7 loads under it, and a bit that loads under another word of row
// group 0 finds that operand gate open in both copies. Lanes 2 to 7 therefore
// load the same values in both copies and are left out. One dec_ctrl and one
// layer_ctrl, which the mutant does not touch, serve both copies, and the
// lanes run on the decoder clock as in the partition.
module row_state_miter (
  input logic         clk,
  input logic         rst,
  input logic         scan_en,
  input logic         load_done,
  input logic         stop,
  input logic         unload_free,
  input logic         unload_done,
  input logic         column_done,
  input logic [4:0]   column_done_index,
  input logic [31:0]  check_word,
  input logic [479:0] row_states,
  input logic [15:0]  posterior
);

  logic       start;
  logic       slot;
  logic       flush;
  logic       layer_done;
  logic       old_load;
  logic       old_clear;
  logic       prefetch_start;
  logic [3:0] prefetch_layer;
  logic       clock_on;

  // a start comes only from an idle decoder, after a reset or a stop
  dec_ctrl u_ctrl (
    .clk          (clk),
    .rst          (rst),
    .load_done    (load_done),
    .load_slot    (),
    .load_free    (),
    .start        (start),
    .decode_slot  (slot),
    .stop         (stop),
    .unload_free  (unload_free),
    .unload_start (),
    .unload_done  (unload_done),
    .clock_on     (clock_on)
  );

  logic dec_clock;

  clk_gate u_dec_gate (
    .clk     (clk),
    .enable  (clock_on | rst),
    .scan_en (scan_en),
    .gclk    (dec_clock)
  );

  assign flush = stop;

  layer_ctrl u_layer (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .slot              (slot),
    .flush             (flush),
    .column_done       (column_done),
    .column_done_index (column_done_index),
    .write_first       (1'b0),
    .read_enable       (),
    .read_address      (),
    .capture_shift     (),
    .capture_word      (),
    .capture_position  (),
    .update_valid      (),
    .update_word       (),
    .update_shift      (),
    .update_position   (),
    .queue_write_index (),
    .snap_valid        (),
    .snap_group        (),
    .snap_block        (),
    .layer_done        (layer_done),
    .old_load          (old_load),
    .old_clear         (old_clear),
    .prefetch_start    (prefetch_start),
    .prefetch_layer    (prefetch_layer)
  );

  logic [63:0] original_check;
  logic [63:0] mutant_check;

  check_ctrl u_original (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .flush          (flush),
    .prefetch_start (prefetch_start),
    .prefetch_layer (prefetch_layer),
    .layer_done     (layer_done),
    .row_states     (row_states),
    .read_enable    (original_check[0]),
    .read_address   (original_check[8:1]),
    .check_load     (original_check[23:9]),
    .write_enable   (original_check[24]),
    .write_address  (original_check[32:25]),
    .write_data     (original_check[63:33])
  );

  check_ctrl_mutant u_mutant (
    .clk            (clk),
    .rst            (rst),
    .start          (start),
    .flush          (flush),
    .prefetch_start (prefetch_start),
    .prefetch_layer (prefetch_layer),
    .layer_done     (layer_done),
    .row_states     (row_states),
    .read_enable    (mutant_check[0]),
    .read_address   (mutant_check[8:1]),
    .check_load     (mutant_check[23:9]),
    .write_enable   (mutant_check[24]),
    .write_address  (mutant_check[32:25]),
    .write_data     (mutant_check[63:33])
  );

  // each row group's operand gate, driven by its own copy's check_load and
  // closed in reset, as in ldpc_dec
  logic [95:0] original_words;
  logic [95:0] mutant_words;

  for (genvar g = 0; g < 3; g++) begin : g_group
    operand_gate #(
      .WIDTH (32)
    ) u_original (
      .enable (~rst & (|original_check[9 + 5 * g +: 5])),
      .data   (check_word),
      .gated  (original_words[32 * g +: 32])
    );

    operand_gate #(
      .WIDTH (32)
    ) u_mutant (
      .enable (~rst & (|mutant_check[9 + 5 * g +: 5])),
      .data   (check_word),
      .gated  (mutant_words[32 * g +: 32])
    );
  end

  logic [119:0] original_old;
  logic [119:0] mutant_old;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    cn_lane #(
      .LANE (l)
    ) u_original (
      .clk               (dec_clock),
      .rst               (rst),
      .scan_en           (scan_en),
      .check_words       (original_words),
      .check_load        (original_check[23:9]),
      .old_load          (old_load),
      .old_clear         (old_clear),
      .read_word         (2'd0),
      .read_shift        (3'd0),
      .read_position     (3'd0),
      .posterior         (posterior[8*l +: 8]),
      .update_valid      (1'b0),
      .update_word       (2'd0),
      .update_shift      (3'd0),
      .update_position   (3'd0),
      .queue_write_index (5'd0),
      .snap_valid        (1'b0),
      .snap_group        (2'd0),
      .snap_block        (1'b0),
      .write_word        (2'd0),
      .write_shift       (3'd0),
      .write_position    (3'd0),
      .queue_read_index  (5'd0),
      .posterior_new     (),
      .row_state         ()
    );

    cn_lane #(
      .LANE (l)
    ) u_mutant (
      .clk               (dec_clock),
      .rst               (rst),
      .scan_en           (scan_en),
      .check_words       (mutant_words),
      .check_load        (mutant_check[23:9]),
      .old_load          (old_load),
      .old_clear         (old_clear),
      .read_word         (2'd0),
      .read_shift        (3'd0),
      .read_position     (3'd0),
      .posterior         (posterior[8*l +: 8]),
      .update_valid      (1'b0),
      .update_word       (2'd0),
      .update_shift      (3'd0),
      .update_position   (3'd0),
      .queue_write_index (5'd0),
      .snap_valid        (1'b0),
      .snap_group        (2'd0),
      .snap_block        (1'b0),
      .write_word        (2'd0),
      .write_shift       (3'd0),
      .write_position    (3'd0),
      .queue_read_index  (5'd0),
      .posterior_new     (),
      .row_state         ()
    );

    assign original_old[60*l +: 60] = u_original.old_state;
    assign mutant_old[60*l +: 60] = u_mutant.old_state;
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
      assert ({original_check[63:24], original_check[23:10], original_check[8:0]}
              == {mutant_check[63:24], mutant_check[23:10], mutant_check[8:0]});
      assert (original_old == mutant_old);
    end
  end

endmodule
