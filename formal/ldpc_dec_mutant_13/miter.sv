module ldpc_dec_miter (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        llr_valid,
  input logic [47:0] llr_data,
  input logic        llr_last,
  input logic        res_ready,
  input logic [3:0]  cfg_max_iter,
  input logic        scan_en,
  input logic        test_mode,
  input logic [15:0] scan_in
);

  logic [55:0] original_outputs;
  logic [55:0] mutant_outputs;

  ldpc_dec original (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .llr_ready    (original_outputs[0]),
    .res_valid    (original_outputs[1]),
    .res_data     (original_outputs[33:2]),
    .res_last     (original_outputs[34]),
    .res_status   (original_outputs[39:35]),
    .res_ready    (res_ready),
    .cfg_max_iter (cfg_max_iter),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (original_outputs[55:40])
  );

  ldpc_dec_mutant mutant (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .llr_ready    (mutant_outputs[0]),
    .res_valid    (mutant_outputs[1]),
    .res_data     (mutant_outputs[33:2]),
    .res_last     (mutant_outputs[34]),
    .res_status   (mutant_outputs[39:35]),
    .res_ready    (res_ready),
    .cfg_max_iter (cfg_max_iter),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (mutant_outputs[55:40])
  );

  // pins of one memory in one copy: enables, and address and data where used
  function automatic logic [83:0] pins(input logic a_men, input logic a_ren, input logic [7:0] a_addr,
                                       input logic b_men, input logic b_wen, input logic [7:0] b_addr,
                                       input logic [31:0] b_din, input logic [31:0] b_bm);
    logic read;
    logic write;
    read = a_men & a_ren;
    write = b_men & b_wen;
    pins = {read, write, read ? a_addr : 8'd0, write ? b_addr : 8'd0,
            write ? b_din : 32'd0, write ? b_bm : 32'd0};
  endfunction

  logic [83:0] original_post0;
  logic [83:0] mutant_post0;
  logic [83:0] original_post1;
  logic [83:0] mutant_post1;
  logic [83:0] original_check;
  logic [83:0] mutant_check;

  assign original_post0 = pins(original.u_post0.u_mem.A_MEN, original.u_post0.u_mem.A_REN, original.u_post0.u_mem.A_ADDR,
                               original.u_post0.u_mem.B_MEN, original.u_post0.u_mem.B_WEN, original.u_post0.u_mem.B_ADDR,
                               original.u_post0.u_mem.B_DIN, original.u_post0.u_mem.B_BM);
  assign mutant_post0 = pins(mutant.u_post0.u_mem.A_MEN, mutant.u_post0.u_mem.A_REN, mutant.u_post0.u_mem.A_ADDR,
                             mutant.u_post0.u_mem.B_MEN, mutant.u_post0.u_mem.B_WEN, mutant.u_post0.u_mem.B_ADDR,
                             mutant.u_post0.u_mem.B_DIN, mutant.u_post0.u_mem.B_BM);
  assign original_post1 = pins(original.u_post1.u_mem.A_MEN, original.u_post1.u_mem.A_REN, original.u_post1.u_mem.A_ADDR,
                               original.u_post1.u_mem.B_MEN, original.u_post1.u_mem.B_WEN, original.u_post1.u_mem.B_ADDR,
                               original.u_post1.u_mem.B_DIN, original.u_post1.u_mem.B_BM);
  assign mutant_post1 = pins(mutant.u_post1.u_mem.A_MEN, mutant.u_post1.u_mem.A_REN, mutant.u_post1.u_mem.A_ADDR,
                             mutant.u_post1.u_mem.B_MEN, mutant.u_post1.u_mem.B_WEN, mutant.u_post1.u_mem.B_ADDR,
                             mutant.u_post1.u_mem.B_DIN, mutant.u_post1.u_mem.B_BM);
  assign original_check = pins(original.u_check.u_mem.A_MEN, original.u_check.u_mem.A_REN, original.u_check.u_mem.A_ADDR,
                               original.u_check.u_mem.B_MEN, original.u_check.u_mem.B_WEN, original.u_check.u_mem.B_ADDR,
                               original.u_check.u_mem.B_DIN, original.u_check.u_mem.B_BM);
  assign mutant_check = pins(mutant.u_check.u_mem.A_MEN, mutant.u_check.u_mem.A_REN, mutant.u_check.u_mem.A_ADDR,
                             mutant.u_check.u_mem.B_MEN, mutant.u_check.u_mem.B_WEN, mutant.u_check.u_mem.B_ADDR,
                             mutant.u_check.u_mem.B_DIN, mutant.u_check.u_mem.B_BM);

  // both copies start from zeros, as in the sign-off's own proof, and the
  // memories return the same data to both
  always_comb begin
    assume (original.u_post0.u_mem.value == mutant.u_post0.u_mem.value);
    assume (original.u_post1.u_mem.value == mutant.u_post1.u_mem.value);
    assume (original.u_check.u_mem.value == mutant.u_check.u_mem.value);
    assert (original_outputs == mutant_outputs);
    assert (original_post0 == mutant_post0);
    assert (original_post1 == mutant_post1);
    assert (original_check == mutant_check);
  end

  // The copies can differ only in pipeline registers behind the decoder clock,
  // while the decoder is idle and in the first cycles after a start. The
  // invariants below state this and the controller facts that it rests on,
  // and make the proof inductive; they are proved with the rest.
  logic [2:0] since_start = 3'd7;

  always_ff @(posedge clk_core) begin
    if (original.rst) begin
      since_start <= 3'd7;
    end else if (original.start) begin
      since_start <= 3'd1;
    end else if (since_start != 3'd7) begin
      since_start <= since_start + 3'd1;
    end
  end

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DECODE = 2'd1;
  localparam logic [1:0] UNLOAD = 2'd3;

  // Decoder clock edges that both copies have taken since a start. The
  // original's clock stops while the decoder is idle and the mutant's runs,
  // so none count then.
  logic [2:0] refilled;

  assign refilled = (original.u_ctrl.state == IDLE) ? 3'd0 : since_start;

  logic layer_idle;
  logic fetch_idle;
  logic write_idle;
  logic unload_idle;

  assign layer_idle = !original.u_layer.running && !original.u_layer.address_valid
                    && !original.u_layer.address_layer_first
                    && !original.u_layer.memory_valid && !original.u_layer.capture_valid
                    && !original.u_layer.posterior_valid && !original.u_layer.update_valid
                    && !original.u_layer.closed_valid && original.u_layer.next_index == 7'd0;
  assign fetch_idle = !original.u_check_ctrl.fetching && !original.u_check_ctrl.read_enable
                    && !original.u_check_ctrl.fetch_valid_memory && !original.u_check_ctrl.fetch_valid_capture;
  assign write_idle = !original.u_write.active && !original.u_write.message_valid
                    && !original.u_write.posterior_valid && !original.u_write.post_write
                    && !original.u_write.message_iteration_done && !original.u_write.posterior_iteration_done
                    && !original.u_write.shifted_iteration_done && !original.u_stop.closing
                    && !original.u_stop.stop
                    && !original.u_write.message_block_done && !original.u_write.posterior_block_done
                    && !original.u_write.shifted_block_done
                    && !original.u_write.posterior_last_use && !original.u_write.shifted_last_use;
  assign unload_idle = !original.u_unload.reading && !original.u_unload.read_valid
                     && !original.u_unload.memory_valid && !original.u_unload.capture_valid;

`define SAME(path) assert (original.path == mutant.path);

  always_comb begin
    // controller; iteration ends are at least three cycles apart, and the
    // stop rule closes an iteration in the cycle after its end and decides in
    // the next
    assert (!original.u_write.message_iteration_done
            || (original.u_write.word == 2'd1 && original.u_write.position == 3'd0));
    assert (!original.u_write.posterior_iteration_done
            || (original.u_write.word != 2'd2 && !original.u_write.message_iteration_done));
    assert (!original.u_write.shifted_iteration_done
            || (!original.u_write.posterior_iteration_done && !original.u_write.message_iteration_done));
    assert (!original.u_stop.closing
            || (!original.u_write.shifted_iteration_done && !original.u_write.posterior_iteration_done));
    assert (!original.u_stop.stop || (!original.u_stop.closing && !original.u_write.shifted_iteration_done));
    if (original.u_ctrl.state != DECODE) begin
      assert (layer_idle && fetch_idle && write_idle);
    end
    if (original.u_ctrl.state != UNLOAD) begin
      assert (unload_idle);
    end
    assert (!original.u_unload.read_last || (original.u_unload.read_valid && !original.u_unload.reading));
    assert (!original.u_unload.memory_last || (original.u_unload.memory_valid && !original.u_unload.read_valid
                                                && !original.u_unload.reading));
    assert (!original.u_unload.capture_last || (original.u_unload.capture_valid && !original.u_unload.memory_valid
                                                 && !original.u_unload.read_valid && !original.u_unload.reading));

    // first cycles after a start
    if (since_start != 3'd7) begin
      assert (original.u_ctrl.state == DECODE && write_idle && fetch_idle);
      assert (original.u_layer.first_pass && original.u_layer.layer == 4'd0);
      assert (!original.u_layer.layer_end && !original.u_layer.iteration_end);
      assert (original.u_layer.since_last_read == 4'hf);
      assert (!original.u_layer.address_layer_first
              || (original.u_layer.address_first_pass && original.u_layer.address_layer == 4'd0));
      assert (!original.u_layer.closed_valid);
    end
    // the first two blocks of the schedule are in columns 1 and 2
    if (since_start == 3'd1) begin
      assert (original.u_layer.pending == 24'd0);
    end else if (since_start <= 3'd4) begin
      assert (original.u_layer.pending == 24'h2);
    end else if (since_start <= 3'd6) begin
      assert (original.u_layer.pending == 24'h6);
    end
    // reads are issued back to back from the start
    if (since_start <= 3'd3) begin
      assert (original.u_layer.next_index == 7'd1 && original.u_layer.position == 3'd0
              && original.u_layer.word == 2'(since_start - 3'd1));
    end else if (since_start <= 3'd6) begin
      assert (original.u_layer.next_index == 7'd2 && original.u_layer.position == 3'd1
              && original.u_layer.word == 2'(since_start - 3'd4));
    end
    if (since_start <= 3'd5) begin
      assert (!original.u_layer.update_valid);
    end
    if (since_start <= 3'd4) begin
      assert (!original.u_layer.posterior_valid);
    end
    if (since_start <= 3'd3) begin
      assert (!original.u_layer.capture_valid);
    end
    if (since_start <= 3'd2) begin
      assert (!original.u_layer.memory_valid);
    end
    if (since_start <= 3'd1) begin
      assert (!original.u_layer.address_valid);
    end

    // pipeline registers behind the decoder clock
    if (refilled >= 3'd1) begin
      `SAME(post_capture)
      `SAME(check_capture)
    end
    if (refilled >= 3'd2) begin
      `SAME(u_shift_fwd.lanes)
    end
    if (refilled >= 3'd3) begin
      `SAME(u_shift_inv.word)
    end

    // every other register
    `SAME(max_iter)
    `SAME(post_read_address)
    `SAME(post_read_enable)
    `SAME(post_write_address)
    `SAME(post_write_data)
    `SAME(post_write_enable)
    `SAME(rst)
    `SAME(u_check.u_mem.data)
    `SAME(u_check_ctrl.fetch_base)
    `SAME(u_check_ctrl.fetch_valid_capture)
    `SAME(u_check_ctrl.fetch_valid_memory)
    `SAME(u_check_ctrl.fetch_word)
    `SAME(u_check_ctrl.fetch_word_capture)
    `SAME(u_check_ctrl.fetch_word_memory)
    `SAME(u_check_ctrl.fetching)
    `SAME(u_check_ctrl.read_address)
    `SAME(u_check_ctrl.read_enable)
    `SAME(u_check_ctrl.read_word)
    `SAME(u_check_ctrl.store_base)
    `SAME(u_check_ctrl.store_word)
    `SAME(u_check_ctrl.storing)
    `SAME(u_check_ctrl.write_address)
    `SAME(u_check_ctrl.write_data)
    `SAME(u_check_ctrl.write_enable)
    `SAME(u_ctrl.decode_slot)
    `SAME(u_ctrl.full)
    `SAME(u_ctrl.load_slot)
    `SAME(u_ctrl.state)
    `SAME(u_layer.address_first_pass)
    `SAME(u_layer.address_last_block)
    `SAME(u_layer.address_layer)
    `SAME(u_layer.address_layer_first)
    `SAME(u_layer.address_position)
    `SAME(u_layer.address_shift)
    `SAME(u_layer.address_valid)
    `SAME(u_layer.address_word)
    `SAME(u_layer.base)
    `SAME(u_layer.capture_last_block)
    `SAME(u_layer.capture_position)
    `SAME(u_layer.capture_shift)
    `SAME(u_layer.capture_valid)
    `SAME(u_layer.capture_word)
    `SAME(u_layer.closed_last_block)
    `SAME(u_layer.closed_valid)
    `SAME(u_layer.closed_word)
    `SAME(u_layer.column)
    `SAME(u_layer.first_pass)
    `SAME(u_layer.iteration_end)
    `SAME(u_layer.layer)
    `SAME(u_layer.layer_end)
    `SAME(u_layer.memory_last_block)
    `SAME(u_layer.memory_position)
    `SAME(u_layer.memory_shift)
    `SAME(u_layer.memory_valid)
    `SAME(u_layer.memory_word)
    `SAME(u_layer.next_index)
    `SAME(u_layer.pending)
    `SAME(u_layer.position)
    `SAME(u_layer.posterior_last_block)
    `SAME(u_layer.posterior_position)
    `SAME(u_layer.posterior_shift)
    `SAME(u_layer.posterior_valid)
    `SAME(u_layer.posterior_word)
    `SAME(u_layer.queue_write_index)
    `SAME(u_layer.running)
    `SAME(u_layer.shift)
    `SAME(u_layer.since_last_read)
    `SAME(u_layer.update_last_block)
    `SAME(u_layer.update_position)
    `SAME(u_layer.update_shift)
    `SAME(u_layer.update_valid)
    `SAME(u_layer.update_word)
    `SAME(u_layer.word)
    `SAME(u_load.beat)
    `SAME(u_load.closing)
    `SAME(u_load.count)
    `SAME(u_load.data_pin)
    `SAME(u_load.entries)
    `SAME(u_load.head)
    `SAME(u_load.last_pin)
    `SAME(u_load.llr_ready)
    `SAME(u_load.ready_pin)
    `SAME(u_load.tail)
    `SAME(u_load.taken)
    `SAME(u_load.valid_pin)
    `SAME(u_post0.u_mem.data)
    `SAME(u_post1.u_mem.data)
    `SAME(u_stop.closing)
    `SAME(u_stop.converged)
    `SAME(u_stop.count)
    `SAME(u_stop.iterations)
    `SAME(u_stop.limit)
    `SAME(u_stop.rows)
    `SAME(u_stop.stop)
    `SAME(u_unload.base)
    `SAME(u_unload.beat)
    `SAME(u_unload.capture_last)
    `SAME(u_unload.capture_valid)
    `SAME(u_unload.draining)
    `SAME(u_unload.memory_last)
    `SAME(u_unload.memory_valid)
    `SAME(u_unload.read_last)
    `SAME(u_unload.read_valid)
    `SAME(u_unload.reading)
    `SAME(u_unload.res_data)
    `SAME(u_unload.res_last)
    `SAME(u_unload.res_status)
    `SAME(u_unload.res_valid)
    `SAME(u_unload.result)
    `SAME(u_unload.result_converged)
    `SAME(u_unload.result_iterations)
    `SAME(u_unload.skid_data)
    `SAME(u_unload.skid_last)
    `SAME(u_unload.skid_status)
    `SAME(u_unload.skid_valid)
    `SAME(u_unload.word)
    `SAME(u_write.active)
    `SAME(u_write.base)
    `SAME(u_write.column)
    `SAME(u_write.inverse_shift)
    `SAME(u_write.iteration_end)
    `SAME(u_write.last_use)
    `SAME(u_write.layer_end)
    `SAME(u_write.message_address)
    `SAME(u_write.message_block_done)
    `SAME(u_write.message_column)
    `SAME(u_write.message_iteration_done)
    `SAME(u_write.message_last_use)
    `SAME(u_write.message_shift)
    `SAME(u_write.message_valid)
    `SAME(u_write.message_word)
    `SAME(u_write.next_index)
    `SAME(u_write.position)
    `SAME(u_write.post_write)
    `SAME(u_write.post_write_address)
    `SAME(u_write.posterior_address)
    `SAME(u_write.posterior_block_done)
    `SAME(u_write.posterior_column)
    `SAME(u_write.posterior_iteration_done)
    `SAME(u_write.posterior_last_use)
    `SAME(u_write.posterior_valid)
    `SAME(u_write.posterior_word)
    `SAME(u_write.queue_base)
    `SAME(u_write.queue_index)
    `SAME(u_write.shift)
    `SAME(u_write.shifted_block_done)
    `SAME(u_write.shifted_column)
    `SAME(u_write.shifted_iteration_done)
    `SAME(u_write.shifted_last_use)
    `SAME(u_write.shifted_word)
    `SAME(u_write.word)
  end

  for (genvar l = 0; l < 8; l++) begin : g_lane
    always_comb begin
      `SAME(g_lane[l].u_lane.prefetch)
      `SAME(g_lane[l].u_lane.old_state)
      `SAME(g_lane[l].u_lane.running)
      `SAME(g_lane[l].u_lane.queue)
      `SAME(g_lane[l].u_lane.snapshot)
      if (refilled >= 3'd1) begin
        `SAME(g_lane[l].u_lane.old_message)
        `SAME(g_lane[l].u_lane.new_message)
        `SAME(g_lane[l].u_lane.queue_out)
      end
      if (refilled >= 3'd2) begin
        `SAME(g_lane[l].u_lane.posterior_new)
      end
      if (refilled >= 3'd3) begin
        `SAME(g_lane[l].u_lane.q_value)
      end
    end
  end

endmodule
