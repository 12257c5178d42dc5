module dec_unload (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic        slot,
  input  logic        converged,
  input  logic [3:0]  iterations,
  output logic        free,
  output logic        done,

  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [7:0]  decisions,

  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_last,
  output logic [4:0]  res_status,
  input  logic        res_ready
);

  localparam logic [5:0] LAST_WORD = 6'd35;
  localparam logic [3:0] LAST_BEAT = 4'd8;

  // reads of the 36 information words
  logic       reading;
  logic [5:0] word;
  logic [7:0] base;
  logic       read_valid;
  logic       memory_valid;
  logic       capture_valid;
  logic       capture_last;
  logic       memory_last;
  logic       read_last;
  logic       final_read;

  assign read_enable = reading;
  assign read_address = reading ? base + {2'd0, word} : 8'd0;
  assign final_read = reading & (word == LAST_WORD);
  assign done = capture_valid & capture_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      word <= '0;
      base <= '0;
    end else if (start) begin
      reading <= 1'b1;
      word <= '0;
      base <= slot ? 8'd72 : 8'd0;
    end else if (reading) begin
      reading <= ~final_read;
      word <= word + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
      memory_valid <= 1'b0;
      memory_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      read_valid <= reading;
      read_last <= final_read;
      memory_valid <= read_valid;
      memory_last <= read_last;
      capture_valid <= memory_valid;
      capture_last <= memory_last;
    end
  end

  // result buffer, filled a byte at a time and sent 32 bits a beat
  logic         draining;
  logic [3:0]   beat;
  logic         take;
  logic         skid_valid;
  logic [287:0] result;
  logic         result_converged;
  logic [3:0]   result_iterations;
  logic         buffer_clock;
  logic [31:0]  beat_data;
  logic         beat_last;
  logic [4:0]   beat_status;

  assign take = draining & ~skid_valid;
  assign free = ~reading & ~read_valid & ~memory_valid & ~capture_valid & ~draining;
  assign beat_data = result[31:0];
  assign beat_last = (beat == LAST_BEAT);
  assign beat_status = beat_last ? {result_converged, result_iterations} : 5'd0;

  clk_gate u_gate (
    .clk     (clk),
    .enable  (start | capture_valid | take | rst),
    .scan_en (scan_en),
    .gclk    (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    if (rst) begin
      result <= '0;
      result_converged <= 1'b0;
      result_iterations <= '0;
    end else begin
      if (start) begin
        result_converged <= converged;
        result_iterations <= iterations;
      end
      if (capture_valid) begin
        result <= {decisions, result[287:8]};
      end else if (take) begin
        result <= {32'd0, result[287:32]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      beat <= '0;
    end else if (capture_valid & capture_last) begin
      draining <= 1'b1;
      beat <= '0;
    end else if (take) begin
      draining <= ~beat_last;
      beat <= beat + 4'd1;
    end
  end

  // output register with a skid entry; res_ready only enables their loads
  logic        skid_last;
  logic [31:0] skid_data;
  logic [4:0]  skid_status;
  logic        output_load;

  assign output_load = res_ready | ~res_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_data <= '0;
      res_last <= 1'b0;
      res_status <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
      skid_status <= '0;
    end else if (output_load) begin
      res_valid <= skid_valid | take;
      res_data <= skid_valid ? skid_data : beat_data;
      res_last <= skid_valid ? skid_last : beat_last;
      res_status <= skid_valid ? skid_status : beat_status;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
      skid_data <= beat_data;
      skid_last <= beat_last;
      skid_status <= beat_status;
    end
  end

endmodule
