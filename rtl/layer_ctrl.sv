module layer_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       slot,
  input  logic       flush,

  input  logic       column_done,
  input  logic [4:0] column_done_index,
  input  logic       write_first,

  output logic       read_enable,
  output logic [7:0] read_address,

  output logic [2:0] capture_shift,
  output logic [1:0] capture_word,
  output logic [2:0] capture_position,

  output logic       update_valid,
  output logic [1:0] update_word,
  output logic [2:0] update_shift,
  output logic [2:0] update_position,
  output logic [4:0] queue_write_index,

  output logic       snap_valid,
  output logic [1:0] snap_group,
  output logic       snap_block,
  output logic       layer_done,

  output logic       old_load,
  output logic       old_clear,
  output logic       prefetch_start,
  output logic [3:0] prefetch_layer
);

  localparam logic [6:0] LAST_ENTRY = 7'd75;
  localparam logic [3:0] LAST_LAYER = 4'd11;
  localparam logic [3:0] READ_GAP = 4'd9;
  localparam logic [4:0] QUEUE_LAST = 5'd20;

  logic [4:0] rom_column;
  logic [4:0] rom_shift;
  logic       rom_layer_end;
  logic       rom_iteration_end;
  logic [6:0] next_index;

  sched_rom u_rom (
    .index         (next_index),
    .column        (rom_column),
    .shift         (rom_shift),
    .layer_end     (rom_layer_end),
    .iteration_end (rom_iteration_end),
    .last_use      ()
  );

  // current block
  logic       running;
  logic [4:0] column;
  logic [4:0] shift;
  logic       layer_end;
  logic       iteration_end;
  logic [7:0] base;
  logic [1:0] word;
  logic [2:0] position;
  logic [3:0] layer;
  logic       first_pass;
  logic [3:0] since_last_read;
  logic [23:0] pending;

  logic       layer_first;
  logic       issue;
  logic       advance;
  logic [1:0] word_offset;
  logic [7:0] rom_base;

  assign layer_first = (position == 3'd0) & (word == 2'd0);
  assign issue = running & ~flush
               & ~((word == 2'd0) & (|(pending & (24'd1 << column))))
               & ~(layer_first & (since_last_read < READ_GAP));
  assign advance = issue & (word == 2'd2);
  assign rom_base = (slot ? 8'd72 : 8'd0) + {1'b0, rom_column, 2'b00} - {3'd0, rom_column};

  always_comb begin
    case ({shift[4:3], word})
      4'b00_00: word_offset = 2'd0;
      4'b00_01: word_offset = 2'd1;
      4'b00_10: word_offset = 2'd2;
      4'b01_00: word_offset = 2'd1;
      4'b01_01: word_offset = 2'd2;
      4'b01_10: word_offset = 2'd0;
      4'b10_00: word_offset = 2'd2;
      4'b10_01: word_offset = 2'd0;
      4'b10_10: word_offset = 2'd1;
      default:  word_offset = 2'd0;
    endcase
  end

  assign read_enable = issue;
  assign read_address = issue ? base + {6'd0, word_offset} : 8'd0;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      running <= 1'b0;
      next_index <= '0;
      column <= '0;
      shift <= '0;
      layer_end <= 1'b0;
      iteration_end <= 1'b0;
      base <= '0;
      word <= '0;
      position <= '0;
      layer <= '0;
      first_pass <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      next_index <= 7'd1;
      column <= rom_column;
      shift <= rom_shift;
      layer_end <= rom_layer_end;
      iteration_end <= rom_iteration_end;
      base <= rom_base;
      word <= '0;
      position <= '0;
      layer <= '0;
      first_pass <= 1'b1;
    end else if (issue) begin
      word <= (word == 2'd2) ? 2'd0 : word + 2'd1;
      if (advance) begin
        next_index <= (next_index == LAST_ENTRY) ? 7'd0 : next_index + 7'd1;
        column <= rom_column;
        shift <= rom_shift;
        layer_end <= rom_layer_end;
        iteration_end <= rom_iteration_end;
        base <= rom_base;
        position <= layer_end ? 3'd0 : position + 3'd1;
        if (layer_end) begin
          layer <= (layer == LAST_LAYER) ? 4'd0 : layer + 4'd1;
        end
        if (iteration_end) begin
          first_pass <= 1'b0;
        end
      end
    end
  end

  // column scoreboard
  always_ff @(posedge clk) begin
    if (rst | flush | start) begin
      pending <= '0;
    end else begin
      for (int c = 0; c < 24; c++) begin
        if (issue & (word == 2'd0) & (column == 5'(c))) begin
          pending[c] <= 1'b1;
        end else if (column_done & (column_done_index == 5'(c))) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  // read pipeline tags: address, memory, capture, posterior, Q, update
  logic       address_valid;
  logic [1:0] address_word;
  logic [2:0] address_shift;
  logic [2:0] address_position;
  logic       address_last_block;
  logic       address_layer_first;
  logic       address_first_pass;
  logic [3:0] address_layer;

  logic       memory_valid;
  logic [1:0] memory_word;
  logic [2:0] memory_shift;
  logic [2:0] memory_position;
  logic       memory_last_block;

  logic       capture_valid;
  logic       capture_last_block;

  logic       posterior_valid;
  logic [1:0] posterior_word;
  logic [2:0] posterior_shift;
  logic [2:0] posterior_position;
  logic       posterior_last_block;

  logic       update_last_block;

  logic       closed_valid;
  logic [1:0] closed_word;
  logic       closed_last_block;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      address_valid <= 1'b0;
      address_word <= '0;
      address_shift <= '0;
      address_position <= '0;
      address_last_block <= 1'b0;
      address_layer_first <= 1'b0;
      address_first_pass <= 1'b0;
      address_layer <= '0;
      memory_valid <= 1'b0;
      memory_word <= '0;
      memory_shift <= '0;
      memory_position <= '0;
      memory_last_block <= 1'b0;
      capture_valid <= 1'b0;
      capture_word <= '0;
      capture_shift <= '0;
      capture_position <= '0;
      capture_last_block <= 1'b0;
      posterior_valid <= 1'b0;
      posterior_word <= '0;
      posterior_shift <= '0;
      posterior_position <= '0;
      posterior_last_block <= 1'b0;
      update_valid <= 1'b0;
      update_word <= '0;
      update_shift <= '0;
      update_position <= '0;
      update_last_block <= 1'b0;
      closed_valid <= 1'b0;
      closed_word <= '0;
      closed_last_block <= 1'b0;
    end else begin
      address_valid <= issue;
      address_word <= word;
      address_shift <= shift[2:0];
      address_position <= position;
      address_last_block <= layer_end;
      address_layer_first <= issue & layer_first;
      address_first_pass <= first_pass;
      address_layer <= layer;
      memory_valid <= address_valid;
      memory_word <= address_word;
      memory_shift <= address_shift;
      memory_position <= address_position;
      memory_last_block <= address_last_block;
      capture_valid <= memory_valid;
      capture_word <= memory_word;
      capture_shift <= memory_shift;
      capture_position <= memory_position;
      capture_last_block <= memory_last_block;
      posterior_valid <= capture_valid;
      posterior_word <= capture_word;
      posterior_shift <= capture_shift;
      posterior_position <= capture_position;
      posterior_last_block <= capture_last_block;
      update_valid <= posterior_valid;
      update_word <= posterior_word;
      update_shift <= posterior_shift;
      update_position <= posterior_position;
      update_last_block <= posterior_last_block;
      closed_valid <= update_valid;
      closed_word <= update_word;
      closed_last_block <= update_last_block;
    end
  end

  // Q buffer write pointer, in step with the update stage
  always_ff @(posedge clk) begin
    if (rst | flush | start) begin
      queue_write_index <= '0;
    end else if (update_valid) begin
      queue_write_index <= (queue_write_index == QUEUE_LAST) ? 5'd0 : queue_write_index + 5'd1;
    end
  end

  // the last block of every layer has a shift that is a multiple of 8, so its
  // word k closes row group k in every lane
  assign snap_valid = closed_valid & closed_last_block;
  assign snap_group = closed_word;
  assign snap_block = closed_last_block;
  assign layer_done = snap_valid & (closed_word == 2'd2);

  // row states: zero in the first iteration, else the prefetched ones
  assign old_load = address_layer_first & ~address_first_pass;
  assign old_clear = address_layer_first & address_first_pass;
  assign prefetch_start = address_layer_first & ~(address_first_pass & (address_layer != LAST_LAYER));
  assign prefetch_layer = (address_layer == LAST_LAYER) ? 4'd0 : address_layer + 4'd1;

  // counts from the issue of a layer's last read, one cycle before the SRAM
  // samples it, so in any cycle it equals the edges from that read to the next
  // SRAM edge
  always_ff @(posedge clk) begin
    if (rst | flush | start) begin
      since_last_read <= 4'hf;
    end else if (advance & layer_end) begin
      since_last_read <= 4'd0;
    end else if (since_last_read != 4'hf) begin
      since_last_read <= since_last_read + 4'd1;
    end
  end

  // The bound is checked only once a reset has been seen: from a random
  // power-up state the counter and the write flag are arbitrary until then.
  // The flag starts at zero and feeds nothing but the assertion.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && write_first) begin
      assert (since_last_read <= 4'd9);
    end
  end

endmodule
