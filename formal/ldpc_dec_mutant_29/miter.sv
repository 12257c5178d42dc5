module layer_ctrl_miter (
  input logic       clk,
  input logic       rst,
  input logic       start,
  input logic       slot,
  input logic       flush,
  input logic       column_done,
  input logic [4:0] column_done_index,
  input logic       write_first
);

  logic [41:0] original_outputs;
  logic [41:0] mutant_outputs;
  logic        original_snap_block;
  logic        mutant_snap_block;

  layer_ctrl original (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .slot              (slot),
    .flush             (flush),
    .column_done       (column_done),
    .column_done_index (column_done_index),
    .write_first       (write_first),
    .read_enable       (original_outputs[0]),
    .read_address      (original_outputs[8:1]),
    .capture_shift     (original_outputs[11:9]),
    .capture_word      (original_outputs[13:12]),
    .capture_position  (original_outputs[16:14]),
    .update_valid      (original_outputs[17]),
    .update_word       (original_outputs[19:18]),
    .update_shift      (original_outputs[22:20]),
    .update_position   (original_outputs[25:23]),
    .queue_write_index (original_outputs[30:26]),
    .snap_valid        (original_outputs[31]),
    .snap_group        (original_outputs[33:32]),
    .snap_block        (original_snap_block),
    .layer_done        (original_outputs[34]),
    .old_load          (original_outputs[35]),
    .old_clear         (original_outputs[36]),
    .prefetch_start    (original_outputs[37]),
    .prefetch_layer    (original_outputs[41:38])
  );

  layer_ctrl_mutant mutant (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .slot              (slot),
    .flush             (flush),
    .column_done       (column_done),
    .column_done_index (column_done_index),
    .write_first       (write_first),
    .read_enable       (mutant_outputs[0]),
    .read_address      (mutant_outputs[8:1]),
    .capture_shift     (mutant_outputs[11:9]),
    .capture_word      (mutant_outputs[13:12]),
    .capture_position  (mutant_outputs[16:14]),
    .update_valid      (mutant_outputs[17]),
    .update_word       (mutant_outputs[19:18]),
    .update_shift      (mutant_outputs[22:20]),
    .update_position   (mutant_outputs[25:23]),
    .queue_write_index (mutant_outputs[30:26]),
    .snap_valid        (mutant_outputs[31]),
    .snap_group        (mutant_outputs[33:32]),
    .snap_block        (mutant_snap_block),
    .layer_done        (mutant_outputs[34]),
    .old_load          (mutant_outputs[35]),
    .old_clear         (mutant_outputs[36]),
    .prefetch_start    (mutant_outputs[37]),
    .prefetch_layer    (mutant_outputs[41:38])
  );

  // both copies start in any state and are reset in the first cycle
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always_comb begin
    if (!checking) begin
      assume (rst);
    end else begin
      assert (original_outputs == mutant_outputs);
      // snap_block only opens the lanes' snapshot inputs, loaded under snap_valid
      if (original_outputs[31]) begin
        assert (original_snap_block == mutant_snap_block);
      end
    end
  end

endmodule
