module cw_deal (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_valid,

  input  logic        cw_valid,
  input  logic [47:0] cw_data,
  input  logic        cw_last,
  input  logic [7:0]  cw_seq,
  output logic        cw_ready,

  output logic [3:0]  llr_valid,
  output logic [47:0] llr_data,
  output logic        llr_last,
  input  logic [3:0]  llr_ready,

  output logic [7:0]  seq_data,
  input  logic        seq_pop
);

  localparam int DEPTH = 16;

  logic        accept;
  logic        opening;
  logic        in_codeword;
  logic [1:0]  target;

  logic [7:0]  queue [DEPTH];
  logic [3:0]  push_ptr;
  logic [3:0]  pop_ptr;

  logic        moved;
  logic        load;
  logic        skid_valid;
  logic [47:0] skid_data;
  logic        skid_last;
  logic [1:0]  skid_target;

  // a codeword opens only once the configuration has landed
  assign cw_ready = !skid_valid && (in_codeword || cfg_valid);
  assign accept = cw_valid && cw_ready;
  assign opening = accept && !in_codeword;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_codeword <= 1'b0;
    end else if (accept) begin
      in_codeword <= !cw_last;
    end
  end

  // strict round robin over the decoders
  always_ff @(posedge clk) begin
    if (rst) begin
      target <= '0;
    end else if (accept && cw_last) begin
      target <= target + 2'd1;
    end
  end

  // Sequence queue to the collector. At most nine codewords lie between
  // opening here and their last result beat (two in each partition, one in
  // the output stage), so the queue needs no full flag.
  always_ff @(posedge clk) begin
    if (opening) begin
      queue[push_ptr] <= cw_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_ptr <= '0;
    end else if (opening) begin
      push_ptr <= push_ptr + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_ptr <= '0;
    end else if (seq_pop) begin
      pop_ptr <= pop_ptr + 4'd1;
    end
  end

  assign seq_data = queue[pop_ptr];

  always_ff @(posedge clk) begin
    if (!rst && opening) begin
      assert (push_ptr + 4'd1 != pop_ptr);
    end
    if (!rst && seq_pop) begin
      assert (pop_ptr != push_ptr);
    end
  end

  // link output register with a skid entry
  assign moved = |(llr_valid & llr_ready);
  assign load = !(|llr_valid) || moved;

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_valid <= '0;
    end else if (load) begin
      if (skid_valid) begin
        llr_valid <= 4'b0001 << skid_target;
      end else if (accept) begin
        llr_valid <= 4'b0001 << target;
      end else begin
        llr_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (skid_valid) begin
        llr_data <= skid_data;
        llr_last <= skid_last;
      end else if (accept) begin
        llr_data <= cw_data;
        llr_last <= cw_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (load) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!load && accept) begin
      skid_data <= cw_data;
      skid_last <= cw_last;
      skid_target <= target;
    end
  end

endmodule
