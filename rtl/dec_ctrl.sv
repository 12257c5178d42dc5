module dec_ctrl (
  input  logic clk,
  input  logic rst,

  input  logic load_done,
  output logic load_slot,
  output logic load_free,

  output logic start,
  output logic decode_slot,
  input  logic stop,

  input  logic unload_free,
  output logic unload_start,
  input  logic unload_done,

  output logic clock_on
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    HOLD,
    UNLOAD
  } state_t;

  state_t     state;
  logic [1:0] full;

  assign load_free = ~full[load_slot];
  assign start = (state == IDLE) & full[decode_slot];
  assign unload_start = (state == HOLD) & unload_free;
  assign clock_on = start | (state != IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      decode_slot <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (stop) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (unload_start) begin
            state <= UNLOAD;
          end
        end
        UNLOAD: begin
          if (unload_done) begin
            state <= IDLE;
            decode_slot <= ~decode_slot;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // codeword slots, loaded and decoded in turn
  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
      load_slot <= 1'b0;
    end else begin
      if (load_done) begin
        full[load_slot] <= 1'b1;
        load_slot <= ~load_slot;
      end
      if ((state == UNLOAD) & unload_done) begin
        full[decode_slot] <= 1'b0;
      end
    end
  end

endmodule
