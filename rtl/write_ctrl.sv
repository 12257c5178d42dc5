module write_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic       slot,
  input  logic       flush,
  input  logic       layer_done,

  output logic [1:0] write_word,
  output logic [2:0] write_shift,
  output logic [2:0] write_position,
  output logic [4:0] queue_read_index,

  output logic [2:0] inverse_shift,

  output logic       post_write,
  output logic [7:0] post_write_address,
  output logic       post_write_first,
  output logic       column_done,
  output logic [4:0] column_done_index,
  output logic       iteration_done,

  output logic       final_write,
  output logic [4:0] final_column,
  output logic [1:0] final_word
);

  localparam logic [6:0] LAST_ENTRY = 7'd75;
  localparam int QUEUE_DEPTH = 21;

  logic [4:0] rom_column;
  logic [4:0] rom_shift;
  logic       rom_layer_end;
  logic       rom_iteration_end;
  logic       rom_last_use;
  logic [6:0] next_index;

  sched_rom u_rom (
    .index         (next_index),
    .column        (rom_column),
    .shift         (rom_shift),
    .layer_end     (rom_layer_end),
    .iteration_end (rom_iteration_end),
    .last_use      (rom_last_use)
  );

  function automatic logic [4:0] queue_wrap(input logic [5:0] index);
    queue_wrap = (index >= 6'(QUEUE_DEPTH)) ? 5'(index - 6'(QUEUE_DEPTH)) : index[4:0];
  endfunction

  // current block and word
  logic       active;
  logic [4:0] column;
  logic [4:0] shift;
  logic       layer_end;
  logic       iteration_end;
  logic       last_use;
  logic [7:0] base;
  logic [1:0] word;
  logic [2:0] position;
  logic [4:0] queue_base;
  logic [4:0] queue_index;

  logic       issue;
  logic       advance;
  logic [1:0] word_offset;
  logic [7:0] rom_base;
  logic [1:0] next_word;
  logic [2:0] next_position;
  logic [4:0] next_queue_base;

  assign issue = layer_done | active;
  assign advance = issue & (word == 2'd2);
  assign rom_base = (slot ? 8'd72 : 8'd0) + {1'b0, rom_column, 2'b00} - {3'd0, rom_column};

  // the first block is written in word order 1, 0, 2, because word 1 needs
  // only row groups 0 and 1, which close before group 2; later blocks go 0, 1, 2
  always_comb begin
    next_word = word + 2'd1;
    next_position = position;
    next_queue_base = queue_base;
    if (word == 2'd2) begin
      next_word = layer_end ? 2'd1 : 2'd0;
      next_position = layer_end ? 3'd0 : position + 3'd1;
      next_queue_base = layer_end ? queue_wrap({1'b0, queue_index} + 6'd1) : queue_base;
    end else if (position == 3'd0) begin
      next_word = (word == 2'd1) ? 2'd0 : 2'd2;
    end
  end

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

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      active <= 1'b0;
      next_index <= '0;
      column <= '0;
      shift <= '0;
      layer_end <= 1'b0;
      iteration_end <= 1'b0;
      last_use <= 1'b0;
      base <= '0;
      word <= 2'd1;
      position <= '0;
      queue_base <= '0;
      queue_index <= 5'd1;
    end else if (start) begin
      next_index <= 7'd1;
      column <= rom_column;
      shift <= rom_shift;
      layer_end <= rom_layer_end;
      iteration_end <= rom_iteration_end;
      last_use <= rom_last_use;
      base <= rom_base;
      word <= 2'd1;
      position <= '0;
      queue_base <= '0;
      queue_index <= 5'd1;
    end else if (issue) begin
      active <= ~(advance & layer_end);
      word <= next_word;
      position <= next_position;
      queue_base <= next_queue_base;
      queue_index <= queue_wrap({1'b0, next_queue_base} + {3'd0, next_position} + {2'd0, next_position, 1'b0}
                                + {4'd0, next_word});
      if (advance) begin
        next_index <= (next_index == LAST_ENTRY) ? 7'd0 : next_index + 7'd1;
        column <= rom_column;
        shift <= rom_shift;
        layer_end <= rom_layer_end;
        iteration_end <= rom_iteration_end;
        last_use <= rom_last_use;
        base <= rom_base;
      end
    end
  end

  assign write_word = word;
  assign write_shift = shift[2:0];
  assign write_position = position;
  assign queue_read_index = queue_index;

  // write pipeline tags: new message, new posterior, inverse shift
  logic       message_valid;
  logic [2:0] message_shift;
  logic [7:0] message_address;
  logic       message_first;
  logic       message_block_done;
  logic [4:0] message_column;
  logic       message_iteration_done;
  logic       message_last_use;
  logic [1:0] message_word;

  logic       posterior_valid;
  logic [7:0] posterior_address;
  logic       posterior_first;
  logic       posterior_block_done;
  logic [4:0] posterior_column;
  logic       posterior_iteration_done;
  logic       posterior_last_use;
  logic [1:0] posterior_word;

  logic       shifted_block_done;
  logic [4:0] shifted_column;
  logic       shifted_iteration_done;
  logic       shifted_last_use;
  logic [1:0] shifted_word;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      message_valid <= 1'b0;
      message_shift <= '0;
      message_address <= '0;
      message_first <= 1'b0;
      message_block_done <= 1'b0;
      message_column <= '0;
      message_iteration_done <= 1'b0;
      message_last_use <= 1'b0;
      message_word <= '0;
      posterior_valid <= 1'b0;
      inverse_shift <= '0;
      posterior_address <= '0;
      posterior_first <= 1'b0;
      posterior_block_done <= 1'b0;
      posterior_column <= '0;
      posterior_iteration_done <= 1'b0;
      posterior_last_use <= 1'b0;
      posterior_word <= '0;
      post_write <= 1'b0;
      post_write_address <= '0;
      post_write_first <= 1'b0;
      shifted_block_done <= 1'b0;
      shifted_column <= '0;
      shifted_iteration_done <= 1'b0;
      shifted_last_use <= 1'b0;
      shifted_word <= '0;
    end else begin
      message_valid <= issue;
      message_shift <= shift[2:0];
      message_address <= base + {6'd0, word_offset};
      message_first <= layer_done;
      message_block_done <= advance;
      message_column <= column;
      message_iteration_done <= advance & layer_end & iteration_end;
      message_last_use <= last_use;
      message_word <= word_offset;
      posterior_valid <= message_valid;
      inverse_shift <= message_shift;
      posterior_address <= message_address;
      posterior_first <= message_valid & message_first;
      posterior_block_done <= message_valid & message_block_done;
      posterior_column <= message_column;
      posterior_iteration_done <= message_valid & message_iteration_done;
      posterior_last_use <= message_valid & message_last_use;
      posterior_word <= message_word;
      post_write <= posterior_valid;
      post_write_address <= posterior_address;
      post_write_first <= posterior_first;
      shifted_block_done <= posterior_block_done;
      shifted_column <= posterior_column;
      shifted_iteration_done <= posterior_iteration_done;
      shifted_last_use <= posterior_last_use;
      shifted_word <= posterior_word;
    end
  end

  assign column_done = shifted_block_done;
  assign column_done_index = shifted_column;
  assign iteration_done = shifted_iteration_done;
  assign final_write = shifted_last_use;
  assign final_column = shifted_column;
  assign final_word = shifted_word;

endmodule
