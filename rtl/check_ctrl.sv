module check_ctrl #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               flush,

  input  logic               prefetch_start,
  input  logic [3:0]         prefetch_layer,
  input  logic               layer_done,
  input  logic [60*LANES-1:0] row_states,

  output logic               read_enable,
  output logic [7:0]         read_address,
  output logic [14:0]        check_load,

  output logic               write_enable,
  output logic [7:0]         write_address,
  output logic [31:0]        write_data
);

  localparam logic [3:0] LAST_WORD = 4'd14;
  localparam logic [3:0] LAST_LAYER = 4'd11;

  // row group g of a layer is the 160-bit row state of all lanes, in five words
  logic [31:0] state_words [15];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      for (int w = 0; w < 5; w++) begin
        for (int i = 0; i < 32; i++) begin
          state_words[5 * g + w][i] = row_states[60 * ((32 * w + i) / 20) + 20 * g + (32 * w + i) % 20];
        end
      end
    end
  end

  // prefetch reads
  logic       fetching;
  logic [3:0] fetch_word;
  logic [7:0] fetch_base;
  logic [3:0] read_word;
  logic       fetch_valid_memory;
  logic [3:0] fetch_word_memory;
  logic       fetch_valid_capture;
  logic [3:0] fetch_word_capture;

  always_ff @(posedge clk) begin
    if (rst | flush | start) begin
      fetching <= 1'b0;
      fetch_word <= '0;
      fetch_base <= '0;
    end else if (prefetch_start) begin
      fetching <= 1'b1;
      fetch_word <= '0;
      fetch_base <= {prefetch_layer, 4'd0} - {4'd0, prefetch_layer};
    end else if (fetching) begin
      fetching <= (fetch_word != LAST_WORD);
      fetch_word <= fetch_word + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush | start) begin
      read_enable <= 1'b0;
      read_address <= '0;
      read_word <= '0;
      fetch_valid_memory <= 1'b0;
      fetch_word_memory <= '0;
      fetch_valid_capture <= 1'b0;
      fetch_word_capture <= '0;
    end else begin
      read_enable <= fetching;
      read_address <= fetch_base + {4'd0, fetch_word};
      read_word <= fetch_word;
      fetch_valid_memory <= read_enable;
      fetch_word_memory <= read_word;
      fetch_valid_capture <= fetch_valid_memory;
      fetch_word_capture <= fetch_word_memory;
    end
  end

  always_comb begin
    for (int n = 0; n < 15; n++) begin
      check_load[n] = fetch_valid_capture & (fetch_word_capture == 4'(n));
    end
  end

  // write back of a closed layer
  logic [31:0] store_data;

  logic       storing;
  logic [3:0] store_word;
  logic [7:0] store_base;

  always_ff @(posedge clk) begin
    if (rst | flush | start) begin
      storing <= 1'b0;
      store_word <= '0;
      store_base <= '0;
    end else if (layer_done) begin
      storing <= 1'b1;
      store_word <= '0;
    end else if (storing) begin
      storing <= (store_word != LAST_WORD);
      store_word <= store_word + 4'd1;
      if (store_word == LAST_WORD) begin
        store_base <= (store_base == {LAST_LAYER, 4'd0} - {4'd0, LAST_LAYER}) ? 8'd0 : store_base + 8'd15;
      end
    end
  end

  always_comb begin
    store_data = '0;
    for (int n = 0; n < 15; n++) begin
      if (store_word == 4'(n)) begin
        store_data = state_words[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush | start) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable <= storing;
      write_address <= store_base + {4'd0, store_word};
      write_data <= store_data;
    end
  end

endmodule
