module ldpc_dec #(
  parameter int LANES = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        llr_valid,
  input  logic [47:0] llr_data,
  input  logic        llr_last,
  output logic        llr_ready,

  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_last,
  output logic [4:0]  res_status,
  input  logic        res_ready,

  input  logic [3:0]  cfg_max_iter,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // scan chains are stitched in layout
  assign scan_out = '0;

  // pin registers
  logic       rst;
  logic [3:0] max_iter;

  always_ff @(posedge clk_core) begin
    rst <= ~rst_core_n;
  end

  // A copy of the reset shuts the lanes' closing gates, because their path
  // runs into the decoder loop and would otherwise wait for the whole reset
  // tree.
  logic snap_reset;

  always_ff @(posedge clk_core) begin
    snap_reset <= ~rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      max_iter <= '0;
    end else begin
      max_iter <= cfg_max_iter;
    end
  end

  // codeword control
  logic load_done;
  logic load_slot;
  logic load_free;
  logic start;
  logic decode_slot;
  logic stop;
  logic unload_free;
  logic unload_start;
  logic unload_done;
  logic clock_on;

  dec_ctrl u_ctrl (
    .clk          (clk_core),
    .rst          (rst),
    .load_done    (load_done),
    .load_slot    (load_slot),
    .load_free    (load_free),
    .start        (start),
    .decode_slot  (decode_slot),
    .stop         (stop),
    .unload_free  (unload_free),
    .unload_start (unload_start),
    .unload_done  (unload_done),
    .clock_on     (clock_on)
  );

  logic dec_clock;

  clk_gate u_dec_gate (
    .clk     (clk_core),
    .enable  (clock_on | rst),
    .scan_en (scan_en),
    .gclk    (dec_clock)
  );

  // loader
  logic        load_request;
  logic [7:0]  load_address;
  logic [63:0] load_data;
  logic        load_grant;

  dec_load u_load (
    .clk           (clk_core),
    .rst           (rst),
    .scan_en       (scan_en),
    .llr_valid     (llr_valid),
    .llr_data      (llr_data),
    .llr_last      (llr_last),
    .llr_ready     (llr_ready),
    .load_slot     (load_slot),
    .load_free     (load_free),
    .load_done     (load_done),
    .write_request (load_request),
    .write_address (load_address),
    .write_data    (load_data),
    .write_grant   (load_grant)
  );

  // posterior memories
  logic        post_read_enable;
  logic [7:0]  post_read_address;
  logic [63:0] post_dout;
  logic [63:0] post_capture;
  logic        post_write_enable;
  logic [7:0]  post_write_address;
  logic [63:0] post_write_data;
  logic        post_write_first;

  sram_2p_256x32 u_post0 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rd_en     (post_read_enable),
    .rd_addr   (post_read_address),
    .rd_data   (post_dout[31:0]),
    .wr_en     (post_write_enable),
    .wr_addr   (post_write_address),
    .wr_data   (post_write_data[31:0]),
    .wr_mask   (32'hffff_ffff)
  );

  sram_2p_256x32 u_post1 (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rd_en     (post_read_enable),
    .rd_addr   (post_read_address),
    .rd_data   (post_dout[63:32]),
    .wr_en     (post_write_enable),
    .wr_addr   (post_write_address),
    .wr_data   (post_write_data[63:32]),
    .wr_mask   (32'hffff_ffff)
  );

  // read capture: DOUT arrives late in the cycle, so nothing sits before these
  always_ff @(posedge dec_clock) begin
    post_capture <= post_dout;
  end

  // check row states
  logic        check_read_enable;
  logic [7:0]  check_read_address;
  logic [31:0] check_dout;
  logic [31:0] check_capture;
  logic        check_write_enable;
  logic [7:0]  check_write_address;
  logic [31:0] check_write_data;
  logic [14:0] check_load;

  sram_2p_256x32 u_check (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rd_en     (check_read_enable),
    .rd_addr   (check_read_address),
    .rd_data   (check_dout),
    .wr_en     (check_write_enable),
    .wr_addr   (check_write_address),
    .wr_data   (check_write_data),
    .wr_mask   (32'hffff_ffff)
  );

  always_ff @(posedge dec_clock) begin
    check_capture <= check_dout;
  end

  // each row group's prefetch registers see the captured word only while
  // that group loads, so the others' inputs rest
  logic [95:0] check_words;

  for (genvar g = 0; g < 3; g++) begin : g_check_gate
    operand_gate #(
      .WIDTH (32)
    ) u_gate (
      .enable (~rst & (|check_load[5 * g +: 5])),
      .data   (check_capture),
      .gated  (check_words[32 * g +: 32])
    );
  end

  // read side
  logic       layer_read_enable;
  logic [7:0] layer_read_address;
  logic [2:0] capture_shift;
  logic [1:0] capture_word;
  logic [2:0] capture_position;
  logic       update_valid;
  logic [1:0] update_word;
  logic [2:0] update_shift;
  logic [2:0] update_position;
  logic [4:0] queue_write_index;
  logic       snap_valid;
  logic [1:0] snap_group;
  logic       snap_block;
  logic       layer_done;
  logic       old_load;
  logic       old_clear;
  logic       prefetch_start;
  logic [3:0] prefetch_layer;
  logic       column_done;
  logic [4:0] column_done_index;

  layer_ctrl u_layer (
    .clk               (clk_core),
    .rst               (rst),
    .start             (start),
    .slot              (decode_slot),
    .flush             (stop),
    .column_done       (column_done),
    .column_done_index (column_done_index),
    .write_first       (post_write_enable & post_write_first),
    .read_enable       (layer_read_enable),
    .read_address      (layer_read_address),
    .capture_shift     (capture_shift),
    .capture_word      (capture_word),
    .capture_position  (capture_position),
    .update_valid      (update_valid),
    .update_word       (update_word),
    .update_shift      (update_shift),
    .update_position   (update_position),
    .queue_write_index (queue_write_index),
    .snap_valid        (snap_valid),
    .snap_group        (snap_group),
    .snap_block        (snap_block),
    .layer_done        (layer_done),
    .old_load          (old_load),
    .old_clear         (old_clear),
    .prefetch_start    (prefetch_start),
    .prefetch_layer    (prefetch_layer)
  );

  // write side
  logic [1:0] write_word;
  logic [2:0] write_shift;
  logic [2:0] write_position;
  logic [4:0] queue_read_index;
  logic [2:0] inverse_shift;
  logic       decoder_write;
  logic [7:0] decoder_write_address;
  logic       decoder_write_first;
  logic       iteration_done;
  logic       final_write;
  logic [4:0] final_column;
  logic [1:0] final_word;

  write_ctrl u_write (
    .clk                (clk_core),
    .rst                (rst),
    .start              (start),
    .slot               (decode_slot),
    .flush              (stop),
    .layer_done         (layer_done),
    .write_word         (write_word),
    .write_shift        (write_shift),
    .write_position     (write_position),
    .queue_read_index   (queue_read_index),
    .inverse_shift      (inverse_shift),
    .post_write         (decoder_write),
    .post_write_address (decoder_write_address),
    .post_write_first   (decoder_write_first),
    .column_done        (column_done),
    .column_done_index  (column_done_index),
    .iteration_done     (iteration_done),
    .final_write        (final_write),
    .final_column       (final_column),
    .final_word         (final_word)
  );

  // row state prefetch and write back
  logic [60*LANES-1:0] row_states;

  check_ctrl #(
    .LANES (LANES)
  ) u_check_ctrl (
    .clk            (clk_core),
    .rst            (rst),
    .start          (start),
    .flush          (stop),
    .prefetch_start (prefetch_start),
    .prefetch_layer (prefetch_layer),
    .layer_done     (layer_done),
    .row_states     (row_states),
    .read_enable    (check_read_enable),
    .read_address   (check_read_address),
    .check_load     (check_load),
    .write_enable   (check_write_enable),
    .write_address  (check_write_address),
    .write_data     (check_write_data)
  );

  // lanes and shifters
  logic [8*LANES-1:0] lane_posterior;
  logic [8*LANES-1:0] lane_posterior_new;
  logic [63:0]        shifted_word;

  shift_fwd u_shift_fwd (
    .clk   (dec_clock),
    .rst   (rst),
    .shift (capture_shift),
    .word  (post_capture),
    .lanes (lane_posterior)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cn_lane #(
      .LANE (l)
    ) u_lane (
      .clk               (dec_clock),
      .rst               (rst),
      .scan_en           (scan_en),
      .check_words       (check_words),
      .check_load        (check_load),
      .old_load          (old_load),
      .old_clear         (old_clear),
      .read_word         (capture_word),
      .read_shift        (capture_shift),
      .read_position     (capture_position),
      .posterior         (lane_posterior[8*l +: 8]),
      .update_valid      (update_valid),
      .update_word       (update_word),
      .update_shift      (update_shift),
      .update_position   (update_position),
      .queue_write_index (queue_write_index),
      .snap_valid        (snap_valid),
      .snap_group        (snap_group),
      .snap_block        (snap_block),
      .snap_reset        (snap_reset),
      .write_word        (write_word),
      .write_shift       (write_shift),
      .write_position    (write_position),
      .queue_read_index  (queue_read_index),
      .posterior_new     (lane_posterior_new[8*l +: 8]),
      .row_state         (row_states[60*l +: 60])
    );
  end

  shift_inv u_shift_inv (
    .clk   (dec_clock),
    .rst   (rst),
    .shift (inverse_shift),
    .lanes (lane_posterior_new),
    .word  (shifted_word)
  );

  // write drive: the decoder has the write port first, the loader takes the rest
  assign load_grant = load_request & ~decoder_write;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      post_write_enable <= 1'b0;
      post_write_address <= '0;
      post_write_data <= '0;
      post_write_first <= 1'b0;
    end else begin
      post_write_enable <= decoder_write | load_request;
      post_write_address <= decoder_write ? decoder_write_address : load_address;
      post_write_data <= decoder_write ? shifted_word : load_data;
      post_write_first <= decoder_write & decoder_write_first;
    end
  end

  // stop rule
  logic       converged;
  logic [3:0] iterations;
  logic [7:0] final_signs;

  for (genvar j = 0; j < 8; j++) begin : g_final_sign
    assign final_signs[j] = shifted_word[8 * j + 7];
  end

  stop_check u_stop (
    .clk              (clk_core),
    .rst              (rst),
    .scan_en          (scan_en),
    .start            (start),
    .max_iter         (max_iter),
    .final_write      (final_write),
    .final_column     (final_column),
    .final_word       (final_word),
    .final_signs      (final_signs),
    .iteration_done   (iteration_done),
    .stop             (stop),
    .converged        (converged),
    .iterations       (iterations)
  );

  // unloader and result link
  logic       unload_read_enable;
  logic [7:0] unload_read_address;
  logic [7:0] decisions;

  for (genvar j = 0; j < 8; j++) begin : g_decision
    assign decisions[j] = post_capture[8 * j + 7];
  end

  dec_unload u_unload (
    .clk          (clk_core),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (unload_start),
    .slot         (decode_slot),
    .converged    (converged),
    .iterations   (iterations),
    .free         (unload_free),
    .done         (unload_done),
    .read_enable  (unload_read_enable),
    .read_address (unload_read_address),
    .decisions    (decisions),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_status   (res_status),
    .res_ready    (res_ready)
  );

  always_ff @(posedge clk_core) begin
    if (rst) begin
      post_read_enable <= 1'b0;
      post_read_address <= '0;
    end else begin
      post_read_enable <= layer_read_enable | unload_read_enable;
      post_read_address <= layer_read_address | unload_read_address;
    end
  end

endmodule
