// One layer_ctrl and one write_ctrl serve both copies of stop_check, flushed
// by the original's stop; since the proof shows stop equal in every cycle,
// the mutant's own read and write sides would act the same.
module stop_miter (
  input logic       clk,
  input logic       rst,
  input logic       start,
  input logic       slot,
  input logic [3:0] max_iter,
  input logic       parity_failed,
  input logic       decision_changed
);

  logic       layer_done;
  logic       column_done;
  logic [4:0] column_done_index;
  logic       iteration_done;
  logic [5:0] original_outputs;
  logic [5:0] mutant_outputs;

  layer_ctrl u_layer (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .slot              (slot),
    .flush             (original_outputs[0]),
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
    .old_load          (),
    .old_clear         (),
    .prefetch_start    (),
    .prefetch_layer    ()
  );

  write_ctrl u_write (
    .clk                (clk),
    .rst                (rst),
    .start              (start),
    .slot               (slot),
    .flush              (original_outputs[0]),
    .layer_done         (layer_done),
    .write_word         (),
    .write_shift        (),
    .write_position     (),
    .queue_read_index   (),
    .flip_valid         (),
    .inverse_shift      (),
    .post_write         (),
    .post_write_address (),
    .post_write_first   (),
    .column_done        (column_done),
    .column_done_index  (column_done_index),
    .iteration_done     (iteration_done)
  );

  stop_check u_original (
    .clk              (clk),
    .rst              (rst),
    .start            (start),
    .max_iter         (max_iter),
    .parity_failed    (parity_failed),
    .decision_changed (decision_changed),
    .iteration_done   (iteration_done),
    .stop             (original_outputs[0]),
    .converged        (original_outputs[1]),
    .iterations       (original_outputs[5:2])
  );

  stop_check_mutant u_mutant (
    .clk              (clk),
    .rst              (rst),
    .start            (start),
    .max_iter         (max_iter),
    .parity_failed    (parity_failed),
    .decision_changed (decision_changed),
    .iteration_done   (iteration_done),
    .stop             (mutant_outputs[0]),
    .converged        (mutant_outputs[1]),
    .iterations       (mutant_outputs[5:2])
  );

  // both copies start in any state and are reset in the first cycle
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  // The flags differ only between a reset and the next start, while the read
  // and write sides are idle. Stating that makes the proof inductive.
  logic idle;

  assign idle = !u_layer.running && !u_layer.address_valid && !u_layer.memory_valid
              && !u_layer.capture_valid && !u_layer.posterior_valid && !u_layer.update_valid
              && !u_layer.closed_valid && !u_write.active && !u_write.message_valid
              && !u_write.message_iteration_done && !u_write.posterior_iteration_done
              && !u_write.shifted_iteration_done && !original_outputs[0];

  always_comb begin
    if (!checking) begin
      assume (rst);
    end else begin
      assert (original_outputs == mutant_outputs);
      assert ({u_original.limit, u_original.count, u_original.changed}
              == {u_mutant.limit, u_mutant.count, u_mutant.changed});
      assert (u_original.failed == u_mutant.failed || idle);
    end
  end

endmodule
