module cn_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [95:0] check_words,
  input  logic [14:0] check_load,
  input  logic        old_load,
  input  logic        old_clear,

  input  logic [1:0]  read_word,
  input  logic [2:0]  read_shift,
  input  logic [2:0]  read_position,
  input  logic [7:0]  posterior,

  input  logic        update_valid,
  input  logic [1:0]  update_word,
  input  logic [2:0]  update_shift,
  input  logic [2:0]  update_position,
  input  logic [4:0]  queue_write_index,

  input  logic        snap_valid,
  input  logic [1:0]  snap_group,
  input  logic        snap_block,
  input  logic        snap_reset,

  input  logic [1:0]  write_word,
  input  logic [2:0]  write_shift,
  input  logic [2:0]  write_position,
  input  logic [4:0]  queue_read_index,
  output logic [7:0]  posterior_new,

  output logic [59:0] row_state
);

  localparam int QUEUE_DEPTH = 21;
  localparam logic [4:0] LIMIT = 5'd31;

  // row state: first minimum 4:0, second minimum 9:5, index 12:10, signs 19:13

  // the lane serves row 8g + LANE of group g; a word with shift remainder r
  // hands it posterior (LANE + r) mod 8, which belongs to the word's own group
  // when LANE + r < 8 and to the group before it otherwise
  function automatic logic [1:0] row_group(input logic [1:0] word, input logic [2:0] shift);
    if ({1'b0, shift} <= 4'(7 - LANE)) begin
      row_group = word;
    end else if (word == 2'd0) begin
      row_group = 2'd2;
    end else begin
      row_group = word - 2'd1;
    end
  endfunction

  function automatic logic signed [5:0] message(input logic [19:0] state, input logic [2:0] position);
    logic [4:0] magnitude;
    logic [7:0] signs;
    logic       sign;
    magnitude = (state[12:10] == position) ? state[9:5] : state[4:0];
    signs = {1'b0, state[19:13]};
    sign = (^signs) ^ signs[position];
    message = sign ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  function automatic logic [19:0] group_state(input logic [59:0] states, input logic [1:0] group);
    case (group)
      2'd1: group_state = states[39:20];
      2'd2: group_state = states[59:40];
      default: group_state = states[19:0];
    endcase
  endfunction

  function automatic logic [7:0] saturate(input logic signed [8:0] value);
    if (value > 9'sd127) begin
      saturate = 8'h7f;
    end else if (value < -9'sd127) begin
      saturate = 8'h81;
    end else begin
      saturate = value[7:0];
    end
  endfunction

  logic [59:0]       running;
  logic [59:0]       snapshot;
  logic [59:0]       old_state;
  logic [59:0]       prefetch;
  logic [7:0]        queue [QUEUE_DEPTH];
  logic signed [5:0] old_message;
  logic [7:0]        q_value;
  logic signed [5:0] new_message;
  logic [7:0]        queue_out;

  // bank clocks: each bank's own enables stay, so its registers load as
  // before, and the bank gates stop the clock of its gates in between
  logic prefetch_clock;
  logic update_clock;
  logic snap_clock;

  clk_gate u_prefetch_gate (
    .clk     (clk),
    .enable  ((|check_load) | rst),
    .scan_en (scan_en),
    .gclk    (prefetch_clock)
  );

  clk_gate u_update_gate (
    .clk     (clk),
    .enable  (update_valid | rst),
    .scan_en (scan_en),
    .gclk    (update_clock)
  );

  clk_gate u_snap_gate (
    .clk     (clk),
    .enable  (snap_valid | rst),
    .scan_en (scan_en),
    .gclk    (snap_clock)
  );

  // prefetch of the next layer's row states
  // check_words are held low in reset, so a reset loads zeros through the
  // data path and the registers need no reset term of their own
  always_ff @(posedge prefetch_clock) begin
    for (int g = 0; g < 3; g++) begin
      for (int i = 0; i < 20; i++) begin
        if (rst | check_load[5 * g + (20 * LANE + i) / 32]) begin
          prefetch[20 * g + i] <= check_words[32 * g + (20 * LANE + i) % 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | old_clear) begin
      old_state <= '0;
    end else if (old_load) begin
      old_state <= prefetch;
    end
  end

  // old message
  logic [1:0] read_group;

  assign read_group = row_group(read_word, read_shift);

  always_ff @(posedge clk) begin
    if (rst) begin
      old_message <= '0;
    end else begin
      old_message <= message(group_state(old_state, read_group), read_position);
    end
  end

  // subtract
  logic signed [8:0] difference;

  assign difference = $signed({posterior[7], posterior}) - $signed({{3{old_message[5]}}, old_message});

  always_ff @(posedge clk) begin
    if (rst) begin
      q_value <= '0;
    end else begin
      q_value <= saturate(difference);
    end
  end

  // running minimum
  logic [1:0]  update_group;
  logic [19:0] current;
  logic [7:0]  absolute;
  logic [4:0]  magnitude;
  logic [19:0] updated;

  assign update_group = row_group(update_word, update_shift);
  assign current = (update_position == 3'd0) ? {10'd0, LIMIT, LIMIT} : group_state(running, update_group);
  assign absolute = q_value[7] ? -q_value : q_value;
  assign magnitude = (absolute > 8'd31) ? LIMIT : absolute[4:0];

  always_comb begin
    updated = current;
    updated[19:13] = current[19:13] | (7'(q_value[7]) << update_position);
    if (magnitude < current[4:0]) begin
      updated[4:0] = magnitude;
      updated[9:5] = current[4:0];
      updated[12:10] = update_position;
    end else if (magnitude < current[9:5]) begin
      updated[9:5] = magnitude;
    end
  end

  always_ff @(posedge update_clock) begin
    if (rst) begin
      running <= '0;
    end else if (update_valid) begin
      for (int g = 0; g < 3; g++) begin
        if (update_group == 2'(g)) begin
          running[20 * g +: 20] <= updated;
        end
      end
    end
  end

  // Q buffer, written in groups of three entries; a group's data stay low
  // while another group is written, so the other entries' inputs rest
  localparam int QUEUE_GROUPS = QUEUE_DEPTH / 3;

  logic [7:0] queue_data [QUEUE_GROUPS];

  for (genvar k = 0; k < QUEUE_GROUPS; k++) begin : g_queue_gate
    operand_gate #(
      .WIDTH (8)
    ) u_gate (
      .enable (~rst & update_valid & (queue_write_index >= 5'(3 * k)) & (queue_write_index < 5'(3 * k + 3))),
      .data   (q_value),
      .gated  (queue_data[k])
    );
  end

  // the group gates are closed in reset, so a reset loads zeros
  always_ff @(posedge update_clock) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (rst | (update_valid & (queue_write_index == 5'(i)))) begin
        queue[i] <= queue_data[i / 3];
      end
    end
  end

  // scaled snapshot of a closed row group
  logic [19:0] closing;
  logic [4:0]  first_scaled;
  logic [4:0]  second_scaled;

  // closing stays low outside a layer's last block, so the snapshot inputs
  // rest
  operand_gate #(
    .WIDTH (20)
  ) u_closing_gate (
    .enable (~snap_reset & snap_block),
    .data   (group_state(running, snap_group)),
    .gated  (closing)
  );

  cn_scale u_scale_first (
    .magnitude (closing[4:0]),
    .scaled    (first_scaled)
  );

  cn_scale u_scale_second (
    .magnitude (closing[9:5]),
    .scaled    (second_scaled)
  );

  // closing is held low in reset and both scalings map zero to zero, so a
  // reset loads zeros into every group
  always_ff @(posedge snap_clock) begin
    for (int g = 0; g < 3; g++) begin
      if (rst | (snap_valid & (snap_group == 2'(g)))) begin
        snapshot[20 * g +: 20] <= {closing[19:10], second_scaled, first_scaled};
      end
    end
  end

  assign row_state = snapshot;

  // new message and queued Q
  logic [1:0] write_group;
  logic [7:0] queue_entry;

  assign write_group = row_group(write_word, write_shift);

  always_comb begin
    queue_entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_read_index == 5'(i)) begin
        queue_entry = queue[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      new_message <= '0;
      queue_out <= '0;
    end else begin
      new_message <= message(group_state(snapshot, write_group), write_position);
      queue_out <= queue_entry;
    end
  end

  // updated posterior
  logic signed [8:0] sum;

  assign sum = $signed({queue_out[7], queue_out}) + $signed({{3{new_message[5]}}, new_message});

  always_ff @(posedge clk) begin
    if (rst) begin
      posterior_new <= '0;
    end else begin
      posterior_new <= saturate(sum);
    end
  end

endmodule
