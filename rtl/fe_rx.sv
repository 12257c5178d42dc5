module fe_rx (
  input  logic        clk_fe,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        fe_valid,
  input  logic        fe_start,
  input  logic [63:0] fe_data,
  input  logic        cfg_valid,
  input  logic        cfg_rx_en,
  input  logic [2:0]  cfg_burst_m1,
  input  logic [3:0]  cfg_guard,
  input  logic [31:0] cfg_spread,
  input  logic [7:0]  cfg_phase_init,
  input  logic [3:0]  cfg_gain_shift,
  input  logic [3:0]  cfg_llr_shift,
  output logic        pair_valid,
  output logic [12:0] pair_data,
  output logic        rx_running
);

  localparam logic [1:0] POSITION0 = 2'd0;
  localparam logic [1:0] POSITION1 = 2'd1;
  localparam logic [1:0] GUARD     = 2'd2;

  // 127 sin(2 pi u / 256) rounded half away from zero, u = 0 to 64
  function automatic logic [6:0] quarter_sine(input logic [6:0] u);
    case (u)
      7'd0: quarter_sine = 7'd0;
      7'd1: quarter_sine = 7'd3;
      7'd2: quarter_sine = 7'd6;
      7'd3: quarter_sine = 7'd9;
      7'd4: quarter_sine = 7'd12;
      7'd5: quarter_sine = 7'd16;
      7'd6: quarter_sine = 7'd19;
      7'd7: quarter_sine = 7'd22;
      7'd8: quarter_sine = 7'd25;
      7'd9: quarter_sine = 7'd28;
      7'd10: quarter_sine = 7'd31;
      7'd11: quarter_sine = 7'd34;
      7'd12: quarter_sine = 7'd37;
      7'd13: quarter_sine = 7'd40;
      7'd14: quarter_sine = 7'd43;
      7'd15: quarter_sine = 7'd46;
      7'd16: quarter_sine = 7'd49;
      7'd17: quarter_sine = 7'd51;
      7'd18: quarter_sine = 7'd54;
      7'd19: quarter_sine = 7'd57;
      7'd20: quarter_sine = 7'd60;
      7'd21: quarter_sine = 7'd63;
      7'd22: quarter_sine = 7'd65;
      7'd23: quarter_sine = 7'd68;
      7'd24: quarter_sine = 7'd71;
      7'd25: quarter_sine = 7'd73;
      7'd26: quarter_sine = 7'd76;
      7'd27: quarter_sine = 7'd78;
      7'd28: quarter_sine = 7'd81;
      7'd29: quarter_sine = 7'd83;
      7'd30: quarter_sine = 7'd85;
      7'd31: quarter_sine = 7'd88;
      7'd32: quarter_sine = 7'd90;
      7'd33: quarter_sine = 7'd92;
      7'd34: quarter_sine = 7'd94;
      7'd35: quarter_sine = 7'd96;
      7'd36: quarter_sine = 7'd98;
      7'd37: quarter_sine = 7'd100;
      7'd38: quarter_sine = 7'd102;
      7'd39: quarter_sine = 7'd104;
      7'd40: quarter_sine = 7'd106;
      7'd41: quarter_sine = 7'd107;
      7'd42: quarter_sine = 7'd109;
      7'd43: quarter_sine = 7'd111;
      7'd44: quarter_sine = 7'd112;
      7'd45: quarter_sine = 7'd113;
      7'd46: quarter_sine = 7'd115;
      7'd47: quarter_sine = 7'd116;
      7'd48: quarter_sine = 7'd117;
      7'd49: quarter_sine = 7'd118;
      7'd50: quarter_sine = 7'd120;
      7'd51: quarter_sine = 7'd121;
      7'd52: quarter_sine = 7'd122;
      7'd53: quarter_sine = 7'd122;
      7'd54: quarter_sine = 7'd123;
      7'd55: quarter_sine = 7'd124;
      7'd56: quarter_sine = 7'd125;
      7'd57: quarter_sine = 7'd125;
      7'd58: quarter_sine = 7'd126;
      7'd59: quarter_sine = 7'd126;
      7'd60: quarter_sine = 7'd126;
      7'd61: quarter_sine = 7'd127;
      7'd62: quarter_sine = 7'd127;
      7'd63: quarter_sine = 7'd127;
      7'd64: quarter_sine = 7'd127;
      default: quarter_sine = 7'd127;
    endcase
  endfunction

  // saturation of an LLR to -31..31
  function automatic logic [5:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd31) begin
      saturate = 6'sd31;
    end else if (value < -15'sd31) begin
      saturate = -6'sd31;
    end else begin
      saturate = value[5:0];
    end
  endfunction

  logic        enabled;
  logic        gate_enable;
  logic        gclk;

  logic        beat_valid;
  logic        beat_start;
  logic [63:0] beat_data;

  logic        in_frame;
  logic [1:0]  slot;
  logic [3:0]  count;
  logic        frame_first;
  logic [2:0]  frame_burst_m1;
  logic [3:0]  frame_guard;
  logic [31:0] frame_spread;
  logic [7:0]  frame_phase_init;
  logic [3:0]  frame_gain_shift;
  logic [3:0]  frame_llr_shift;

  logic        take;
  logic        start;
  logic        framed;
  logic [1:0]  beat_slot;
  logic [3:0]  beat_count;
  logic        chip_beat;
  logic [2:0]  burst_m1;
  logic        position_last;
  logic        guard_last;
  logic        symbol_done;
  logic [3:0]  weights;

  logic        chip_valid;
  logic        chip_clear;
  logic        chip_position0;
  logic        chip_symbol;
  logic        chip_first_symbol;
  logic        chip_start;
  logic signed [8:0] chip_real [4];
  logic signed [8:0] chip_imag [4];

  logic signed [13:0] sum_real;
  logic signed [13:0] sum_imag;
  logic signed [13:0] running_real;
  logic signed [13:0] running_imag;
  logic signed [13:0] position0_real;
  logic signed [13:0] position0_imag;

  logic [3:0]  symbol_gain_shift;
  logic [3:0]  symbol_llr_shift;

  logic        multiply_valid;
  logic        multiply_start;
  logic [7:0]  angle;
  logic [6:0]  cosine;
  logic [6:0]  sine;
  logic        cosine_negative;
  logic        sine_negative;
  logic signed [13:0] yr [2];
  logic signed [13:0] yi [2];

  logic        track_valid;
  logic        track_start;
  logic [15:0] phase;
  logic [1:0]  negative;
  logic signed [14:0] combined;
  logic        stronger;
  logic signed [13:0] yr_strong;
  logic [15:0] next_phase [2];

  logic        map_valid;
  logic        map_start;
  logic signed [14:0] map_combined;
  logic        map_negate;
  logic signed [14:0] map_difference;
  logic signed [14:0] map_polarity;
  logic [3:0]  map_shift;

  assign enabled = cfg_valid && cfg_rx_en;

  // The gate stays open until the last formed symbol has left the tracker.
  // It also opens during reset, as every unit gate does, although nothing
  // behind it is reset.
  assign gate_enable = rst || enabled || chip_valid || multiply_valid || track_valid;

  clk_gate u_gate (
    .clk     (clk_fe),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // input register
  always_ff @(posedge clk_fe) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
    end else begin
      beat_valid <= fe_valid && enabled;
      beat_start <= fe_start;
    end
  end

  always_ff @(posedge gclk) begin
    beat_data <= fe_data;
  end

  // symbol framer
  assign take = beat_valid && enabled;
  assign start = take && beat_start;
  assign framed = take && in_frame && !beat_start;
  assign beat_slot = start ? POSITION0 : slot;
  assign beat_count = start ? 4'd0 : count;
  assign chip_beat = start || (framed && slot != GUARD);
  assign burst_m1 = start ? cfg_burst_m1 : frame_burst_m1;
  assign position_last = chip_beat && (beat_count[2:0] == burst_m1);
  assign guard_last = count == frame_guard - 4'd1;
  assign symbol_done = position_last && beat_slot == POSITION1;

  always_ff @(posedge clk_fe) begin
    if (rst || !enabled) begin
      in_frame <= 1'b0;
      slot <= POSITION0;
      count <= 4'd0;
    end else if (start || framed) begin
      in_frame <= 1'b1;
      if (chip_beat && position_last) begin
        count <= 4'd0;
        if (beat_slot == POSITION0) begin
          slot <= POSITION1;
        end else if (frame_guard == 4'd0) begin
          slot <= POSITION0;
        end else begin
          slot <= GUARD;
        end
      end else if (!chip_beat && guard_last) begin
        count <= 4'd0;
        slot <= POSITION0;
      end else begin
        count <= beat_count + 4'd1;
        slot <= beat_slot;
      end
    end
  end

  always_ff @(posedge clk_fe) begin
    if (rst) begin
      frame_first <= 1'b0;
    end else if (start) begin
      frame_first <= 1'b1;
    end else if (symbol_done) begin
      frame_first <= 1'b0;
    end
  end

  assign rx_running = in_frame;

  // fields latched for the frame
  always_ff @(posedge gclk) begin
    if (start) begin
      frame_burst_m1 <= cfg_burst_m1;
      frame_guard <= cfg_guard;
      frame_spread <= cfg_spread;
      frame_phase_init <= cfg_phase_init;
      frame_gain_shift <= cfg_gain_shift;
      frame_llr_shift <= cfg_llr_shift;
    end
  end

  // despreader
  assign weights = start ? cfg_spread[3:0] : frame_spread[{beat_count[2:0], 2'b00} +: 4];

  // The chips are weighted into registers before they are summed, to keep
  // the framer and the weight select out of the accumulator's cycle. Every
  // event of the sum therefore follows a cycle after the framer's beat.
  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      logic signed [8:0] chip_i;
      logic signed [8:0] chip_q;
      chip_i = 9'(signed'(beat_data[16*k +: 8]));
      chip_q = 9'(signed'(beat_data[16*k+8 +: 8]));
      chip_real[k] <= weights[k] ? -chip_i : chip_i;
      chip_imag[k] <= weights[k] ? -chip_q : chip_q;
    end
    chip_clear <= beat_count == 4'd0;
    chip_position0 <= position_last && beat_slot == POSITION0;
  end

  always_ff @(posedge clk_fe) begin
    if (rst) begin
      chip_valid <= 1'b0;
      chip_symbol <= 1'b0;
      chip_first_symbol <= 1'b0;
      chip_start <= 1'b0;
    end else begin
      chip_valid <= chip_beat;
      chip_symbol <= symbol_done;
      chip_first_symbol <= symbol_done && frame_first;
      chip_start <= start;
    end
  end

  always_comb begin
    sum_real = chip_clear ? 14'sd0 : running_real;
    sum_imag = chip_clear ? 14'sd0 : running_imag;
    for (int k = 0; k < 4; k++) begin
      sum_real = sum_real + 14'(chip_real[k]);
      sum_imag = sum_imag + 14'(chip_imag[k]);
    end
  end

  // the running sum holds position 1 once a symbol is done
  always_ff @(posedge gclk) begin
    if (chip_valid) begin
      running_real <= sum_real;
      running_imag <= sum_imag;
    end
  end

  always_ff @(posedge gclk) begin
    if (chip_position0) begin
      position0_real <= sum_real;
      position0_imag <= sum_imag;
    end
  end

  // A frame's first symbol takes the tracking fields here, not at fe_start,
  // because the last symbols of the previous frame may still be in flight.
  always_ff @(posedge gclk) begin
    if (chip_first_symbol) begin
      symbol_gain_shift <= frame_gain_shift;
      symbol_llr_shift <= frame_llr_shift;
    end
  end

  always_ff @(posedge clk_fe) begin
    if (rst) begin
      multiply_valid <= 1'b0;
      multiply_start <= 1'b0;
    end else begin
      multiply_valid <= chip_symbol;
      multiply_start <= chip_start;
    end
  end

  // derotator
  assign angle = phase[15:8];
  assign sine = angle[6] ? quarter_sine(7'd64 - {1'b0, angle[5:0]}) : quarter_sine({1'b0, angle[5:0]});
  assign cosine = angle[6] ? quarter_sine({1'b0, angle[5:0]}) : quarter_sine(7'd64 - {1'b0, angle[5:0]});
  assign sine_negative = angle[7];
  assign cosine_negative = angle[7] ^ angle[6];

  // The table signs are applied to the sums, in parallel with the table, so
  // that the multipliers take a 7-bit magnitude.
  always_ff @(posedge gclk) begin
    for (int p = 0; p < 2; p++) begin
      logic signed [13:0] re;
      logic signed [13:0] im;
      logic signed [13:0] re_cos;
      logic signed [13:0] im_sin;
      logic signed [13:0] im_cos;
      logic signed [13:0] re_sin;
      logic signed [20:0] real_sum;
      logic signed [20:0] imag_sum;
      re = (p == 0) ? position0_real : running_real;
      im = (p == 0) ? position0_imag : running_imag;
      re_cos = cosine_negative ? -re : re;
      im_sin = sine_negative ? -im : im;
      im_cos = cosine_negative ? -im : im;
      re_sin = sine_negative ? re : -re;
      real_sum = re_cos * $signed({1'b0, cosine}) + im_sin * $signed({1'b0, sine});
      imag_sum = im_cos * $signed({1'b0, cosine}) + re_sin * $signed({1'b0, sine});
      yr[p] <= 14'(real_sum >>> 7);
      yi[p] <= 14'(imag_sum >>> 7);
    end
  end

  always_ff @(posedge clk_fe) begin
    if (rst) begin
      track_valid <= 1'b0;
      track_start <= 1'b0;
    end else begin
      track_valid <= multiply_valid;
      track_start <= multiply_start;
    end
  end

  // The stronger position comes from the sum or difference of the two real
  // parts, which saves two absolute values. |yr0| - |yr1| is that value,
  // negated where yr0 is negative.
  assign negative[0] = yr[0] < 0;
  assign negative[1] = yr[1] < 0;
  assign combined = (negative[0] == negative[1]) ? 15'(yr[0]) - 15'(yr[1]) : 15'(yr[0]) + 15'(yr[1]);
  assign stronger = negative[0] ? (combined > 0) : (combined < 0);
  assign yr_strong = stronger ? yr[1] : yr[0];

  // phase tracker, a step for each position while the stronger is decided
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic signed [15:0] error;
      logic signed [15:0] step;
      error = negative[p] ? -16'(yi[p]) : 16'(yi[p]);
      step = error >>> symbol_gain_shift;
      next_phase[p] = phase + step;
    end
  end

  // The load for a frame's first symbol lands on the same edge as the last
  // step of the previous frame at the earliest, and wins.
  always_ff @(posedge gclk) begin
    if (chip_first_symbol) begin
      phase <= {frame_phase_init, 8'h00};
    end else if (track_valid) begin
      phase <= next_phase[stronger];
    end
  end

  always_ff @(posedge gclk) begin
    map_combined <= combined;
    map_negate <= negative[0];
    map_polarity <= 15'(yr_strong);
    map_shift <= symbol_llr_shift;
  end

  always_ff @(posedge clk_fe) begin
    if (rst) begin
      map_valid <= 1'b0;
      map_start <= 1'b0;
    end else begin
      map_valid <= track_valid;
      map_start <= track_start;
    end
  end

  // LLR mapper
  assign map_difference = map_negate ? -map_combined : map_combined;

  // A frame start is written as a marker entry of its own, with no LLRs,
  // delayed as a symbol is so that it follows the previous frame's last pair.
  // It reaches the deinterleaver even when the frame forms no symbol.
  always_ff @(posedge clk_fe) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= map_valid || map_start;
    end
  end

  always_ff @(posedge clk_fe) begin
    pair_data <= {map_start, saturate(map_difference >>> map_shift), saturate(map_polarity >>> map_shift)};
  end

endmodule
