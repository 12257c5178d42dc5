`timescale 1ns/1ps

module bukoba_rx_tb;

  localparam int CASES = 7;
  localparam int MAX_CODEWORDS = 40;
  localparam int MAX_FE_LINES = 49152;
  localparam int MAX_REGS = 16;
  localparam int MAC_BEATS = 9;

  // case numbers
  localparam int BASIC = 0;
  localparam int WORKLOAD = 1;
  localparam int FORMAT = 2;
  localparam int PHASE45 = 3;
  localparam int TRUNCATE = 4;
  localparam int SATURATE = 5;
  localparam int SYNDROME = 6;

  // registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] MAX_ITER = 12'h008;
  localparam logic [11:0] FORMAT_REG = 12'h00C;
  localparam logic [11:0] SPREAD = 12'h010;
  localparam logic [11:0] TRACK = 12'h014;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] CW_COUNT = 12'h020;
  localparam logic [11:0] DROP_COUNT = 12'h024;
  localparam logic [11:0] FAIL_COUNT = 12'h028;
  localparam logic [11:0] IRQ_STATUS = 12'h030;
  localparam logic [11:0] IRQ_ENABLE = 12'h034;

  // minimum reset lengths in cycles of each domain
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 16;

  // what a started codeword must do
  localparam int MAY_DROP = 0;
  localparam int MUST = 1;
  localparam int NEVER = 2;
  localparam int CUT = 3;

  // mac_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_NEVER = 3;

  // fe_start handling of a front-end job
  localparam int STARTS_AS_FILE = 0;
  localparam int STARTS_NONE = 1;
  localparam int GARBAGE = 2;

  real core_period_ns = 7.299;
  real fe_period_ns = 8.012;
  real apb_period_ns = 20.0;
  string test = "basic";
  string cases = "tests/cases/bukoba_rx";
  int unsigned seed = 1;
  real watchdog_ns = 2.0e6;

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
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ('0),
    .scan_out    ()
  );

  // failure and pass

  bit finished = 1'b0;

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test, $realtime);
    end
    $finish;
  endfunction

  initial begin
    #1;
    #(watchdog_ns);
    fail("watchdog");
  end

  // clocks, started out of phase

  initial begin
    real high;
    #1.0;
    high = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(high) clk_core = 1'b1;
      #(core_period_ns - high) clk_core = 1'b0;
    end
  end

  initial begin
    real high;
    #2.3;
    high = $floor(fe_period_ns * 500.0) / 1000.0;
    forever begin
      #(high) clk_fe = 1'b1;
      #(fe_period_ns - high) clk_fe = 1'b0;
    end
  end

  initial begin
    real high;
    #1.7;
    high = $floor(apb_period_ns * 500.0) / 1000.0;
    forever begin
      #(high) clk_apb = 1'b1;
      #(apb_period_ns - high) clk_apb = 1'b0;
    end
  end

  longint core_cycle = 0;
  longint fe_cycle = 0;
  longint apb_cycle = 0;
  int     core_reset_edges = 0;
  int     fe_reset_edges = 0;
  int     apb_reset_edges = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
  end

  always @(posedge clk_fe) begin
    fe_cycle <= fe_cycle + 1;
    fe_reset_edges <= rst_fe_n ? 0 : fe_reset_edges + 1;
  end

  always @(posedge clk_apb) begin
    apb_cycle <= apb_cycle + 1;
    apb_reset_edges <= rst_apb_n ? 0 : apb_reset_edges + 1;
  end

  // case files

  logic [66:0] fe_table [MAX_FE_LINES];
  logic [31:0] expect_table [CASES * MAX_CODEWORDS * 10];
  logic [3:0]  kind_table [CASES * MAX_CODEWORDS];
  logic [43:0] regs_table [CASES * MAX_REGS];
  logic [31:0] single_value [1];
  bit          case_loaded [CASES];
  int          case_count [CASES];
  int          fe_base [CASES];
  int          fe_lines [CASES];
  int          reg_count [CASES];
  int          codeword_line [CASES][MAX_CODEWORDS];
  int          frame_line [CASES][MAX_CODEWORDS];
  int          beats_per_codeword [CASES];
  int          fe_used = 0;

  function automatic string case_name(input int id);
    case (id)
      BASIC:    return "basic";
      WORKLOAD: return "workload";
      FORMAT:   return "format";
      PHASE45:  return "phase45";
      TRUNCATE: return "truncate";
      SATURATE: return "saturate";
      default:  return "syndrome";
    endcase
  endfunction

  function automatic int line_count(input string path);
    int fd;
    int count;
    int got;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    got = $fgets(line, fd);
    while (got != 0) begin
      if (line.len() > 1)
        count++;
      got = $fgets(line, fd);
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic int require_file(input string path);
    int found;
    found = line_count(path);
    if (found <= 0)
      fail($sformatf("missing or empty %s", path));
    return found;
  endfunction

  task automatic load_case(input int id);
    string folder;
    int count;
    int lines;
    int regs;
    int position;
    int started;
    int frame;
    logic [31:0] format_value;

    if (case_loaded[id])
      return;
    folder = {cases, "/", case_name(id), "/"};
    void'(require_file({folder, "count.hex"}));
    $readmemh({folder, "count.hex"}, single_value);
    count = int'(single_value[0]);
    if (count < 1 || count > MAX_CODEWORDS)
      fail($sformatf("case %s has %0d codewords", case_name(id), count));
    if (require_file({folder, "expect.hex"}) != 10 * count)
      fail($sformatf("case %s: expect.hex length", case_name(id)));
    if (require_file({folder, "kind.hex"}) != count)
      fail($sformatf("case %s: kind.hex length", case_name(id)));
    regs = require_file({folder, "regs.hex"});
    lines = require_file({folder, "fe.hex"});
    if (regs > MAX_REGS || fe_used + lines > MAX_FE_LINES)
      fail($sformatf("case %s is too large for the bench", case_name(id)));
    $readmemh({folder, "expect.hex"}, expect_table, id * MAX_CODEWORDS * 10);
    $readmemh({folder, "kind.hex"}, kind_table, id * MAX_CODEWORDS);
    $readmemh({folder, "regs.hex"}, regs_table, id * MAX_REGS);
    $readmemh({folder, "fe.hex"}, fe_table, fe_used);
    case_count[id] = count;
    reg_count[id] = regs;
    fe_base[id] = fe_used;
    fe_lines[id] = lines;
    fe_used += lines;

    // codeword starts from the frame starts and the case's format
    format_value = 32'd0;
    for (int r = 0; r < regs; r++)
      if (regs_table[id * MAX_REGS + r][43:32] == FORMAT_REG)
        format_value = regs_table[id * MAX_REGS + r][31:0];
    beats_per_codeword[id] = 288 * (2 * (int'(format_value[2:0]) + 1) + int'(format_value[11:8]));
    position = 0;
    started = 0;
    frame = 0;
    for (int line = 0; line < lines; line++) begin
      if (fe_table[fe_base[id] + line][64]) begin
        position = 0;
        frame = line;
      end
      if (position % beats_per_codeword[id] == 0) begin
        if (started < MAX_CODEWORDS) begin
          codeword_line[id][started] = line;
          frame_line[id][started] = frame;
        end
        started++;
      end
      position++;
    end
    if (started != count)
      fail($sformatf("case %s: %0d codewords start in fe.hex, count.hex says %0d",
                     case_name(id), started, count));
    for (int index = 0; index < count; index++)
      if (expect_table[(id * MAX_CODEWORDS + index) * 10 + 9][15:8] != index[7:0])
        fail($sformatf("case %s: sequence number of codeword %0d in expect.hex", case_name(id), index));
    case_loaded[id] = 1'b1;
  endtask

  function automatic logic [31:0] expected_beat(input int id, input int index, input int beat);
    return expect_table[(id * MAX_CODEWORDS + index) * 10 + beat];
  endfunction

  // front-end driver

  typedef struct {
    int id;
    int first;
    int count;
    int starts;
  } fe_job_t;

  fe_job_t fe_jobs [$];
  fe_job_t fe_current;
  bit      fe_active = 1'b0;
  int      fe_position = 0;
  int      fe_jobs_queued = 0;
  int      fe_jobs_done = 0;
  int      fe_gap_percent = 0;

  initial begin
    logic [66:0] line;
    forever begin
      @(negedge clk_fe);
      if (!fe_active && fe_jobs.size() > 0) begin
        fe_current = fe_jobs.pop_front();
        fe_active = 1'b1;
        fe_position = 0;
      end
      if (fe_active && !(fe_gap_percent > 0 && $urandom_range(99) < fe_gap_percent)) begin
        fe_valid = 1'b1;
        if (fe_current.starts == GARBAGE) begin
          fe_start = (fe_position == 0);
          fe_data = {$urandom, $urandom};
        end else begin
          line = fe_table[fe_base[fe_current.id] + fe_current.first + fe_position];
          fe_start = (fe_current.starts == STARTS_AS_FILE) && line[64];
          fe_data = line[63:0];
        end
        fe_position++;
        if (fe_position == fe_current.count) begin
          fe_active = 1'b0;
          fe_jobs_done++;
        end
      end else begin
        // fe_start and fe_data are read only with fe_valid
        fe_valid = 1'b0;
        fe_start = $urandom_range(1);
        fe_data = {$urandom, $urandom};
      end
    end
  end

  task automatic send_fe(input int id, input int first, input int count, input int starts = STARTS_AS_FILE);
    fe_job_t job;
    job.id = id;
    job.first = first;
    job.count = count;
    job.starts = starts;
    fe_jobs.push_back(job);
    fe_jobs_queued++;
  endtask

  task automatic wait_fe_done();
    while (fe_jobs_done < fe_jobs_queued)
      @(posedge clk_fe);
  endtask

  // returns once the running job has sent this many beats.
  task automatic wait_fe_position(input int beats);
    while (!(fe_active && fe_position >= beats))
      @(posedge clk_fe);
  endtask

  // expected codewords of the current core reset period, in start order

  typedef struct {
    int id;
    int index;
    int policy;
    int limit;
  } plan_t;

  plan_t  plan [$];
  int     next_plan = 0;
  int     delivered = 0;
  int     failed_deliveries = 0;
  int     drops_seen = 0;
  int     truncations_seen = 0;
  int     cuts_seen = 0;
  longint delivery_cycles [$];
  real    delivery_times [$];
  logic [95:0] last_counters = '0;
  logic [2:0]  irq_expected = '0;
  logic [95:0] irq_base = '0;

  task automatic plan_codeword(input int id, input int index, input int policy, input int limit = 8);
    plan_t entry;
    entry.id = id;
    entry.index = index;
    entry.policy = policy;
    entry.limit = limit;
    plan.push_back(entry);
  endtask

  task automatic plan_case(input int id, input bit drops_allowed);
    for (int index = 0; index < case_count[id]; index++)
      if (kind_table[id * MAX_CODEWORDS + index] != 0)
        plan_codeword(id, index, NEVER);
      else
        plan_codeword(id, index, drops_allowed ? MAY_DROP : MUST);
  endtask

  function automatic void clear_plan();
    irq_base = '0;
    plan.delete();
    next_plan = 0;
    delivered = 0;
    failed_deliveries = 0;
    drops_seen = 0;
    truncations_seen = 0;
    cuts_seen = 0;
  endfunction

  // MAC monitor

  int          ready_mode = READY_RANDOM;
  int          stall_left = 0;
  int          window_left = 0;
  bit          mac_held = 1'b0;
  logic [31:0] held_data;
  logic        held_last;
  logic [15:0] held_status;
  int          mac_beat = 0;
  logic [31:0] codeword_data [MAC_BEATS];

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS:
        return 1'b1;
      READY_RANDOM:
        return $urandom_range(99) < 60;
      READY_NEVER:
        return 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (window_left == 0) begin
          stall_left = $urandom_range(5000, 2000);
          window_left = $urandom_range(60, 30);
          return 1'b0;
        end
        window_left--;
        return $urandom_range(1) == 1;
      end
    endcase
  endfunction

  function automatic void skip_codeword(input int position);
    case (plan[position].policy)
      MAY_DROP: drops_seen++;
      NEVER:    truncations_seen++;
      CUT:      cuts_seen++;
      default:
        fail($sformatf("codeword %0d (%s %0d) was never delivered", position,
                       case_name(plan[position].id), plan[position].index));
    endcase
  endfunction

  function automatic void check_codeword(input logic [15:0] status);
    int position;
    plan_t entry;
    logic [31:0] case_status;
    logic [15:0] expected_status;
    bit exact;

    position = next_plan + int'((status[15:8] - next_plan[7:0]) & 8'hff);
    if (position >= plan.size())
      fail($sformatf("codeword with sequence number %0d never started", status[15:8]));
    for (int skipped = next_plan; skipped < position; skipped++)
      skip_codeword(skipped);
    entry = plan[position];
    if (entry.policy == NEVER || entry.policy == CUT)
      fail($sformatf("truncated codeword %0d delivered", position));

    // a codeword that converged within the limit is as in the case, one that
    // did not stops at the limit with bits that the case does not give.
    case_status = expected_beat(entry.id, entry.index, 9);
    expected_status = {8'(position), case_status[7:0]};
    exact = expected_status[4] && expected_status[3:0] <= entry.limit[3:0];
    if (!exact && entry.limit < 8)
      expected_status[7:0] = {4'd0, entry.limit[3:0]};
    else
      exact = 1'b1;
    assert (status === expected_status)
      else fail($sformatf("codeword %0d (%s %0d): mac_status %04x, expected %04x", position,
                          case_name(entry.id), entry.index, status, expected_status));
    if (exact)
      for (int beat = 0; beat < MAC_BEATS; beat++)
        assert (codeword_data[beat] === expected_beat(entry.id, entry.index, beat))
          else fail($sformatf("codeword %0d (%s %0d) beat %0d: mac_data %08x, expected %08x",
                              position, case_name(entry.id), entry.index, beat,
                              codeword_data[beat], expected_beat(entry.id, entry.index, beat)));
    next_plan = position + 1;
    delivered++;
    if (!status[4])
      failed_deliveries++;
    delivery_cycles.push_back(core_cycle);
    delivery_times.push_back($realtime);
  endfunction

  initial begin
    forever begin
      @(negedge clk_core);
      if (!rst_core_n) begin
        // a codeword that no mac_last ended is discarded
        if (core_reset_edges >= 4)
          assert (mac_valid === 1'b0)
            else fail("mac_valid high in core reset");
        mac_ready = next_ready();
        mac_held = 1'b0;
        mac_beat = 0;
      end else begin
        if (mac_held)
          assert (mac_valid === 1'b1 && mac_data === held_data && mac_last === held_last &&
                  mac_status === held_status)
            else fail("MAC beat changed or withdrawn before it was accepted");
        mac_ready = next_ready();
        if (mac_valid === 1'b1 && mac_ready) begin
          codeword_data[mac_beat] = mac_data;
          if (mac_beat < MAC_BEATS - 1) begin
            assert (mac_last === 1'b0)
              else fail($sformatf("mac_last on beat %0d", mac_beat));
            assert (mac_status === 16'd0)
              else fail($sformatf("mac_status %04x on beat %0d", mac_status, mac_beat));
            mac_beat++;
          end else begin
            assert (mac_last === 1'b1)
              else fail("no mac_last on the ninth beat");
            assert (mac_status[7:5] === 3'd0)
              else fail($sformatf("mac_status %04x has bits 7:5 set", mac_status));
            check_codeword(mac_status);
            mac_beat = 0;
          end
        end
        mac_held = (mac_valid === 1'b1) && !mac_ready;
        held_data = mac_data;
        held_last = mac_last;
        held_status = mac_status;
      end
    end
  end

  // APB master
  // every access has exactly one wait state. Signals change on the falling
  // edge, so pready sampled there is the value of the next rising edge.

  real    apb_free_time = -1.0;
  longint irq_high_cycle = -1;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    if ($realtime != apb_free_time)
      @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : {$urandom};
    @(negedge clk_apb);
    apb_penable = 1'b1;
    assert (apb_pready === 1'b0)
      else fail($sformatf("apb_pready high in the first access cycle at %03x", addr));
    @(negedge clk_apb);
    assert (apb_pready === 1'b1)
      else fail($sformatf("apb_pready low in the second access cycle at %03x", addr));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = $urandom_range(1);
    apb_paddr = 12'($urandom);
    apb_free_time = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit refused = 1'b0);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, addr, data, rdata, error);
    assert (error === refused)
      else fail($sformatf("write of %08x to %03x: apb_pslverr %0d, expected %0d", data, addr, error, refused));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit refused = 1'b0);
    bit error;
    apb_access(1'b0, addr, 32'd0, data, error);
    assert (error === refused)
      else fail($sformatf("read of %03x: apb_pslverr %0d, expected %0d", addr, error, refused));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(addr, data);
    assert (data === expected)
      else fail($sformatf("register %03x reads %08x, expected %08x", addr, data, expected));
  endtask

  // APB outputs in reset, and the times at which apb_irq was seen high
  initial begin
    forever begin
      @(negedge clk_apb);
      if (!rst_apb_n && apb_reset_edges >= 4) begin
        assert (apb_pready === 1'b0)
          else fail("apb_pready high in APB reset");
        assert (apb_irq === 1'b0)
          else fail("apb_irq high in APB reset");
      end
      if (apb_irq === 1'b1)
        irq_high_cycle = apb_cycle;
    end
  end

  // configuration

  task automatic wait_configuration();
    logic [31:0] status;
    int polls;
    polls = 0;
    apb_read(STATUS, status);
    while (status[1]) begin
      polls++;
      if (polls > 12)
        fail("STATUS shows a configuration transfer for over 40 APB cycles");
      apb_read(STATUS, status);
    end
  endtask

  task automatic configure(input int id, input bit enable = 1'b1);
    logic [43:0] entry;
    for (int r = 0; r < reg_count[id]; r++) begin
      entry = regs_table[id * MAX_REGS + r];
      if (entry[43:32] == CTRL && !enable)
        continue;
      apb_write(entry[43:32], entry[31:0]);
    end
    wait_configuration();
  endtask

  task automatic expect_running(input bit running);
    logic [31:0] status;
    apb_read(STATUS, status);
    assert (status[0] === running)
      else fail($sformatf("STATUS %08x, receiver running should read %0d", status, running));
  endtask

  // lets the configuration that follows a reset land before traffic.
  task automatic settle_after_reset();
    repeat (32) @(posedge clk_apb);
    wait_configuration();
  endtask

  // resets

  // with first_cycle set, the first APB access starts in the first cycle
  // after the release.
  task automatic start_up(input bit write_enable = 1'b1, input bit first_cycle = 1'b0);
    logic [31:0] data;
    bit error;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_apb_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * core_period_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(FE_RESET_CYCLES * fe_period_ns);
        rst_fe_n = 1'b1;
      end
      begin
        #(APB_RESET_CYCLES * apb_period_ns);
        @(negedge clk_apb);
        rst_apb_n = 1'b1;
        apb_free_time = $realtime;
        if (!first_cycle)
          repeat (4) @(negedge clk_apb);
        apb_free_time = $realtime;
        apb_access(1'b0, ID, 32'd0, data, error);
        assert (!error && data === 32'h42525801)
          else fail($sformatf("ID read after reset gives %08x", data));
      end
    join
    if (write_enable)
      apb_write(IRQ_ENABLE, 32'h7);
  endtask

  // the domain is held in reset for its minimum length from an arbitrary time.
  task automatic reset_core(input real offset_ns = 0.0);
    #(offset_ns);
    rst_core_n = 1'b0;
    #(CORE_RESET_CYCLES * core_period_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic reset_fe(input real offset_ns = 0.0);
    #(offset_ns);
    rst_fe_n = 1'b0;
    #(FE_RESET_CYCLES * fe_period_ns);
    rst_fe_n = 1'b1;
  endtask

  // ends in the falling edge of the release, for an access in the next cycle
  task automatic reset_apb(input real offset_ns = 0.0);
    real start;
    #(offset_ns);
    rst_apb_n = 1'b0;
    irq_expected = '0;
    irq_base = last_counters;
    start = $realtime;
    while ($realtime - start < APB_RESET_CYCLES * apb_period_ns)
      @(negedge clk_apb);
    rst_apb_n = 1'b1;
    apb_free_time = $realtime;
  endtask

  // end of a run

  task automatic read_counters(output logic [31:0] cw, output logic [31:0] drops, output logic [31:0] fails);
    apb_read(CW_COUNT, cw);
    apb_read(DROP_COUNT, drops);
    apb_read(FAIL_COUNT, fails);
  endtask

  // waits until every started codeword is delivered or counted, then
  // compares the counters and, unless the run cleared them, the interrupt.
  task automatic drain(input bit check_irq = 1'b1);
    logic [31:0] cw;
    logic [31:0] drops;
    logic [31:0] fails;
    logic [31:0] irq_status;
    logic [31:0] irq_enable;
    int tail_drops;
    int tail_truncations;
    int tail_cuts;
    bit open;
    real limit;

    wait_fe_done();
    limit = $realtime + 400000.0;
    forever begin
      repeat (40) @(posedge clk_apb);
      read_counters(cw, drops, fails);
      tail_drops = 0;
      tail_truncations = 0;
      tail_cuts = 0;
      open = 1'b0;
      for (int position = next_plan; position < plan.size(); position++)
        case (plan[position].policy)
          MAY_DROP: tail_drops++;
          NEVER:    tail_truncations++;
          CUT:      tail_cuts++;
          default:  open = 1'b1;
        endcase
      last_counters = {cw, drops, fails};
      if (!open && mac_beat == 0 && cw == delivered && drops[15:0] == drops_seen + tail_drops &&
          drops[31:16] == truncations_seen + tail_truncations + cuts_seen + tail_cuts &&
          fails == failed_deliveries)
        break;
      if ($realtime > limit)
        fail($sformatf("codewords neither delivered nor counted: CW_COUNT %0d DROP_COUNT %08x FAIL_COUNT %0d, delivered %0d of %0d, expected drops %0d truncations %0d fails %0d",
                       cw, drops, fails, delivered, plan.size(), drops_seen + tail_drops,
                       truncations_seen + tail_truncations + cuts_seen + tail_cuts, failed_deliveries));
    end

    // nothing more may arrive
    repeat (3000) @(posedge clk_core);
    apb_expect(CW_COUNT, delivered);

    // IRQ_STATUS keeps events from before a core reset, and the first copy
    // after a reset sets nothing
    irq_expected |= {fails != irq_base[31:0], drops[31:16] != irq_base[63:48], drops[15:0] != irq_base[47:32]};
    if (check_irq) begin
      apb_read(IRQ_ENABLE, irq_enable);
      apb_expect(IRQ_STATUS, {29'd0, irq_expected});
      repeat (2) @(posedge clk_apb);
      assert (apb_irq === |(irq_expected & irq_enable[2:0]))
        else fail("apb_irq differs from IRQ_STATUS and IRQ_ENABLE");
    end
  endtask

  task automatic pass();
    $display("CW_COUNT %0d, DROP_COUNT %08x, FAIL_COUNT %0d", last_counters[95:64], last_counters[63:32],
             last_counters[31:0]);
    $display("delivered %0d of %0d started since the last core reset, %0d dropped, %0d truncated, %0d cut by a reset, %0d not converged",
             delivered, plan.size(), drops_seen, truncations_seen, cuts_seen, failed_deliveries);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // tests

  task automatic run_case(input int id, input int gaps, input bit drops_allowed);
    load_case(id);
    configure(id);
    plan_case(id, drops_allowed);
    fe_gap_percent = gaps;
    send_fe(id, 0, fe_lines[id]);
    drain();
  endtask

  real stream_last_beat = 0.0;

  always @(negedge clk_fe)
    if (fe_valid)
      stream_last_beat = $realtime;

  task automatic test_workload();
    longint span;
    int first;
    int last;

    ready_mode = READY_ALWAYS;
    start_up();
    run_case(WORKLOAD, 0, 1'b1);

    // steady state: from the ninth delivery to the last one made while beats still arrived
    last = -1;
    for (int index = 0; index < delivery_times.size(); index++)
      if (delivery_times[index] <= stream_last_beat)
        last = index;
    first = 8;
    if (last <= first)
      fail($sformatf("only %0d deliveries in steady state", last + 1));
    span = delivery_cycles[last] - delivery_cycles[first];
    $display("FIGURE cycles_per_codeword %0d", (span + (last - first) / 2) / (last - first));
  endtask

  // A status copy comes at least every 64 clk_apb cycles, so the cut must
  // show within 96 of the frame start, and the copy that shows it sets
  // IRQ_STATUS bit 1.
  task automatic expect_truncations(input int count);
    logic [31:0] drops;
    logic [31:0] irq_status;
    longint deadline;
    deadline = apb_cycle + 96;
    apb_read(DROP_COUNT, drops);
    while (drops[31:16] != count && apb_cycle < deadline)
      apb_read(DROP_COUNT, drops);
    assert (drops === {16'(count), 16'd0})
      else fail($sformatf("DROP_COUNT %08x 96 APB cycles after a frame start, expected %0d truncations", drops, count));
    apb_read(IRQ_STATUS, irq_status);
    assert (irq_status[1] === 1'b1)
      else fail($sformatf("IRQ_STATUS %08x with the truncation counted", irq_status));
    apb_write(IRQ_STATUS, 32'h2);
  endtask

  // a frame start that forms no symbol, with fe_valid low after it, still
  // ends the open codeword
  task automatic truncate_at_lone_start();
    int lengths [2] = '{287, 1};
    logic [31:0] drops;

    load_case(BASIC);
    configure(BASIC);
    fe_gap_percent = 0;
    foreach (lengths[n]) begin
      plan_codeword(BASIC, 0, NEVER);
      send_fe(BASIC, 0, 2 * lengths[n]);
      send_fe(BASIC, 0, 1);
      wait_fe_done();
      expect_truncations(n + 1);
    end

    // disabled in mid-codeword, the cut is counted at the next frame start
    plan_codeword(BASIC, 0, NEVER);
    send_fe(BASIC, 0, 300);
    wait_fe_done();
    apb_write(CTRL, 32'h0);
    wait_configuration();
    apb_write(CTRL, 32'h1);
    wait_configuration();
    repeat (96) @(posedge clk_apb);
    apb_read(DROP_COUNT, drops);
    assert (drops === 32'h00020000)
      else fail($sformatf("DROP_COUNT %08x after the receiver was disabled, before the next frame start", drops));
    send_fe(BASIC, 0, 1);
    wait_fe_done();
    expect_truncations(3);
  endtask

  task automatic test_truncate();
    int partial;

    start_up();
    truncate_at_lone_start();

    // the case's own frame starts in mid-codeword
    run_case(TRUNCATE, 40, 1'b0);

    // RX_EN cleared in mid-frame, at a different beat each time
    load_case(BASIC);
    fe_gap_percent = 0;
    for (int round = 0; round < 6; round++) begin
      partial = beats_per_codeword[BASIC] + 200;
      plan_codeword(BASIC, 0, MUST);
      plan_codeword(BASIC, 1, NEVER);
      send_fe(BASIC, 0, partial);
      wait_fe_position(beats_per_codeword[BASIC] + 60 + 3 * round);
      expect_running(1'b1);
      apb_write(CTRL, 32'h0);
      wait_configuration();
      repeat (64) @(posedge clk_apb);
      expect_running(1'b0);
      wait_fe_done();
      apb_write(CTRL, 32'h1);
      wait_configuration();

      // ignored until the next frame start
      send_fe(BASIC, partial, 700, STARTS_NONE);
      wait_fe_done();
    end
    plan_codeword(BASIC, 0, MUST);
    send_fe(BASIC, 0, beats_per_codeword[BASIC]);
    drain();
    truncate_bank_full();
  endtask

  // with the MAC stalled, 13 codewords fill the decoders and one bank. A
  // codeword cut in the other bank must leave it free for the next one.
  task automatic truncate_bank_full();
    int drops_before;
    load_case(WORKLOAD);
    fe_gap_percent = 0;
    ready_mode = READY_NEVER;
    drops_before = drops_seen;
    for (int index = 0; index < 13; index++)
      plan_codeword(WORKLOAD, index, MUST);
    plan_codeword(WORKLOAD, 13, NEVER);
    plan_codeword(BASIC, 0, MUST);
    send_fe(WORKLOAD, 0, 13 * beats_per_codeword[WORKLOAD] + 200);
    send_fe(BASIC, 0, beats_per_codeword[BASIC]);
    wait_fe_done();
    repeat (5000) @(posedge clk_core);
    ready_mode = READY_ALWAYS;
    drain();
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    load_case(WORKLOAD);
    load_case(BASIC);
    start_up();
    configure(WORKLOAD);
    apb_write(MAX_ITER, 32'd4);
    wait_configuration();
    fe_gap_percent = 50;
    for (int index = 0; index < 6; index++)
      plan_codeword(WORKLOAD, index, MUST, 4);
    send_fe(WORKLOAD, 0, 6 * beats_per_codeword[WORKLOAD]);

    // core reset in the fourth codeword, then an access in the next APB cycle
    wait_fe_position(3 * beats_per_codeword[WORKLOAD] + 300);
    ready_mode = READY_ALWAYS;
    reset_core($urandom_range(7000) / 1000.0);
    clear_plan();
    apb_free_time = -1.0;
    apb_read(CW_COUNT, data);
    ready_mode = READY_RANDOM;

    // the rest of the frame is lost, the next frames decode with the limit of 4
    wait_fe_done();
    wait_configuration();
    plan_codeword(BASIC, 0, MUST, 4);
    plan_codeword(BASIC, 1, MUST, 4);
    send_fe(BASIC, 0, 2 * beats_per_codeword[BASIC]);
    plan_codeword(WORKLOAD, 0, MUST, 4);
    plan_codeword(WORKLOAD, 1, MUST, 4);
    send_fe(WORKLOAD, 0, 2 * beats_per_codeword[WORKLOAD]);
    drain();

    // reset just after the first pairs of a codeword have arrived. The rest
    // of the frame must not be taken as new codewords.
    apb_write(MAX_ITER, 32'd8);
    wait_configuration();
    ready_mode = READY_ALWAYS;
    fe_gap_percent = 0;
    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 4; index++)
        plan_codeword(BASIC, index, MUST);
      send_fe(BASIC, 0, 4 * beats_per_codeword[BASIC]);
      wait_fe_position(beats_per_codeword[BASIC] + 8 + 6 * round);
      reset_core($urandom_range(7000) / 1000.0);
      clear_plan();
      wait_fe_done();
      wait_configuration();
      plan_codeword(BASIC, 0, MUST);
      plan_codeword(BASIC, 1, MUST);
      send_fe(BASIC, 0, 2 * beats_per_codeword[BASIC]);
      drain();
    end

    // reset while the MAC is halfway through a codeword
    ready_mode = READY_RANDOM;
    for (int index = 0; index < 4; index++)
      plan_codeword(BASIC, index, MUST);
    send_fe(BASIC, 0, 4 * beats_per_codeword[BASIC]);
    while (mac_beat != 4)
      @(posedge clk_core);
    reset_core(0.0);
    clear_plan();
    wait_fe_done();
    wait_configuration();
    plan_codeword(BASIC, 0, MUST);
    send_fe(BASIC, 0, beats_per_codeword[BASIC]);
    drain();
    core_reset_in_test_mode();
  endtask

  // With test_mode high the core domain takes rst_core_n on the first edge,
  // where the synchronizer would take three, so a beat waiting for the MAC
  // must be gone at the next falling edge.
  task automatic core_reset_in_test_mode();
    logic [31:0] count;

    // a codeword waits on the MAC, decoders and memories idle
    ready_mode = READY_NEVER;
    plan_codeword(BASIC, 0, MUST);
    send_fe(BASIC, 0, beats_per_codeword[BASIC]);
    wait_fe_done();
    while (mac_valid !== 1'b1)
      @(negedge clk_core);
    repeat (3000) @(negedge clk_core);
    apb_read(CW_COUNT, count);
    assert (count != 0)
      else fail("CW_COUNT already zero before the core reset in test mode");
    @(negedge clk_core);
    test_mode = 1'b1;
    repeat (4) @(negedge clk_core);
    assert (mac_valid === 1'b1)
      else fail("test_mode alone withdrew the beat waiting for the MAC");

    // asserted in the low half of a cycle
    #($urandom_range(int'(core_period_ns * 400.0)) / 1000.0);
    rst_core_n = 1'b0;
    for (int cycle = 1; cycle <= CORE_RESET_CYCLES; cycle++) begin
      @(negedge clk_core);
      assert (mac_valid === 1'b0 && mac_last === 1'b0 && mac_status === 16'd0)
        else fail($sformatf("mac_valid %b, mac_last %b, mac_status %04x at edge %0d of a core reset in test mode",
                            mac_valid, mac_last, mac_status, cycle));
    end

    // test_mode falls only once the synchronizer agrees with the pin
    rst_core_n = 1'b1;
    clear_plan();
    for (int cycle = 1; cycle <= 4; cycle++) begin
      @(negedge clk_core);
      assert (mac_valid === 1'b0 && mac_last === 1'b0 && mac_status === 16'd0)
        else fail($sformatf("mac_valid %b, mac_last %b, mac_status %04x at edge %0d after a core reset in test mode",
                            mac_valid, mac_last, mac_status, cycle));
    end
    test_mode = 1'b0;

    // counters cleared, sequence numbers from 0, the next frame decodes
    ready_mode = READY_RANDOM;
    settle_after_reset();
    repeat (70) @(posedge clk_apb);
    apb_expect(CW_COUNT, 32'h0);
    apb_expect(DROP_COUNT, 32'h0);
    apb_expect(FAIL_COUNT, 32'h0);
    plan_codeword(BASIC, 0, MUST);
    plan_codeword(BASIC, 1, MUST);
    send_fe(BASIC, 0, 2 * beats_per_codeword[BASIC]);
    drain();
  endtask

  task automatic test_reset_fe();
    int almost;
    load_case(BASIC);
    start_up();
    configure(BASIC);
    fe_gap_percent = 0;

    // the second codeword stops one symbol short, so a stale or repeated pair
    // would complete it.
    almost = 2 * beats_per_codeword[BASIC] - beats_per_codeword[BASIC] / 288;
    for (int point = 0; point < 10; point++) begin
      plan_codeword(BASIC, 0, MUST);
      plan_codeword(BASIC, 1, CUT);
      send_fe(BASIC, 0, almost);
      wait_fe_done();
      fork
        reset_fe(point * fe_period_ns + point * 0.37);
        begin
          // beats in reset are ignored
          repeat (point + 8) @(posedge clk_fe);
          send_fe(BASIC, 0, 12, GARBAGE);
        end
      join
      wait_fe_done();
      settle_after_reset();
    end
    plan_codeword(BASIC, 0, MUST);
    send_fe(BASIC, 0, beats_per_codeword[BASIC]);
    drain();
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] count_before;
    logic [31:0] count_after;
    bit error;
    load_case(BASIC);
    load_case(WORKLOAD);
    start_up(1'b1, 1'b1);
    configure(BASIC);
    apb_write(IRQ_ENABLE, 32'h5);

    // a failed and a truncated codeword move two counters before the reset
    plan_codeword(WORKLOAD, 0, MUST);
    plan_codeword(WORKLOAD, 1, NEVER);
    send_fe(WORKLOAD, 0, beats_per_codeword[WORKLOAD] + 200);
    plan_case(BASIC, 1'b0);
    send_fe(BASIC, 0, fe_lines[BASIC]);
    while (delivered == 0)
      @(posedge clk_apb);
    apb_write(MAX_ITER, 32'd5);
    wait_fe_done();

    // APB reset while the codewords decode; an access tried in reset is not taken
    repeat (100) @(posedge clk_apb);
    apb_read(CW_COUNT, count_before);
    apb_expect(DROP_COUNT, 32'h00010000);
    apb_expect(FAIL_COUNT, 32'h1);
    last_counters = {count_before, 32'h00010000, 32'h1};
    fork
      reset_apb($urandom_range(19000) / 1000.0);
      begin
        while (rst_apb_n)
          #1;
        repeat (5) @(negedge clk_apb);
        apb_psel = 1'b1;
        apb_pwrite = 1'b1;
        apb_paddr = SPREAD;
        apb_pwdata = 32'hDEADBEEF;
        @(negedge clk_apb);
        apb_penable = 1'b1;
        repeat (6) @(negedge clk_apb);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    apb_access(1'b1, IRQ_ENABLE, 32'h7, data, error);
    assert (!error)
      else fail("write in the first cycle after the APB reset refused");
    apb_expect(IRQ_ENABLE, 32'h7);
    apb_expect(ID, 32'h42525801);
    apb_expect(CTRL, 32'h0);
    apb_expect(MAX_ITER, 32'h8);
    apb_expect(FORMAT_REG, 32'h0);
    apb_expect(SPREAD, 32'h0);
    apb_expect(TRACK, 32'h00002600);
    apb_expect(IRQ_STATUS, 32'h0);
    apb_read(CW_COUNT, count_after);
    assert (count_after == 0 || (count_after >= count_before && count_after <= delivered))
      else fail($sformatf("CW_COUNT %0d after the APB reset, core count %0d to %0d", count_after, count_before, delivered));
    repeat (100) @(posedge clk_apb);
    apb_read(CW_COUNT, count_after);
    assert (count_after >= count_before && count_after <= delivered)
      else fail($sformatf("CW_COUNT %0d after the APB reset, core count %0d to %0d", count_after, count_before, delivered));
    apb_expect(STATUS, 32'h0);
    apb_expect(IRQ_STATUS, 32'h0);
    apb_expect(DROP_COUNT, 32'h00010000);
    apb_expect(FAIL_COUNT, 32'h1);

    // the receiver was disabled by the reset and works once configured
    // again; only the failure moves a counter after the reset
    configure(BASIC);
    plan_codeword(BASIC, 0, MUST);
    plan_codeword(BASIC, 1, MUST);
    send_fe(BASIC, 0, 2 * beats_per_codeword[BASIC]);
    plan_codeword(WORKLOAD, 0, MUST);
    send_fe(WORKLOAD, 0, beats_per_codeword[WORKLOAD]);
    drain();

    // APB reset 40 beats before the end of a codeword: the receiver is
    // disabled in the reset, so the codeword is cut and counted as truncated
    // when the next frame starts
    fe_gap_percent = 0;
    plan_codeword(BASIC, 0, MUST);
    plan_codeword(BASIC, 1, NEVER);
    send_fe(BASIC, 0, 2 * beats_per_codeword[BASIC]);
    wait_fe_position(2 * beats_per_codeword[BASIC] - 40);
    reset_apb(0.0);
    wait_fe_done();
    apb_expect(CTRL, 32'h0);
    configure(BASIC);
    apb_write(IRQ_ENABLE, 32'h7);
    plan_codeword(BASIC, 0, MUST);
    send_fe(BASIC, 0, beats_per_codeword[BASIC]);
    drain();
    reset_in_test_mode();
  endtask

  // test_mode hands every reset pin straight to its domain. The APB reset
  // clears the raised interrupt on the first edge, where the synchronizer
  // would take two more.
  task automatic reset_in_test_mode();
    logic [31:0] data;
    bit error;
    @(negedge clk_apb);
    test_mode = 1'b1;
    apb_expect(ID, 32'h42525801);
    apb_expect(IRQ_STATUS, 32'h2);
    assert (apb_irq === 1'b1)
      else fail("apb_irq low with the truncation enabled in IRQ_ENABLE");
    fork
      reset_apb(0.0);
      begin
        @(negedge clk_apb);
        assert (apb_irq === 1'b0)
          else fail("apb_irq still high one edge into an APB reset in test mode");
      end
    join
    apb_access(1'b0, IRQ_ENABLE, 32'd0, data, error);
    assert (!error && data === 32'h0)
      else fail($sformatf("IRQ_ENABLE reads %08x after an APB reset in test mode", data));
    apb_expect(CTRL, 32'h0);

    // the core reset clears the counters. test_mode falls only once the
    // synchronizer agrees with the pin.
    reset_core(0.0);
    clear_plan();
    repeat (3) @(posedge clk_core);
    @(negedge clk_apb);
    test_mode = 1'b0;
    configure(BASIC);
    decode_one();
    drain();
  endtask

  // sequence numbers run on from the last core reset
  task automatic decode_one();
    plan_codeword(BASIC, 0, MUST);
    send_fe(BASIC, 0, beats_per_codeword[BASIC]);
    while (delivered < plan.size())
      @(posedge clk_core);
  endtask

  task automatic test_reset_all();
    load_case(BASIC);
    fe_gap_percent = 0;
    start_up(1'b1, 1'b1);
    configure(BASIC);
    decode_one();

    reset_core($urandom_range(7000) / 1000.0);
    clear_plan();
    settle_after_reset();
    decode_one();

    reset_fe($urandom_range(8000) / 1000.0);
    settle_after_reset();
    decode_one();

    reset_apb($urandom_range(20000) / 1000.0);
    apb_expect(CTRL, 32'h0);
    configure(BASIC);
    decode_one();

    // all three together
    #($urandom_range(20000) / 1000.0);
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * core_period_ns);
        rst_core_n = 1'b1;
      end
      begin
        #(FE_RESET_CYCLES * fe_period_ns);
        rst_fe_n = 1'b1;
      end
      reset_apb(0.0);
    join
    clear_plan();
    apb_expect(CTRL, 32'h0);
    apb_write(IRQ_ENABLE, 32'h7);
    configure(BASIC);
    decode_one();
    drain();
  endtask

  task automatic test_iter_change();
    int settle;
    load_case(WORKLOAD);
    start_up();
    configure(WORKLOAD);
    fe_gap_percent = 0;

    // change well after the codeword has started decoding, well before it ends
    settle = 600;

    plan_codeword(WORKLOAD, 0, MUST, 8);
    send_fe(WORKLOAD, 0, beats_per_codeword[WORKLOAD]);
    wait_fe_done();
    repeat (settle) @(posedge clk_core);
    apb_write(MAX_ITER, 32'd4);
    apb_write(MAX_ITER, 32'd0, 1'b1);
    apb_write(MAX_ITER, 32'd9, 1'b1);
    apb_write(MAX_ITER, 32'd15, 1'b1);
    apb_expect(MAX_ITER, 32'd4);
    wait_configuration();

    plan_codeword(WORKLOAD, 0, MUST, 4);
    send_fe(WORKLOAD, 0, beats_per_codeword[WORKLOAD]);
    wait_fe_done();
    repeat (settle) @(posedge clk_core);
    apb_write(MAX_ITER, 32'd8);
    wait_configuration();

    plan_codeword(WORKLOAD, 0, MUST, 8);
    plan_codeword(WORKLOAD, 1, MUST, 8);
    send_fe(WORKLOAD, 0, 2 * beats_per_codeword[WORKLOAD]);
    drain();
    stop_at_first_zero();
    drain();
  endtask

  // each frame of the syndrome case holds one codeword. All are sent at the
  // limit of 8, then each alone at the limit that its status gives, which
  // for a converged one is the iteration of its first zero syndrome; none may
  // count as failed.
  task automatic stop_at_first_zero();
    logic [31:0] status;
    load_case(SYNDROME);
    apb_write(IRQ_STATUS, 32'h7);
    irq_expected = '0;
    irq_base = last_counters;
    configure(SYNDROME);
    apb_write(MAX_ITER, 32'd8);
    wait_configuration();
    plan_case(SYNDROME, 1'b0);
    send_fe(SYNDROME, 0, fe_lines[SYNDROME]);
    while (delivered < plan.size())
      @(posedge clk_core);

    for (int index = 0; index < case_count[SYNDROME]; index++) begin
      status = expected_beat(SYNDROME, index, 9);
      apb_write(MAX_ITER, {28'd0, status[3:0]});
      wait_configuration();
      plan_codeword(SYNDROME, index, MUST, int'(status[3:0]));
      send_fe(SYNDROME, codeword_line[SYNDROME][index], beats_per_codeword[SYNDROME]);
      while (delivered < plan.size())
        @(posedge clk_core);
    end
  endtask

  // the MAC takes nothing until 24 codewords have started. Two banks and a
  // result, a decoded and a loaded codeword in each decoder hold 14.
  task automatic queue_occupancy();
    fe_gap_percent = 0;
    ready_mode = READY_NEVER;
    for (int index = 0; index < 24; index++)
      plan_codeword(WORKLOAD, index, index < 14 ? MUST : MAY_DROP);
    send_fe(WORKLOAD, 0, 24 * beats_per_codeword[WORKLOAD]);
    wait_fe_done();
    repeat (5000) @(posedge clk_core);
    ready_mode = READY_ALWAYS;
    drain();
    assert (delivered == 14)
      else fail($sformatf("%0d codewords held while the MAC stalled, expected 14", delivered));
  endtask

  task automatic test_mac_stall();
    int first;
    start_up();
    load_case(WORKLOAD);
    configure(WORKLOAD);
    queue_occupancy();

    // long stalls with short windows of random ready
    first = drops_seen;
    ready_mode = READY_STALLS;
    run_case(WORKLOAD, 0, 1'b1);
    if (drops_seen == first)
      fail("no codeword was dropped while the MAC stalled");
  endtask

  // register access

  task automatic check_reset_values();
    apb_expect(ID, 32'h42525801);
    apb_expect(CTRL, 32'h0);
    apb_expect(MAX_ITER, 32'h8);
    apb_expect(FORMAT_REG, 32'h0);
    apb_expect(SPREAD, 32'h0);
    apb_expect(TRACK, 32'h00002600);
    apb_expect(STATUS, 32'h0);
    apb_expect(CW_COUNT, 32'h0);
    apb_expect(DROP_COUNT, 32'h0);
    apb_expect(FAIL_COUNT, 32'h0);
    apb_expect(IRQ_STATUS, 32'h0);
    apb_expect(IRQ_ENABLE, 32'h0);
  endtask

  // a configuration write shows in STATUS until it has landed
  task automatic write_configuration(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] status;
    apb_write(addr, data);
    apb_read(STATUS, status);
    assert (status[1] === 1'b1)
      else fail($sformatf("STATUS %08x right after a write to %03x", status, addr));
    wait_configuration();
  endtask

  task automatic check_field(input logic [11:0] addr, input logic [31:0] mask);
    logic [31:0] patterns [4] = '{32'hFFFFFFFF, 32'hA5A5A5A5, 32'h5A5A5A5A, 32'h00000000};
    foreach (patterns[p]) begin
      write_configuration(addr, patterns[p]);
      apb_expect(addr, patterns[p] & mask);
    end
  endtask

  task automatic check_registers();
    logic [31:0] data;
    logic [11:0] unmapped [8] = '{12'h01C, 12'h02C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only [5] = '{ID, STATUS, CW_COUNT, DROP_COUNT, FAIL_COUNT};

    repeat (40) @(posedge clk_apb);
    check_reset_values();

    // read and write, unused bits read as zero
    check_field(FORMAT_REG, 32'h00000F07);
    check_field(SPREAD, 32'hFFFFFFFF);
    check_field(TRACK, 32'h0000FFFF);
    write_configuration(CTRL, 32'hFFFFFFFE);
    apb_expect(CTRL, 32'h0);
    write_configuration(CTRL, 32'hFFFFFFFF);
    apb_expect(CTRL, 32'h1);
    write_configuration(CTRL, 32'h0);
    apb_expect(CTRL, 32'h0);
    apb_write(IRQ_ENABLE, 32'hFFFFFFFF);
    apb_expect(IRQ_ENABLE, 32'h7);
    apb_write(IRQ_ENABLE, 32'h0);
    apb_expect(IRQ_ENABLE, 32'h0);
    apb_write(IRQ_STATUS, 32'hFFFFFFFF);
    apb_expect(IRQ_STATUS, 32'h0);
    assert (apb_irq === 1'b0)
      else fail("apb_irq high with no event");

    // MAX_ITER takes 1 to 8 and refuses the rest
    for (int value = 1; value <= 8; value++) begin
      write_configuration(MAX_ITER, 32'hFFFFFFF0 | value);
      apb_expect(MAX_ITER, value);
    end
    apb_write(MAX_ITER, 32'd3);
    apb_write(MAX_ITER, 32'd0, 1'b1);
    apb_write(MAX_ITER, 32'd9, 1'b1);
    apb_write(MAX_ITER, 32'd15, 1'b1);
    apb_write(MAX_ITER, 32'h10, 1'b1);
    apb_expect(MAX_ITER, 32'd3);

    // bits 1:0 of the address are ignored
    apb_expect(12'h001, 32'h42525801);
    apb_expect(12'h003, 32'h42525801);
    apb_write(12'h00A, 32'd5);
    apb_expect(MAX_ITER, 32'd5);

    // refused accesses change nothing
    foreach (unmapped[a]) begin
      apb_read(unmapped[a], data, 1'b1);
      assert (data === 32'd0)
        else fail($sformatf("read of unmapped %03x gives %08x", unmapped[a], data));
      apb_write(unmapped[a], 32'hFFFFFFFF, 1'b1);
    end
    foreach (read_only[a])
      apb_write(read_only[a], 32'hFFFFFFFF, 1'b1);
    apb_expect(ID, 32'h42525801);
    apb_expect(CTRL, 32'h0);
    apb_expect(MAX_ITER, 32'd5);
    apb_expect(FORMAT_REG, 32'h0);
    apb_expect(SPREAD, 32'h0);
    apb_expect(TRACK, 32'h0);
    apb_expect(STATUS, 32'h0);
    apb_expect(CW_COUNT, 32'h0);
    apb_expect(DROP_COUNT, 32'h0);
    apb_expect(FAIL_COUNT, 32'h0);
    apb_expect(IRQ_STATUS, 32'h0);
    apb_expect(IRQ_ENABLE, 32'h0);
    apb_write(MAX_ITER, 32'd8);
  endtask

  task automatic test_apb();
    logic [31:0] cw;
    logic [31:0] previous_cw;
    logic [31:0] drops;
    logic [31:0] fails;
    logic [31:0] old_drops;
    logic [31:0] old_fails;
    logic [31:0] data;
    longint window_start;
    int settled;
    bit configured_in_traffic;
    int moves;

    load_case(WORKLOAD);
    load_case(BASIC);
    start_up(1'b0);
    check_registers();

    // traffic with drops and failures, interrupts enabled
    configure(WORKLOAD);
    apb_write(IRQ_ENABLE, 32'h7);
    plan_case(WORKLOAD, 1'b1);
    fe_gap_percent = 0;
    ready_mode = READY_RANDOM;
    send_fe(WORKLOAD, 0, fe_lines[WORKLOAD]);
    configured_in_traffic = 1'b0;
    previous_cw = 0;
    moves = 0;
    read_counters(cw, old_drops, old_fails);
    window_start = apb_cycle;

    while (fe_jobs_done < fe_jobs_queued) begin
      // FORMAT, SPREAD and TRACK wait for the next frame start
      if (!configured_in_traffic && fe_position > 2 * beats_per_codeword[WORKLOAD]) begin
        write_configuration(FORMAT_REG, 32'h00000103);
        write_configuration(SPREAD, 32'h12345678);
        write_configuration(TRACK, 32'h00003F10);
        configured_in_traffic = 1'b1;
      end

      // clears race the counter copies. Every copy that moves a counter must
      // raise apb_irq for at least a cycle, even one that lands with a clear.
      for (int clear = 0; clear < 3; clear++)
        apb_write(IRQ_STATUS, 32'h7);
      read_counters(cw, drops, fails);
      repeat (3) @(posedge clk_apb);
      if (drops != old_drops || fails != old_fails) begin
        assert (irq_high_cycle >= window_start)
          else fail("a counter moved with no cycle of apb_irq");
        moves++;
      end
      window_start = apb_cycle - 8;
      old_drops = drops;
      old_fails = fails;

      // counter reads never go back and never run ahead of the MAC
      assert (cw >= previous_cw && cw <= delivered)
        else fail($sformatf("CW_COUNT %0d count_after %0d, %0d delivered", cw, previous_cw, delivered));
      settled = 0;
      foreach (delivery_times[index])
        if (delivery_times[index] < $realtime - 120 * apb_period_ns)
          settled++;
      assert (cw >= settled)
        else fail($sformatf("CW_COUNT %0d lags %0d deliveries", cw, settled));
      previous_cw = cw;
    end
    drain(1'b0);
    $display("%0d counter copies raced interrupt clears", moves);
    if (moves == 0)
      fail("no counter moved during the interrupt clears");

    // all clear, and apb_irq follows
    apb_write(IRQ_STATUS, 32'h7);
    repeat (100) @(posedge clk_apb);
    apb_expect(IRQ_STATUS, 32'h0);
    assert (apb_irq === 1'b0)
      else fail("apb_irq high count_after every IRQ_STATUS bit was cleared");

    // back-to-back writes, each while the last transfer is in flight; the
    // last values must be the ones that land
    apb_write(FORMAT_REG, 32'h00000205);
    apb_write(FORMAT_REG, 32'h00000000);
    apb_write(SPREAD, 32'hFFFF0000);
    apb_write(SPREAD, 32'h00000000);
    apb_write(TRACK, 32'h00001F80);
    apb_write(TRACK, 32'h00003100);
    apb_read(STATUS, data);
    assert (data[1] === 1'b1)
      else fail("STATUS shows no transfer count_after back-to-back writes");
    wait_configuration();
    plan_codeword(BASIC, 0, MUST);
    send_fe(BASIC, 0, beats_per_codeword[BASIC]);
    drain(1'b0);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("fe_period_ns=%f", fe_period_ns));
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    seed = 1;
    foreach (test[i])
      seed = seed * 31 + test[i];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    case (test)
      "basic": begin
        start_up();
        run_case(BASIC, 50, 1'b0);
      end
      "workload": test_workload();
      "format": begin
        start_up();
        run_case(FORMAT, 20, 1'b0);
        run_case(SATURATE, 20, 1'b0);
      end
      "phase45": begin
        start_up();
        run_case(PHASE45, 50, 1'b0);
      end
      "truncate":   test_truncate();
      "apb":        test_apb();
      "reset_core": test_reset_core();
      "reset_fe":   test_reset_fe();
      "reset_apb":  test_reset_apb();
      "reset_all":  test_reset_all();
      "mac_stall":  test_mac_stall();
      "iter_change": test_iter_change();
      default:      fail("unknown test");
    endcase
    pass();
  end

endmodule
