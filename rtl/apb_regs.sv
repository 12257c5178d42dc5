module apb_regs (
  input  logic        clk_apb,
  input  logic        rst_apb,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // the two byte-address bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic        cfg_rx_en,
  output logic [3:0]  cfg_max_iter,
  output logic [2:0]  cfg_burst_m1,
  output logic [3:0]  cfg_guard,
  output logic [31:0] cfg_spread,
  output logic [7:0]  cfg_phase_init,
  output logic [3:0]  cfg_gain_shift,
  output logic [3:0]  cfg_llr_shift,
  output logic        cfg_write,
  input  logic        busy,

  input  logic [31:0] apb_cw_count,
  input  logic [15:0] apb_drop_count,
  input  logic [15:0] apb_trunc_count,
  input  logic [31:0] apb_fail_count,
  input  logic        apb_rx_running,
  input  logic        apb_update
);

  localparam logic [9:0] ID         = 10'h000;
  localparam logic [9:0] CTRL       = 10'h001;
  localparam logic [9:0] MAX_ITER   = 10'h002;
  localparam logic [9:0] FORMAT     = 10'h003;
  localparam logic [9:0] SPREAD     = 10'h004;
  localparam logic [9:0] TRACK      = 10'h005;
  localparam logic [9:0] STATUS     = 10'h006;
  localparam logic [9:0] CW_COUNT   = 10'h008;
  localparam logic [9:0] DROP_COUNT = 10'h009;
  localparam logic [9:0] FAIL_COUNT = 10'h00A;
  localparam logic [9:0] IRQ_STATUS = 10'h00C;
  localparam logic [9:0] IRQ_ENABLE = 10'h00D;

  localparam logic [31:0] ID_VALUE = 32'h4252_5801;

  logic [9:0]  word;
  logic        access;
  logic        complete;
  logic        response;
  logic        response_error;
  logic        listed;
  logic        writable;
  logic        refused;
  logic        error;
  logic        write;
  logic [31:0] read_data;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [15:0] drop_previous;
  logic [15:0] trunc_previous;
  logic [31:0] fail_previous;
  logic [2:0]  moved;

  assign word = apb_paddr[11:2];

  // one wait state: the response is registered in the first access cycle
  assign access = apb_psel && apb_penable && !apb_pready;
  assign complete = apb_psel && apb_penable && apb_pready;

  always_comb begin
    listed = 1'b1;
    writable = 1'b0;
    case (word)
      ID, STATUS, CW_COUNT, DROP_COUNT, FAIL_COUNT: ;
      CTRL, MAX_ITER, FORMAT, SPREAD, TRACK, IRQ_STATUS, IRQ_ENABLE: writable = 1'b1;
      default: listed = 1'b0;
    endcase
  end

  assign refused = (word == MAX_ITER) && ((apb_pwdata[3:0] == 4'd0) || (apb_pwdata[3:0] > 4'd8));
  assign error = !listed || (apb_pwrite && (!writable || refused));
  assign write = complete && apb_pwrite && !error;

  // read mux
  always_comb begin
    read_data = '0;
    case (word)
      ID: read_data = ID_VALUE;
      CTRL: read_data[0] = cfg_rx_en;
      MAX_ITER: read_data[3:0] = cfg_max_iter;
      FORMAT: read_data = {20'd0, cfg_guard, 5'd0, cfg_burst_m1};
      SPREAD: read_data = cfg_spread;
      TRACK: read_data = {16'd0, cfg_llr_shift, cfg_gain_shift, cfg_phase_init};
      STATUS: read_data[1:0] = {busy, apb_rx_running};
      CW_COUNT: read_data = apb_cw_count;
      DROP_COUNT: read_data = {apb_trunc_count, apb_drop_count};
      FAIL_COUNT: read_data = apb_fail_count;
      IRQ_STATUS: read_data[2:0] = irq_status;
      IRQ_ENABLE: read_data[2:0] = irq_enable;
      default: ;
    endcase
  end

  // The response registers keep running through reset, which only masks
  // apb_pready, so that an access set up in the first cycle after
  // rst_apb_n rises still takes one wait state. The write itself lands on
  // the completing edge, when the reset is over.
  always_ff @(posedge clk_apb) begin
    response <= access;
  end

  always_ff @(posedge clk_apb) begin
    if (access) begin
      response_error <= error;
      apb_prdata <= apb_pwrite ? 32'd0 : read_data;
    end else if (rst_apb) begin
      response_error <= 1'b0;
      apb_prdata <= '0;
    end
  end

  assign apb_pready = response && !rst_apb;
  assign apb_pslverr = apb_pready && response_error;

  // configuration
  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      cfg_rx_en <= 1'b0;
      cfg_max_iter <= 4'd8;
      cfg_burst_m1 <= 3'd0;
      cfg_guard <= 4'd0;
      cfg_spread <= '0;
      cfg_phase_init <= 8'h00;
      cfg_gain_shift <= 4'd6;
      cfg_llr_shift <= 4'd2;
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= write && (word == CTRL || word == MAX_ITER || word == FORMAT || word == SPREAD || word == TRACK);
      if (write) begin
        case (word)
          CTRL: cfg_rx_en <= apb_pwdata[0];
          MAX_ITER: cfg_max_iter <= apb_pwdata[3:0];
          FORMAT: begin
            cfg_burst_m1 <= apb_pwdata[2:0];
            cfg_guard <= apb_pwdata[11:8];
          end
          SPREAD: cfg_spread <= apb_pwdata;
          TRACK: begin
            cfg_phase_init <= apb_pwdata[7:0];
            cfg_gain_shift <= apb_pwdata[11:8];
            cfg_llr_shift <= apb_pwdata[15:12];
          end
          default: ;
        endcase
      end
    end
  end

  // counter moves, judged against the copy one cycle old
  always_ff @(posedge clk_apb) begin
    drop_previous <= apb_drop_count;
    trunc_previous <= apb_trunc_count;
    fail_previous <= apb_fail_count;
  end

  assign moved[0] = apb_update && (apb_drop_count != drop_previous);
  assign moved[1] = apb_update && (apb_trunc_count != trunc_previous);
  assign moved[2] = apb_update && (apb_fail_count != fail_previous);

  // interrupt; a move wins over a clear in the same cycle
  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      irq_status <= '0;
      irq_enable <= '0;
    end else begin
      if (write && word == IRQ_STATUS) begin
        irq_status <= (irq_status & ~apb_pwdata[2:0]) | moved;
      end else begin
        irq_status <= irq_status | moved;
      end
      if (write && word == IRQ_ENABLE) begin
        irq_enable <= apb_pwdata[2:0];
      end
    end
  end

  assign apb_irq = |(irq_status & irq_enable);

endmodule
