module cw_collect (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       res_valid,
  input  logic [3:0][31:0] res_data,
  input  logic [3:0]       res_last,
  input  logic [3:0][4:0]  res_status,
  output logic [3:0]       res_ready,

  input  logic [7:0]       seq_data,
  output logic             seq_pop,

  output logic             mac_valid,
  output logic [31:0]      mac_data,
  output logic             mac_last,
  output logic [15:0]      mac_status,
  input  logic             mac_ready,

  output logic [31:0]      cw_count,
  output logic [31:0]      fail_count
);

  logic [3:0]       link_valid;
  logic [3:0][31:0] link_data;
  logic [3:0]       link_last;
  logic [3:0][4:0]  link_status;
  logic             asked;

  logic [1:0]  turn;
  logic [1:0]  turn_next;
  logic        accept;
  logic [31:0] beat_data;
  logic        beat_last;
  logic [12:0] beat_status;
  logic        room;

  logic        load;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [31:0] skid_data;
  logic        skid_last;
  logic [12:0] skid_status;
  logic [12:0] out_status;

  logic        delivered;
  logic        delivered_failed;
  logic [32:0] cw_count_next;
  logic [32:0] fail_count_next;

  // Every result link is sampled in every cycle, with no reset or enable, so
  // that the wire from the partition pins ends at a plain register. A sampled
  // beat counts only where ready was raised for it, and asked is reset.
  always_ff @(posedge clk) begin
    link_valid <= res_valid;
    link_data <= res_data;
    link_last <= res_last;
    link_status <= res_status;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      asked <= 1'b0;
    end else begin
      asked <= |res_ready;
    end
  end

  // results from the decoders in dealing order
  assign accept = asked && link_valid[turn];
  assign beat_data = link_data[turn];
  assign beat_last = link_last[turn];
  assign beat_status = beat_last ? {seq_data, link_status[turn]} : '0;
  assign seq_pop = accept && beat_last;
  assign turn_next = turn + {1'b0, seq_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else begin
      turn <= turn_next;
    end
  end

  // mac output register with a skid entry
  assign load = !mac_valid || mac_ready;
  assign skid_valid_next = !load && (skid_valid || accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_valid <= 1'b0;
    end else if (load) begin
      mac_valid <= skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (skid_valid) begin
        mac_data <= skid_data;
      end else if (accept) begin
        mac_data <= beat_data;
      end
    end
  end

  // last and status are held known from reset on, like valid
  always_ff @(posedge clk) begin
    if (rst) begin
      mac_last <= 1'b0;
      out_status <= '0;
    end else if (load) begin
      if (skid_valid) begin
        mac_last <= skid_last;
        out_status <= skid_status;
      end else if (accept) begin
        mac_last <= beat_last;
        out_status <= beat_status;
      end
    end
  end

  assign mac_status = {out_status[12:5], 3'b000, out_status[4:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!load && accept) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
      skid_status <= beat_status;
    end
  end

  // A beat taken under ready is sampled a cycle later and reaches the output
  // stage a cycle after that, while mac_ready may stay low. Ready is raised
  // at most every other cycle, so every beat taken is seen before the next
  // grant, and only while the output stage will hold at most one beat with
  // the sampled one, so the granted beat always finds a place.
  assign room = !skid_valid && !(mac_valid && accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      res_ready <= '0;
    end else if (|res_ready || !room) begin
      res_ready <= '0;
    end else begin
      res_ready <= 4'b0001 << turn_next;
    end
  end

  // delivery counters, a cycle after the handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      delivered <= 1'b0;
      delivered_failed <= 1'b0;
    end else begin
      delivered <= mac_valid && mac_ready && mac_last;
      delivered_failed <= mac_valid && mac_ready && mac_last && !out_status[4];
    end
  end

  // counters stop at full scale, so two reads never go backwards
  assign cw_count_next = {1'b0, cw_count} + 33'd1;
  assign fail_count_next = {1'b0, fail_count} + 33'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_count <= '0;
    end else if (delivered && !cw_count_next[32]) begin
      cw_count <= cw_count_next[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_count <= '0;
    end else if (delivered_failed && !fail_count_next[32]) begin
      fail_count <= fail_count_next[31:0];
    end
  end

endmodule
