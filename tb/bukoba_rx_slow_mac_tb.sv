`timescale 1ns/1ps

// A MAC slower than the stream. The workload case is sent twice, as two
// frames at the fastest format with no gaps, while the MAC takes one
// codeword and then nothing for 1,000 to 1,400 clk_core cycles, drawn anew
// each time: about two codewords of the stream. The decoders fill, and from
// then on about every other codeword is dropped for want of a bank, each
// right after one that is delivered. The gap moves each of these drops to
// another point of the previous codeword's move from its bank to a decoder,
// some of them while that bank is being read. Every delivered codeword must
// equal the case, at least 20 drops must follow a delivered codeword, and
// the counters must agree with what the MAC saw.

module bukoba_rx_slow_mac_tb;

  localparam int COPIES = 2;
  localparam int MAX_CODEWORDS = 40;
  localparam int MAX_FE_LINES = 24000;
  localparam int MAX_REGS = 16;
  localparam int MAC_BEATS = 9;
  localparam int GAP_MIN = 1000;
  localparam int GAP_MAX = 1400;
  localparam int MIN_DROPS_AFTER_DELIVERY = 20;

  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] CW_COUNT = 12'h020;
  localparam logic [11:0] DROP_COUNT = 12'h024;
  localparam logic [11:0] FAIL_COUNT = 12'h028;

  real   core_period_ns = 7.299;
  real   fe_period_ns = 8.012;
  real   apb_period_ns = 20.0;
  string cases = "tests/cases/bukoba_rx";
  int unsigned seed;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fe_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic        fe_valid = 1'b0;
  logic        fe_start = 1'b0;
  logic [63:0] fe_data = '0;
  logic        mac_valid;
  logic [31:0] mac_data;
  logic        mac_last;
  logic [15:0] mac_status;
  logic        mac_ready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  bukoba_rx dut (
    .clk_core    (clk_core),
    .clk_fe      (clk_fe),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_fe_n    (rst_fe_n),
    .rst_apb_n   (rst_apb_n),
    .fe_valid    (fe_valid),
    .fe_start    (fe_start),
    .fe_data     (fe_data),
    .mac_valid   (mac_valid),
    .mac_data    (mac_data),
    .mac_last    (mac_last),
    .mac_status  (mac_status),
    .mac_ready   (mac_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  bit finished = 1'b0;

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test slow_mac, %0.3f ns)", reason, $realtime);
    end
    $finish;
  endfunction

  initial begin
    #1;
    #(2.0e6);
    fail("watchdog");
  end

  // clocks, started out of phase, as in the top-level bench

  task automatic run_clock(ref logic clk, input real period_ns, input real phase_ns);
    real high;
    #(phase_ns);
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high) clk = 1'b1;
      #(period_ns - high) clk = 1'b0;
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    fork
      run_clock(clk_core, core_period_ns, 1.0);
      run_clock(clk_fe, fe_period_ns, 2.3);
      run_clock(clk_apb, apb_period_ns, 1.7);
    join
  end

  // the workload case

  logic [66:0] fe_table [MAX_FE_LINES];
  logic [31:0] expect_table [MAX_CODEWORDS * 10];
  logic [43:0] regs_table [MAX_REGS];
  logic [31:0] count_value [1];
  int          codewords;
  int          fe_lines;
  int          reg_count;

  function automatic int line_count(input string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while ($fgets(line, fd) != 0)
      if (line.len() > 1)
        count++;
    $fclose(fd);
    return count;
  endfunction

  task automatic load_workload();
    string folder;
    folder = {cases, "/workload/"};
    if (line_count({folder, "count.hex"}) != 1)
      fail($sformatf("missing %scount.hex", folder));
    $readmemh({folder, "count.hex"}, count_value);
    codewords = int'(count_value[0]);
    if (codewords < 1 || codewords > MAX_CODEWORDS)
      fail($sformatf("workload case has %0d codewords", codewords));
    if (line_count({folder, "expect.hex"}) != 10 * codewords)
      fail("workload case: expect.hex length");
    reg_count = line_count({folder, "regs.hex"});
    fe_lines = line_count({folder, "fe.hex"});
    if (reg_count < 1 || reg_count > MAX_REGS || fe_lines < 1 || fe_lines > MAX_FE_LINES)
      fail("workload case: regs.hex or fe.hex missing or too large for the bench");
    $readmemh({folder, "expect.hex"}, expect_table);
    $readmemh({folder, "regs.hex"}, regs_table);
    $readmemh({folder, "fe.hex"}, fe_table);
    if (!fe_table[0][64])
      fail("workload case: fe.hex does not begin with a frame start");
  endtask

  // APB master: signals change on the falling edge, so pready seen there is
  // the value of the next rising edge

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    @(negedge clk_apb);
    while (apb_pready !== 1'b1)
      @(negedge clk_apb);
    // the access completes on the next rising edge
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0)
      fail($sformatf("APB %s of %03x refused", write ? "write" : "read", addr));
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_access(1'b0, addr, 32'd0, data);
  endtask

  task automatic configure();
    logic [31:0] data;
    int polls;
    for (int r = 0; r < reg_count; r++)
      apb_access(1'b1, regs_table[r][43:32], regs_table[r][31:0], data);
    polls = 0;
    apb_read(STATUS, data);
    while (data[1]) begin
      polls++;
      if (polls > 12)
        fail("STATUS shows a configuration transfer for over 40 APB cycles");
      apb_read(STATUS, data);
    end
  endtask

  // front end: the case's beats, once for each copy, with no gaps

  int fe_sent = 0;
  bit configured = 1'b0;

  initial begin
    logic [66:0] line;
    forever begin
      @(negedge clk_fe);
      if (fe_sent < COPIES * fe_lines && rst_fe_n && configured) begin
        line = fe_table[fe_sent % fe_lines];
        fe_valid = 1'b1;
        fe_start = line[64];
        fe_data = line[63:0];
        fe_sent++;
      end else begin
        fe_valid = 1'b0;
        fe_start = $urandom_range(1);
        fe_data = {$urandom, $urandom};
      end
    end
  end

  // MAC: ready until a codeword's last beat is taken, then low for a gap

  int          gap_left = 0;
  bit          mac_held = 1'b0;
  logic [31:0] held_data;
  logic        held_last;
  logic [15:0] held_status;
  int          beat = 0;
  logic [31:0] beats [MAC_BEATS];
  int          next_seq = 0;
  int          last_delivered = -1;
  int          delivered = 0;
  int          drops_after_delivery = 0;
  int          not_converged = 0;

  function automatic void check_codeword(input logic [15:0] status);
    int seq;
    int index;
    logic [31:0] case_status;
    seq = int'(status[15:8]);
    if (seq < next_seq || seq >= COPIES * codewords)
      fail($sformatf("sequence number %0d after %0d", seq, next_seq - 1));
    if (seq > next_seq && next_seq == last_delivered + 1)
      drops_after_delivery++;
    index = seq % codewords;
    case_status = expect_table[index * 10 + 9];
    if (status[7:0] !== case_status[7:0])
      fail($sformatf("codeword %0d (workload %0d): mac_status %04x, expected %02x%02x", seq, index,
                     status, seq[7:0], case_status[7:0]));
    for (int b = 0; b < MAC_BEATS; b++)
      if (beats[b] !== expect_table[index * 10 + b])
        fail($sformatf("codeword %0d (workload %0d) beat %0d: mac_data %08x, expected %08x", seq, index, b,
                       beats[b], expect_table[index * 10 + b]));
    if (!status[4])
      not_converged++;
    next_seq = seq + 1;
    last_delivered = seq;
    delivered++;
  endfunction

  initial begin
    forever begin
      @(negedge clk_core);
      if (!rst_core_n) begin
        mac_ready = 1'b0;
      end else begin
        if (mac_held && !(mac_valid === 1'b1 && mac_data === held_data && mac_last === held_last &&
                          mac_status === held_status))
          fail("MAC beat changed or withdrawn before it was accepted");
        if (gap_left > 0) begin
          gap_left--;
          mac_ready = 1'b0;
        end else begin
          mac_ready = 1'b1;
        end
        if (mac_valid === 1'b1 && mac_ready) begin
          beats[beat] = mac_data;
          if (beat < MAC_BEATS - 1) begin
            if (mac_last !== 1'b0 || mac_status !== 16'd0)
              fail($sformatf("mac_last or mac_status %04x on beat %0d", mac_status, beat));
            beat++;
          end else begin
            if (mac_last !== 1'b1)
              fail("no mac_last on the ninth beat");
            check_codeword(mac_status);
            beat = 0;
            gap_left = $urandom_range(GAP_MAX, GAP_MIN);
          end
        end
        mac_held = (mac_valid === 1'b1) && !mac_ready;
        held_data = mac_data;
        held_last = mac_last;
        held_status = mac_status;
      end
    end
  end

  // the run

  initial begin
    logic [31:0] cw;
    logic [31:0] drops;
    logic [31:0] fails;
    real limit;

    void'($value$plusargs("cases=%s", cases));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_workload();
    fork
      begin
        #(32 * core_period_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(32 * fe_period_ns);
        rst_fe_n = 1'b1;
      end
      begin
        #(16 * apb_period_ns);
        @(negedge clk_apb);
        rst_apb_n = 1'b1;
      end
    join
    repeat (4) @(negedge clk_apb);
    configure();
    configured = 1'b1;

    // every started codeword delivered or counted as dropped
    while (fe_sent < COPIES * fe_lines)
      @(posedge clk_fe);
    limit = $realtime + 400000.0;
    do begin
      repeat (64) @(posedge clk_apb);
      apb_read(CW_COUNT, cw);
      apb_read(DROP_COUNT, drops);
      if ($realtime > limit)
        fail($sformatf("CW_COUNT %0d and DROP_COUNT %08x do not account for %0d codewords", cw, drops,
                       COPIES * codewords));
    end while (beat != 0 || cw + drops[15:0] != COPIES * codewords);
    repeat (3000) @(posedge clk_core);
    apb_read(CW_COUNT, cw);
    apb_read(DROP_COUNT, drops);
    apb_read(FAIL_COUNT, fails);
    $display("CW_COUNT %0d, DROP_COUNT %08x, FAIL_COUNT %0d", cw, drops, fails);
    $display("delivered %0d of %0d, %0d dropped, %0d of them right after a delivered one, %0d not converged",
             delivered, COPIES * codewords, COPIES * codewords - delivered, drops_after_delivery, not_converged);
    if (cw != delivered || drops != 32'(COPIES * codewords - delivered) || fails != not_converged)
      fail($sformatf("counters CW_COUNT %0d, DROP_COUNT %08x, FAIL_COUNT %0d; the MAC saw %0d delivered, %0d not converged",
                     cw, drops, fails, delivered, not_converged));
    if (drops_after_delivery < MIN_DROPS_AFTER_DELIVERY)
      fail($sformatf("%0d codewords dropped right after a delivered one, expected %0d or more",
                     drops_after_delivery, MIN_DROPS_AFTER_DELIVERY));
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  end

endmodule
