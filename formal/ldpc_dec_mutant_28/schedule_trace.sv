module schedule_trace (
  input logic clk
);

  logic [11:0] cycle = 12'd0;

  always_ff @(posedge clk) begin
    if (cycle != 12'hfff) begin
      cycle <= cycle + 12'd1;
    end
  end

  logic rst;
  logic start;

  assign rst = cycle < 12'd2;
  assign start = cycle == 12'd4;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic       layer_done;
    logic       column_done;
    logic [4:0] column_done_index;

    layer_ctrl u_layer (
      .clk               (clk),
      .rst               (rst),
      .start             (start),
      .slot              (1'(s)),
      .flush             (1'b0),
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
      .slot               (1'(s)),
      .flush              (1'b0),
      .layer_done         (layer_done),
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
  end

endmodule
