module deint (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        pair_valid,
  input  logic [12:0] pair_data,
  output logic        pair_ready,

  output logic        cw_valid,
  output logic [47:0] cw_data,
  output logic        cw_last,
  output logic [7:0]  cw_seq,
  input  logic        cw_ready,

  output logic [15:0] drop_count,
  output logic [15:0] trunc_count
);

  localparam logic [3:0] LAST_ROW  = 4'd11;
  localparam logic [4:0] LAST_COL  = 5'd23;
  localparam logic [6:0] LAST_BEAT = 7'd71;

  logic gclk;
  logic gate_enable;

  // write side
  logic       accept;
  logic       marker;
  logic       frame_start;
  logic       pair_accept;
  logic       start;
  logic       extend;
  logic       truncate;
  logic       bank_free;
  logic       take;
  logic       drop;
  logic       write_now;
  logic       complete;
  logic [7:0] row_base;
  logic [7:0] write_addr;
  logic [1:0] write_byte;

  logic       second;
  logic [5:0] polarity;
  logic       synced;
  logic       active;
  logic       dropping;
  logic [3:0] row;
  logic [4:0] col;
  logic [7:0] seq;

  // banks
  logic       fill_ptr;
  logic       drain_ptr;
  logic [1:0] taken;
  logic [1:0] full;
  logic [7:0] bank_seq [2];
  logic [1:0] bank_en;
  logic [1:0] bank_we;
  logic [7:0] bank_addr [2];
  logic [5:0] bank_din;
  logic [3:0] bank_mask;
  logic [31:0] bank_wr_data;
  logic [31:0] bank_wr_mask;
  logic [31:0] bank_rd_data [2];
  logic [16:0] drop_next;
  logic [16:0] trunc_next;
  logic [23:0] capture [2];

  // read side
  logic       drain_start;
  logic       issue_even;
  logic       issue_odd;
  logic       issue;
  logic       draining;
  logic [6:0] rd_beat;
  logic       rd_odd;
  logic       rd_done;
  logic [1:0] credits;
  logic [2:0] tag_access;
  logic [2:0] tag_sample;
  logic [2:0] tag_capture;
  logic [23:0] captured;
  logic [23:0] low_half;
  logic       push;
  logic       push_last;
  logic       drain_end;
  logic [47:0] beat;

  // output buffer
  logic        pop;
  logic        load_out;
  logic        load_spare;
  logic        spare_valid;
  logic [47:0] spare_data;
  logic        spare_last;

  // unit clock gate
  assign gate_enable = rst || pair_valid || second || (|bank_en) || draining || (|full) || cw_valid;

  clk_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // A pair takes two cycles, and a frame-start marker one. A marker is also
  // taken in a pair's second cycle, to keep up with one-symbol frames.
  assign marker = pair_data[12];
  assign pair_ready = (!second || marker) && !rst;
  assign accept = pair_valid && pair_ready;
  assign frame_start = accept && marker;
  assign pair_accept = accept && !marker;

  // codeword boundaries
  assign start = pair_accept && synced && !active;
  assign extend = pair_accept && active;
  assign truncate = frame_start && active && !dropping && !complete;
  assign bank_free = !taken[fill_ptr];
  assign take = start && bank_free;
  assign drop = start && !bank_free;
  assign complete = second && active && (row == LAST_ROW) && (col == LAST_COL);

  // Arrival pair m lands at code positions 48 (m mod 12) + m / 12 and 24
  // further on, which is word 12 row + col / 4 and six words later.
  assign row_base = {1'b0, row, 3'b000} + {2'b00, row, 2'b00} + {5'b00000, col[4:2]};
  assign write_addr = start ? 8'd0 : row_base + (second ? 8'd6 : 8'd0);
  assign write_byte = start ? 2'd0 : col[1:0];
  assign write_now = take || (extend && !dropping) || (second && active && !dropping);

  always_ff @(posedge gclk) begin
    if (rst) begin
      second <= 1'b0;
    end else begin
      second <= pair_accept;
    end
  end

  always_ff @(posedge gclk) begin
    if (pair_accept) begin
      polarity <= pair_data[5:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      synced <= 1'b0;
    end else if (frame_start) begin
      synced <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (complete || frame_start) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      dropping <= 1'b0;
    end else if (start) begin
      dropping <= !bank_free;
    end
  end

  // position of the pair in its codeword
  always_ff @(posedge gclk) begin
    if (rst) begin
      row <= '0;
      col <= '0;
    end else if (start) begin
      row <= '0;
      col <= '0;
    end else if (second && active) begin
      if (row == LAST_ROW) begin
        row <= '0;
        col <= col + 5'd1;
      end else begin
        row <= row + 4'd1;
      end
    end
  end

  // sequence numbers, one for every codeword that starts
  always_ff @(posedge gclk) begin
    if (rst) begin
      seq <= '0;
    end else if (start) begin
      seq <= seq + 8'd1;
    end
  end

  // counters stop at full scale
  assign drop_next = {1'b0, drop_count} + 17'd1;
  assign trunc_next = {1'b0, trunc_count} + 17'd1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      drop_count <= '0;
    end else if (drop && !drop_next[16]) begin
      drop_count <= drop_next[15:0];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      trunc_count <= '0;
    end else if (truncate && !trunc_next[16]) begin
      trunc_count <= trunc_next[15:0];
    end
  end

  // bank ownership
  always_ff @(posedge gclk) begin
    if (rst) begin
      fill_ptr <= 1'b0;
    end else if (complete && !dropping) begin
      fill_ptr <= !fill_ptr;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      drain_ptr <= 1'b0;
    end else if (drain_end) begin
      drain_ptr <= !drain_ptr;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank_state
    always_ff @(posedge gclk) begin
      if (rst) begin
        taken[b] <= 1'b0;
      end else if (take && fill_ptr == b) begin
        taken[b] <= 1'b1;
      end else if ((truncate && fill_ptr == b) || (drain_end && drain_ptr == b)) begin
        taken[b] <= 1'b0;
      end
    end

    always_ff @(posedge gclk) begin
      if (rst) begin
        full[b] <= 1'b0;
      end else if (complete && !dropping && fill_ptr == b) begin
        full[b] <= 1'b1;
      end else if (drain_end && drain_ptr == b) begin
        full[b] <= 1'b0;
      end
    end

    always_ff @(posedge gclk) begin
      if (take && fill_ptr == b) begin
        bank_seq[b] <= seq;
      end
    end
  end

  // bank access registers, placed beside the macro pins
  for (genvar b = 0; b < 2; b++) begin : g_bank_drive
    always_ff @(posedge gclk) begin
      if (rst) begin
        bank_en[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_en[b] <= (write_now && fill_ptr == b) || (issue && drain_ptr == b);
        bank_we[b] <= write_now && fill_ptr == b;
      end
    end

    always_ff @(posedge gclk) begin
      if (write_now && fill_ptr == b) begin
        bank_addr[b] <= write_addr;
      end else begin
        bank_addr[b] <= {rd_beat, rd_odd};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (second) begin
      bank_din <= polarity;
    end else begin
      bank_din <= pair_data[11:6];
    end
  end

  always_ff @(posedge gclk) begin
    bank_mask <= 4'b0001 << write_byte;
  end

  // sign-extended llr in every byte, the mask picks one
  for (genvar j = 0; j < 4; j++) begin : g_byte
    assign bank_wr_data[8*j+7:8*j] = {{2{bank_din[5]}}, bank_din};
    assign bank_wr_mask[8*j+7:8*j] = {8{bank_mask[j]}};
  end

  sram_1p_256x32 u_bank0 (
    .clk       (gclk),
    .test_mode (test_mode),
    .en        (bank_en[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wr_data   (bank_wr_data),
    .wr_mask   (bank_wr_mask),
    .rd_data   (bank_rd_data[0])
  );

  sram_1p_256x32 u_bank1 (
    .clk       (gclk),
    .test_mode (test_mode),
    .en        (bank_en[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wr_data   (bank_wr_data),
    .wr_mask   (bank_wr_mask),
    .rd_data   (bank_rd_data[1])
  );

  // The macro's clock-to-DOUT takes most of the period, so DOUT goes straight
  // into these registers every cycle, with no enable or reset. A word stays
  // in place between reads because the macro holds DOUT.
  always_ff @(posedge gclk) begin
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < 4; j++) begin
        capture[b][6*j+:6] <= bank_rd_data[b][8*j+:6];
      end
    end
  end

  // drain in code order, two words a beat
  assign drain_start = !draining && full[drain_ptr] && !cw_valid;
  assign issue_even = draining && !rd_done && !rd_odd && credits != 2'd2;
  assign issue_odd = rd_odd;
  assign issue = issue_even || issue_odd;

  always_ff @(posedge gclk) begin
    if (rst) begin
      draining <= 1'b0;
    end else if (drain_start) begin
      draining <= 1'b1;
    end else if (drain_end) begin
      draining <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (drain_start) begin
      cw_seq <= bank_seq[drain_ptr];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      rd_beat <= '0;
      rd_odd <= 1'b0;
      rd_done <= 1'b0;
    end else if (drain_end) begin
      rd_beat <= '0;
      rd_odd <= 1'b0;
      rd_done <= 1'b0;
    end else if (issue_odd) begin
      rd_odd <= 1'b0;
      if (rd_beat == LAST_BEAT) begin
        rd_done <= 1'b1;
      end else begin
        rd_beat <= rd_beat + 7'd1;
      end
    end else if (issue_even) begin
      rd_odd <= 1'b1;
    end
  end

  // At most two beats are read ahead of the dealer, as many as the head
  // register and the spare entry hold whatever cw_ready does. With the read
  // latency that is one beat every three cycles, 216 cycles a codeword.
  always_ff @(posedge gclk) begin
    if (rst) begin
      credits <= '0;
    end else if (issue_even && !pop) begin
      credits <= credits + 2'd1;
    end else if (pop && !issue_even) begin
      credits <= credits - 2'd1;
    end
  end

  // valid, odd word and last beat, alongside the access, the macro sample
  // and the capture
  always_ff @(posedge gclk) begin
    if (rst) begin
      tag_access <= '0;
      tag_sample <= '0;
      tag_capture <= '0;
    end else begin
      tag_access <= {issue, rd_odd, rd_beat == LAST_BEAT};
      tag_sample <= tag_access;
      tag_capture <= tag_sample;
    end
  end

  assign captured = drain_ptr ? capture[1] : capture[0];
  assign push = tag_capture[2] && tag_capture[1];
  assign push_last = tag_capture[0];
  assign drain_end = push && push_last;
  assign beat = {captured, low_half};

  always_ff @(posedge gclk) begin
    if (tag_capture[2] && !tag_capture[1]) begin
      low_half <= captured;
    end
  end

  // output buffer: head register and one spare entry
  assign pop = cw_valid && cw_ready;
  assign load_out = push && (!cw_valid || (pop && !spare_valid));
  assign load_spare = push && !load_out;

  always_ff @(posedge gclk) begin
    if (rst) begin
      cw_valid <= 1'b0;
    end else begin
      cw_valid <= (cw_valid && !pop) || spare_valid || push;
    end
  end

  always_ff @(posedge gclk) begin
    if (load_out) begin
      cw_data <= beat;
      cw_last <= push_last;
    end else if (pop && spare_valid) begin
      cw_data <= spare_data;
      cw_last <= spare_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= (spare_valid && !pop) || load_spare;
    end
  end

  always_ff @(posedge gclk) begin
    if (load_spare) begin
      spare_data <= beat;
      spare_last <= push_last;
    end
  end

endmodule
