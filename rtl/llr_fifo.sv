module llr_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  input  logic [12:0] wr_data,

  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_valid,
  output logic [12:0] rd_data,
  input  logic        rd_ready
);

  logic [12:0] entries [16];

  logic       wr_request;
  logic       wr_echo;
  logic       wr_clear;
  logic       wr_run;
  logic [4:0] wr_binary;
  logic [4:0] wr_gray;
  logic [4:0] wr_binary_next;
  logic [4:0] rd_gray_sync;
  logic       full;
  logic       push;

  logic       rd_request;
  logic       rd_echo;
  logic       rd_clear;
  logic       rd_run;
  logic [4:0] rd_binary;
  logic [4:0] rd_gray;
  logic [4:0] rd_binary_next;
  logic [4:0] wr_gray_sync;
  logic       empty;
  logic       pop;

  // write side
  crossing_reset u_wr_reset (
    .clk          (wr_clk),
    .rst          (wr_rst),
    .peer_request (rd_request),
    .peer_echo    (rd_echo),
    .request      (wr_request),
    .echo         (wr_echo),
    .clear        (wr_clear),
    .run          (wr_run)
  );

  sync_2ff #(
    .WIDTH (5)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  assign full = wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
  assign push = wr_run && wr_valid && !full;
  assign wr_binary_next = wr_binary + 5'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      entries[wr_binary[3:0]] <= wr_data;
    end
  end

  // The reader takes a marker in any core cycle and a pair in any but the one
  // after a pair. The front end writes at most one entry a clk_fe cycle and
  // one pair every two, so the reader keeps ahead.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst && wr_run && wr_valid) begin
      assert (!full);
    end
  end

  // read side
  crossing_reset u_rd_reset (
    .clk          (rd_clk),
    .rst          (rd_rst),
    .peer_request (wr_request),
    .peer_echo    (wr_echo),
    .request      (rd_request),
    .echo         (rd_echo),
    .clear        (rd_clear),
    .run          (rd_run)
  );

  sync_2ff #(
    .WIDTH (5)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  assign empty = rd_gray == wr_gray_sync;
  assign pop = rd_run && !empty && (!rd_valid || rd_ready);
  assign rd_binary_next = rd_binary + 5'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // output stage, emptied at once when either side starts a reset
  always_ff @(posedge rd_clk) begin
    if (rd_rst || !rd_run) begin
      rd_valid <= 1'b0;
    end else if (pop) begin
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop) begin
      rd_data <= entries[rd_binary[3:0]];
    end
  end

endmodule
