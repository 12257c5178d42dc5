module dec_load (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        llr_valid,
  input  logic [47:0] llr_data,
  input  logic        llr_last,
  output logic        llr_ready,

  input  logic        load_slot,
  input  logic        load_free,
  output logic        load_done,

  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  input  logic        write_grant
);

  localparam int DEPTH = 3;

  // pin registers
  logic        valid_pin;
  logic [47:0] data_pin;
  logic        last_pin;
  logic        ready_pin;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pin <= 1'b0;
      data_pin <= '0;
      last_pin <= 1'b0;
      ready_pin <= 1'b0;
    end else begin
      valid_pin <= llr_valid;
      data_pin <= llr_data;
      last_pin <= llr_last;
      ready_pin <= llr_ready;
    end
  end

  // beat buffer
  logic        push;
  logic        pop;
  logic [1:0]  count;
  logic [1:0]  next_count;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [48:0] entries [DEPTH];
  logic [48:0] head_entry;
  logic        closing;
  logic        buffer_clock;

  assign push = valid_pin & ready_pin;
  assign pop = write_grant;
  assign next_count = count + {1'b0, push} - {1'b0, pop};
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (head == 2'(i)) begin
        head_entry = entries[i];
      end
    end
  end

  clk_gate u_gate (
    .clk     (clk),
    .enable  (push | rst),
    .scan_en (scan_en),
    .gclk    (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        entries[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (tail == 2'(i)) begin
          entries[i] <= {last_pin, data_pin};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      count <= next_count;
      if (push) begin
        tail <= (tail == 2'(DEPTH - 1)) ? 2'd0 : tail + 2'd1;
      end
      if (pop) begin
        head <= (head == 2'(DEPTH - 1)) ? 2'd0 : head + 2'd1;
      end
    end
  end

  // beats of the current codeword seen at the pin registers
  logic [6:0] taken;
  logic       last_possible;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= '0;
    end else if (push) begin
      taken <= last_pin ? 7'd0 : taken + 7'd1;
    end
  end

  // the beat on the port in this cycle is the codeword's last once 71 are in
  assign last_possible = ({1'b0, taken} + {7'd0, push & ~last_pin}) == 8'd71;

  // a beat may still arrive in the cycle after ready falls, so ready stays
  // high only while the buffer has room for that beat too. Ready also falls
  // in the cycle after one that could take the last beat, since the port's
  // handshake is seen only a cycle later and the next codeword must not start
  // before its slot is free; the last beat is then taken at most every other
  // cycle. From a codeword's last beat ready stays low until that beat is
  // written, because the next codeword goes to the other slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      closing <= 1'b0;
      llr_ready <= 1'b0;
    end else begin
      closing <= (closing & ~load_done) | (push & last_pin);
      llr_ready <= load_free & ~closing & ~(push & last_pin)
                 & ~(last_possible & llr_ready)
                 & ({1'b0, next_count} + {2'd0, llr_ready} < 3'(DEPTH));
    end
  end

  // memory word: LLR j sign-extended into byte j
  logic [6:0] beat;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      write_data[8 * j +: 8] = {{2{head_entry[6 * j + 5]}}, head_entry[6 * j +: 6]};
    end
  end

  assign write_request = (count != 2'd0) & load_free;
  assign write_address = (load_slot ? 8'd72 : 8'd0) + {1'b0, beat};
  assign load_done = pop & head_entry[48];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
    end else if (pop) begin
      beat <= head_entry[48] ? 7'd0 : beat + 7'd1;
    end
  end

endmodule
