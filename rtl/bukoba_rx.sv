module bukoba_rx (
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        clk_apb,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,
  input  logic        rst_apb_n,

  input  logic        fe_valid,
  input  logic        fe_start,
  input  logic [63:0] fe_data,

  output logic        mac_valid,
  output logic [31:0] mac_data,
  output logic        mac_last,
  output logic [15:0] mac_status,
  input  logic        mac_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0] scan_out
);

  localparam int DECODERS = 4;

  // resets
  logic rst_core;
  logic rst_fe;
  logic rst_apb;
  logic dec_rst_n;

  // register file to configuration handshake
  logic        cfg_rx_en;
  logic [3:0]  cfg_max_iter;
  logic [2:0]  cfg_burst_m1;
  logic [3:0]  cfg_guard;
  logic [31:0] cfg_spread;
  logic [7:0]  cfg_phase_init;
  logic [3:0]  cfg_gain_shift;
  logic [3:0]  cfg_llr_shift;
  logic        cfg_write;
  logic        cfg_busy;

  // configuration in the front-end domain
  logic        fe_valid_cfg;
  logic        fe_rx_en;
  logic [2:0]  fe_burst_m1;
  logic [3:0]  fe_guard;
  logic [31:0] fe_spread;
  logic [7:0]  fe_phase_init;
  logic [3:0]  fe_gain_shift;
  logic [3:0]  fe_llr_shift;

  // configuration in the core domain
  logic        core_valid_cfg;
  logic [3:0]  core_max_iter;

  // front end to fifo
  logic        fe_pair_valid;
  logic [12:0] fe_pair_data;
  logic        rx_running;

  // fifo to deinterleaver
  logic        pair_valid;
  logic [12:0] pair_data;
  logic        pair_ready;

  // deinterleaver to dealer
  logic        cw_valid;
  logic [47:0] cw_data;
  logic        cw_last;
  logic [7:0]  cw_seq;
  logic        cw_ready;

  // dealer to decoders
  logic [DECODERS-1:0] llr_valid;
  logic [47:0]         llr_data;
  logic                llr_last;
  logic [DECODERS-1:0] llr_ready;

  // decoders to collector
  logic [DECODERS-1:0]        res_valid;
  logic [DECODERS-1:0] [31:0] res_data;
  logic [DECODERS-1:0]        res_last;
  logic [DECODERS-1:0] [4:0]  res_status;
  logic [DECODERS-1:0]        res_ready;

  // sequence queue
  logic [7:0]  seq_data;
  logic        seq_pop;

  // counters
  logic [31:0] cw_count;
  logic [15:0] drop_count;
  logic [15:0] trunc_count;
  logic [31:0] fail_count;

  // status in the apb domain
  logic [31:0] apb_cw_count;
  logic [15:0] apb_drop_count;
  logic [15:0] apb_trunc_count;
  logic [31:0] apb_fail_count;
  logic        apb_rx_running;
  logic        apb_update;

  // reset synchronizers
  rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  rst_sync u_rst_fe (
    .clk       (clk_fe),
    .rst_in_n  (rst_fe_n),
    .test_mode (test_mode),
    .rst       (rst_fe)
  );

  rst_sync u_rst_apb (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst       (rst_apb)
  );

  // the partitions register their reset at the pin
  assign dec_rst_n = ~rst_core;

  // receive path
  fe_rx u_fe_rx (
    .clk_fe         (clk_fe),
    .rst            (rst_fe),
    .scan_en        (scan_en),
    .fe_valid       (fe_valid),
    .fe_start       (fe_start),
    .fe_data        (fe_data),
    .cfg_valid      (fe_valid_cfg),
    .cfg_rx_en      (fe_rx_en),
    .cfg_burst_m1   (fe_burst_m1),
    .cfg_guard      (fe_guard),
    .cfg_spread     (fe_spread),
    .cfg_phase_init (fe_phase_init),
    .cfg_gain_shift (fe_gain_shift),
    .cfg_llr_shift  (fe_llr_shift),
    .pair_valid     (fe_pair_valid),
    .pair_data      (fe_pair_data),
    .rx_running     (rx_running)
  );

  llr_fifo u_llr_fifo (
    .wr_clk   (clk_fe),
    .wr_rst   (rst_fe),
    .wr_valid (fe_pair_valid),
    .wr_data  (fe_pair_data),
    .rd_clk   (clk_core),
    .rd_rst   (rst_core),
    .rd_valid (pair_valid),
    .rd_data  (pair_data),
    .rd_ready (pair_ready)
  );

  deint u_deint (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .pair_ready  (pair_ready),
    .cw_valid    (cw_valid),
    .cw_data     (cw_data),
    .cw_last     (cw_last),
    .cw_seq      (cw_seq),
    .cw_ready    (cw_ready),
    .drop_count  (drop_count),
    .trunc_count (trunc_count)
  );

  cw_deal u_deal (
    .clk       (clk_core),
    .rst       (rst_core),
    .cfg_valid (core_valid_cfg),
    .cw_valid  (cw_valid),
    .cw_data   (cw_data),
    .cw_last   (cw_last),
    .cw_seq    (cw_seq),
    .cw_ready  (cw_ready),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .llr_last  (llr_last),
    .llr_ready (llr_ready),
    .seq_data  (seq_data),
    .seq_pop   (seq_pop)
  );

  // decoder partitions
  ldpc_dec u_dec0 (
    .clk_core     (clk_core),
    .rst_core_n   (dec_rst_n),
    .llr_valid    (llr_valid[0]),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .llr_ready    (llr_ready[0]),
    .res_valid    (res_valid[0]),
    .res_data     (res_data[0]),
    .res_last     (res_last[0]),
    .res_status   (res_status[0]),
    .res_ready    (res_ready[0]),
    .cfg_max_iter (core_max_iter),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:0]),
    .scan_out     (scan_out[15:0])
  );

  ldpc_dec u_dec1 (
    .clk_core     (clk_core),
    .rst_core_n   (dec_rst_n),
    .llr_valid    (llr_valid[1]),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .llr_ready    (llr_ready[1]),
    .res_valid    (res_valid[1]),
    .res_data     (res_data[1]),
    .res_last     (res_last[1]),
    .res_status   (res_status[1]),
    .res_ready    (res_ready[1]),
    .cfg_max_iter (core_max_iter),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:16]),
    .scan_out     (scan_out[31:16])
  );

  ldpc_dec u_dec2 (
    .clk_core     (clk_core),
    .rst_core_n   (dec_rst_n),
    .llr_valid    (llr_valid[2]),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .llr_ready    (llr_ready[2]),
    .res_valid    (res_valid[2]),
    .res_data     (res_data[2]),
    .res_last     (res_last[2]),
    .res_status   (res_status[2]),
    .res_ready    (res_ready[2]),
    .cfg_max_iter (core_max_iter),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[47:32]),
    .scan_out     (scan_out[47:32])
  );

  ldpc_dec u_dec3 (
    .clk_core     (clk_core),
    .rst_core_n   (dec_rst_n),
    .llr_valid    (llr_valid[3]),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .llr_ready    (llr_ready[3]),
    .res_valid    (res_valid[3]),
    .res_data     (res_data[3]),
    .res_last     (res_last[3]),
    .res_status   (res_status[3]),
    .res_ready    (res_ready[3]),
    .cfg_max_iter (core_max_iter),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[63:48]),
    .scan_out     (scan_out[63:48])
  );

  // results in codeword order
  cw_collect u_collect (
    .clk        (clk_core),
    .rst        (rst_core),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_last   (res_last),
    .res_status (res_status),
    .res_ready  (res_ready),
    .seq_data   (seq_data),
    .seq_pop    (seq_pop),
    .mac_valid  (mac_valid),
    .mac_data   (mac_data),
    .mac_last   (mac_last),
    .mac_status (mac_status),
    .mac_ready  (mac_ready),
    .cw_count   (cw_count),
    .fail_count (fail_count)
  );

  // registers and crossings
  apb_regs u_apb (
    .clk_apb         (clk_apb),
    .rst_apb         (rst_apb),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .cfg_rx_en       (cfg_rx_en),
    .cfg_max_iter    (cfg_max_iter),
    .cfg_burst_m1    (cfg_burst_m1),
    .cfg_guard       (cfg_guard),
    .cfg_spread      (cfg_spread),
    .cfg_phase_init  (cfg_phase_init),
    .cfg_gain_shift  (cfg_gain_shift),
    .cfg_llr_shift   (cfg_llr_shift),
    .cfg_write       (cfg_write),
    .busy            (cfg_busy),
    .apb_cw_count    (apb_cw_count),
    .apb_drop_count  (apb_drop_count),
    .apb_trunc_count (apb_trunc_count),
    .apb_fail_count  (apb_fail_count),
    .apb_rx_running  (apb_rx_running),
    .apb_update      (apb_update)
  );

  cfg_sync u_cfg_sync (
    .clk_apb        (clk_apb),
    .rst_apb        (rst_apb),
    .cfg_rx_en      (cfg_rx_en),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_burst_m1   (cfg_burst_m1),
    .cfg_guard      (cfg_guard),
    .cfg_spread     (cfg_spread),
    .cfg_phase_init (cfg_phase_init),
    .cfg_gain_shift (cfg_gain_shift),
    .cfg_llr_shift  (cfg_llr_shift),
    .cfg_write      (cfg_write),
    .busy           (cfg_busy),
    .clk_fe         (clk_fe),
    .rst_fe         (rst_fe),
    .fe_valid_cfg   (fe_valid_cfg),
    .fe_rx_en       (fe_rx_en),
    .fe_burst_m1    (fe_burst_m1),
    .fe_guard       (fe_guard),
    .fe_spread      (fe_spread),
    .fe_phase_init  (fe_phase_init),
    .fe_gain_shift  (fe_gain_shift),
    .fe_llr_shift   (fe_llr_shift),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .core_valid_cfg (core_valid_cfg),
    .core_max_iter  (core_max_iter)
  );

  stat_sync u_stat_sync (
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .cw_count        (cw_count),
    .drop_count      (drop_count),
    .trunc_count     (trunc_count),
    .fail_count      (fail_count),
    .clk_fe          (clk_fe),
    .rst_fe          (rst_fe),
    .rx_running      (rx_running),
    .clk_apb         (clk_apb),
    .rst_apb         (rst_apb),
    .apb_cw_count    (apb_cw_count),
    .apb_drop_count  (apb_drop_count),
    .apb_trunc_count (apb_trunc_count),
    .apb_fail_count  (apb_fail_count),
    .apb_rx_running  (apb_rx_running),
    .apb_update      (apb_update)
  );

  // The top's own chains are stitched after placement, so their outputs are
  // tied low here and their inputs are read only by the stitched netlist.
  assign scan_out[71:64] = '0;

endmodule
