// One dec_ctrl and one write_ctrl serve both copies of layer_ctrl. The write
// side follows the original's layer_done; since the proof shows that output
// equal in every cycle, the mutant's own write side would act the same.
module decoder_control_miter (
  input logic clk,
  input logic rst,
  input logic load_done,
  input logic stop,
  input logic unload_free,
  input logic unload_done
);

  logic       start;
  logic       decode_slot;
  logic       column_done;
  logic [4:0] column_done_index;

  dec_ctrl u_ctrl (
    .clk          (clk),
    .rst          (rst),
    .load_done    (load_done),
    .load_slot    (),
    .load_free    (),
    .start        (start),
    .decode_slot  (decode_slot),
    .stop         (stop),
    .unload_free  (unload_free),
    .unload_start (),
    .unload_done  (unload_done),
    .clock_on     ()
  );

  logic [42:0] original_outputs;
  logic [42:0] mutant_outputs;

  // write_first feeds only the loop-bound assertion, which is removed here
  layer_ctrl u_original (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .slot              (decode_slot),
    .flush             (stop),
    .column_done       (column_done),
    .column_done_index (column_done_index),
    .write_first       (1'b0),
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
    .snap_block        (original_outputs[42]),
    .layer_done        (original_outputs[34]),
    .old_load          (original_outputs[35]),
    .old_clear         (original_outputs[36]),
    .prefetch_start    (original_outputs[37]),
    .prefetch_layer    (original_outputs[41:38])
  );

  layer_ctrl_mutant u_mutant (
    .clk               (clk),
    .rst               (rst),
    .start             (start),
    .slot              (decode_slot),
    .flush             (stop),
    .column_done       (column_done),
    .column_done_index (column_done_index),
    .write_first       (1'b0),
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
    .snap_block        (mutant_outputs[42]),
    .layer_done        (mutant_outputs[34]),
    .old_load          (mutant_outputs[35]),
    .old_clear         (mutant_outputs[36]),
    .prefetch_start    (mutant_outputs[37]),
    .prefetch_layer    (mutant_outputs[41:38])
  );

  write_ctrl u_write (
    .clk                (clk),
    .rst                (rst),
    .start              (start),
    .slot               (decode_slot),
    .flush              (stop),
    .layer_done         (original_outputs[34]),
    .write_word         (),
    .write_shift        (),
    .write_position     (),
    .queue_read_index   (),
    .inverse_shift      (),
    .post_write         (),
    .post_write_address (),
    .post_write_first   (),
    .column_done        (column_done),
    .column_done_index  (column_done_index),
    .iteration_done     (),
    .final_write        (),
    .final_column       (),
    .final_word         ()
  );

  // The decoder control runs the same schedule after every start until a
  // flush or reset, so its state is a function of the slot and of the cycles
  // since the start. step counts them, looping once the schedule repeats,
  // and schedule_states.svh holds the state for every step, tabulated from
  // one simulation. Asserted with the copies' equality, the table makes the
  // proof inductive; the solver checks every entry.
  `include "schedule_states.svh"

  localparam logic [1:0] DECODE = 2'd1;

  logic [11:0] step = 12'd0;

  always_ff @(posedge clk) begin
    if (rst | stop) begin
      step <= 12'd0;
    end else if (start) begin
      step <= 12'd1;
    end else if (step != 12'd0) begin
      step <= (step == LAST_STEP) ? LOOP_STEP : step + 12'd1;
    end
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
      assert (original_outputs == mutant_outputs);
      assert (`LAYER_REGISTERS(u_original) == `LAYER_REGISTERS(u_mutant));
      assert (step <= LAST_STEP);
      assert ({`LAYER_STATE(u_original), `WRITE_STATE(u_write)} == schedule_state(decode_slot, step));
      assert ((step == 12'd0) || (u_ctrl.state == DECODE));
    end
  end

endmodule
