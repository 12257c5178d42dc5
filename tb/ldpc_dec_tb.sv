`timescale 1ns/1ps

module ldpc_dec_tb;

  localparam int CASES = 6;
  localparam int MAX_CODEWORDS = 16;
  localparam int LLR_BEATS = 72;
  localparam int RESULT_BEATS = 9;
  localparam int RESET_CYCLES = 32;

  // case numbers
  localparam int CONVERGE = 0;
  localparam int MAX_ITER = 1;
  localparam int LIMIT4 = 2;
  localparam int SATURATE = 3;
  localparam int LIMIT1 = 4;
  localparam int SYNDROME = 5;

  // res_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_BEATS = 3;

  real period_ns = 7.299;
  string test = "converge";
  string cases = "tests/cases/ldpc_dec";
  int unsigned seed = 1;
  longint watchdog_cycles = 300000;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        llr_valid = 1'b0;
  logic [47:0] llr_data = '0;
  logic        llr_last = 1'b0;
  logic        llr_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_last;
  logic [4:0]  res_status;
  logic        res_ready = 1'b0;
  logic [3:0]  cfg_max_iter = 4'd8;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  ldpc_dec dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .llr_ready    (llr_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_status   (res_status),
    .res_ready    (res_ready),
    .cfg_max_iter (cfg_max_iter),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      ('0),
    .scan_out     ()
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

  // clock

  initial begin
    real high_ns;
    #1;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk_core = 1'b1;
      #(period_ns - high_ns) clk_core = 1'b0;
    end
  end

  longint cycle = 0;
  int reset_edges = 0;
  int release_edges = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_core_n) begin
      reset_edges <= reset_edges + 1;
      release_edges <= 0;
    end else begin
      reset_edges <= 0;
      release_edges <= release_edges + 1;
    end
    if (cycle > watchdog_cycles)
      fail("watchdog");
  end

  // case files

  logic [47:0] llr_table [CASES * MAX_CODEWORDS * LLR_BEATS];
  logic [31:0] result_table [CASES * MAX_CODEWORDS * RESULT_BEATS];
  logic [7:0]  status_table [CASES * MAX_CODEWORDS];
  logic [31:0] single_value [1];
  int          case_count [CASES];
  logic [3:0]  case_limit [CASES];

  function automatic string case_name(input int id);
    case (id)
      CONVERGE: return "converge";
      MAX_ITER: return "max_iter";
      LIMIT4:   return "limit4";
      SATURATE: return "saturate";
      LIMIT1:   return "limit1";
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

  function automatic void require_lines(input string path, input int lines);
    int found;
    found = line_count(path);
    if (found < 0)
      fail($sformatf("missing %s", path));
    if (found != lines)
      fail($sformatf("%s has %0d lines, expected %0d", path, found, lines));
  endfunction

  task automatic load_case(input int id);
    string folder;
    int count;
    folder = {cases, "/", case_name(id), "/"};
    require_lines({folder, "count.hex"}, 1);
    require_lines({folder, "max_iter.hex"}, 1);
    single_value[0] = '0;
    $readmemh({folder, "count.hex"}, single_value);
    count = int'(single_value[0]);
    if (count < 1 || count > MAX_CODEWORDS)
      fail($sformatf("case %s has %0d codewords", case_name(id), count));
    $readmemh({folder, "max_iter.hex"}, single_value);
    case_limit[id] = single_value[0][3:0];
    require_lines({folder, "llr.hex"}, count * LLR_BEATS);
    require_lines({folder, "result.hex"}, count * RESULT_BEATS);
    require_lines({folder, "status.hex"}, count);
    $readmemh({folder, "llr.hex"}, llr_table, id * MAX_CODEWORDS * LLR_BEATS);
    $readmemh({folder, "result.hex"}, result_table, id * MAX_CODEWORDS * RESULT_BEATS);
    $readmemh({folder, "status.hex"}, status_table, id * MAX_CODEWORDS);
    case_count[id] = count;
  endtask

  // llr sender
  // inputs change on the falling edge, so the ready sampled there is the one
  // that the next rising edge sees.

  typedef struct {
    int id;
    int index;
    int beats;
    bit undefined;
    logic [3:0] limit;
  } job_t;

  job_t jobs [$];
  job_t after_reset [$];
  job_t sent [$];
  job_t current_job;
  bit   job_active = 1'b0;
  bit   beat_pending = 1'b0;
  int   beat = 0;
  int   gap_percent = 0;
  int   jobs_done = 0;
  int   beats_accepted = 0;
  int   ready_low_run = 0;
  string stall_fault = "";

  int          ready_mode = READY_ALWAYS;
  int          stall_left = 0;
  int          window_left = 0;
  int          ready_beats = 0;
  bit          held = 1'b0;
  logic [31:0] held_data;
  logic        held_last;
  logic [4:0]  held_status;
  int          result_beat = 0;
  int          results_done = 0;
  int          results_since_reset = 0;
  longint      result_cycles [$];

  initial begin
    forever begin
      @(negedge clk_core);
      if (!rst_core_n) begin
        llr_valid = 1'b0;
        llr_last = 1'b0;
        job_active = 1'b0;
        beat_pending = 1'b0;
        beats_accepted = 0;
        ready_low_run = 0;
      end else begin
        // inside a codeword llr_ready falls for at most 21 cycles; the run
        // goes on, so that its results are still checked
        if (job_active && beat > 0 && llr_ready !== 1'b1) begin
          ready_low_run++;
          if (ready_low_run == 22 && stall_fault == "")
            stall_fault = $sformatf("llr_ready low for over 21 cycles at beat %0d (%0.3f ns)", beat, $realtime);
        end else begin
          ready_low_run = 0;
        end

        if (!beat_pending) begin
          if (!job_active && jobs.size() > 0) begin
            current_job = jobs.pop_front();
            job_active = 1'b1;
            beat = 0;
          end
          if (job_active && !(gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
            llr_valid = 1'b1;
            llr_data = llr_table[(current_job.id * MAX_CODEWORDS + current_job.index) * LLR_BEATS + beat];
            llr_last = (beat == LLR_BEATS - 1);
          end else begin
            llr_valid = 1'b0;
            llr_last = 1'b0;
            llr_data = {$urandom, $urandom};
          end
        end

        if (llr_valid && llr_ready) begin
          beat_pending = 1'b0;
          beat++;
          beats_accepted++;
          if (beat == current_job.beats) begin
            job_active = 1'b0;
            jobs_done++;
            if (beat == LLR_BEATS)
              sent.push_back(current_job);
          end
        end else begin
          beat_pending = llr_valid;
        end
      end
    end
  end

  // a codeword is held from its first beat to its last result beat
  always @(posedge clk_core)
    if (rst_core_n)
      assert (beats_accepted <= LLR_BEATS * (results_since_reset + 3))
        else fail("llr_ready high with three codewords held");

  // result monitor

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS:
        return 1'b1;
      READY_RANDOM:
        return $urandom_range(1) == 1;
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (window_left == 0) begin
          stall_left = $urandom_range(4000, 1500);
          window_left = $urandom_range(40, 20);
          return 1'b0;
        end
        window_left--;
        return $urandom_range(1) == 1;
      end
      default: begin
        if (ready_beats > 0 && res_valid) begin
          ready_beats--;
          return 1'b1;
        end
        return 1'b0;
      end
    endcase
  endfunction

  // a result unloaded in test mode repeats the byte of the last word read
  // before test mode, on every beat and in every result of that period
  logic [31:0] test_mode_data;
  bit          test_mode_data_seen = 1'b0;

  task automatic check_undefined_beat(input job_t expected);
    assert (res_data === {4{res_data[7:0]}})
      else fail($sformatf("test mode beat %0d: res_data %08x is not one byte repeated", result_beat, res_data));
    if (test_mode_data_seen)
      assert (res_data === test_mode_data)
        else fail($sformatf("test mode beat %0d: res_data %08x, earlier beats %08x", result_beat, res_data, test_mode_data));
    test_mode_data = res_data;
    test_mode_data_seen = 1'b1;
    if (result_beat < RESULT_BEATS - 1) begin
      assert (res_last === 1'b0 && res_status === 5'd0)
        else fail($sformatf("test mode beat %0d: res_last %b, res_status %02x", result_beat, res_last, res_status));
      result_beat++;
    end else begin
      assert (res_last === 1'b1)
        else fail("test mode result: no res_last on the ninth beat");
      assert (res_status === 5'h11 || res_status === {1'b0, expected.limit})
        else fail($sformatf("test mode result: res_status %02x, expected 11 or %02x", res_status, expected.limit));
      result_beat = 0;
      void'(sent.pop_front());
      results_done++;
      results_since_reset++;
      result_cycles.push_back(cycle);
    end
  endtask

  task automatic check_result_beat();
    job_t expected;
    int base;
    if (sent.size() == 0)
      fail("result beat with no codeword loaded");
    expected = sent[0];
    if (expected.undefined) begin
      check_undefined_beat(expected);
      return;
    end
    base = (expected.id * MAX_CODEWORDS + expected.index) * RESULT_BEATS;
    assert (res_data === result_table[base + result_beat])
      else fail($sformatf("%s codeword %0d beat %0d: res_data %08x, expected %08x",
                          case_name(expected.id), expected.index, result_beat,
                          res_data, result_table[base + result_beat]));
    if (result_beat < RESULT_BEATS - 1) begin
      assert (res_last === 1'b0)
        else fail($sformatf("res_last on beat %0d", result_beat));
      assert (res_status === 5'd0)
        else fail($sformatf("res_status %02x on beat %0d", res_status, result_beat));
      result_beat++;
    end else begin
      assert (res_last === 1'b1)
        else fail("no res_last on the ninth beat");
      assert (res_status === status_table[expected.id * MAX_CODEWORDS + expected.index][4:0])
        else fail($sformatf("%s codeword %0d: res_status %02x, expected %02x",
                            case_name(expected.id), expected.index, res_status,
                            status_table[expected.id * MAX_CODEWORDS + expected.index]));
      result_beat = 0;
      void'(sent.pop_front());
      results_done++;
      results_since_reset++;
      result_cycles.push_back(cycle);
    end
  endtask

  // while res_valid is low, res_data is zero except in the three cycles
  // before a first beat, where it holds that beat shifted left by 24, 16 and
  // 8 bits
  logic [31:0] idle_data [$];

  task automatic check_idle_data(input logic [31:0] beat_data, input bit first);
    int cycles_before;
    logic [31:0] expected;
    for (int i = 0; i < idle_data.size(); i++) begin
      cycles_before = idle_data.size() - i;
      expected = (first && cycles_before <= 3) ? beat_data << (8 * cycles_before) : 32'd0;
      assert (idle_data[i] === expected)
        else fail($sformatf("res_data %08x with res_valid low %0d cycles before a beat, expected %08x",
                            idle_data[i], cycles_before, expected));
    end
    idle_data.delete();
  endtask

  function automatic bit outputs_zero();
    return llr_ready === 1'b0 && res_valid === 1'b0 && res_last === 1'b0 &&
           res_data === 32'd0 && res_status === 5'd0;
  endfunction

  bit was_valid = 1'b0;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      res_ready = 1'b0;
      held = 1'b0;
      result_beat = 0;
      results_since_reset = 0;
      sent.delete();
      idle_data.delete();
      was_valid = 1'b0;
      if (reset_edges >= 2)
        assert (outputs_zero())
          else fail($sformatf("output not zero in reset: llr_ready %b res_valid %b res_last %b res_data %08x res_status %02x",
                              llr_ready, res_valid, res_last, res_data, res_status));
    end else if (release_edges == 1) begin
      assert (outputs_zero())
        else fail("output not zero one edge after the reset");
    end else begin
      if (res_valid === 1'b1 && !was_valid)
        check_idle_data(res_data, result_beat == 0);
      if (res_valid !== 1'b1) begin
        assert (res_last === 1'b0 && res_status === 5'd0)
          else fail($sformatf("res_last %b, res_status %02x with res_valid low", res_last, res_status));
        idle_data.push_back(res_data);
        if (idle_data.size() > 4)
          assert (idle_data.pop_front() === 32'd0)
            else fail("res_data not zero with res_valid low");
      end
      was_valid = (res_valid === 1'b1);
      if (held)
        assert (res_valid === 1'b1 && res_data === held_data && res_last === held_last &&
                res_status === held_status)
          else fail("result beat changed or withdrawn before it was accepted");
      res_ready = next_ready();
      if (res_valid === 1'b1 && res_ready)
        check_result_beat();
      held = (res_valid === 1'b1) && !res_ready;
      held_data = res_data;
      held_last = res_last;
      held_status = res_status;
    end
  end

  // sequencing helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_results(input int count);
    while (results_done < count)
      @(posedge clk_core);
  endtask

  task automatic wait_jobs(input int count);
    while (jobs_done < count)
      @(posedge clk_core);
  endtask

  task automatic send(input int id, input int index, input int beats = LLR_BEATS);
    job_t job;
    job.id = id;
    job.index = index % case_count[id];
    job.beats = beats;
    job.undefined = 1'b0;
    job.limit = 4'd0;
    jobs.push_back(job);
  endtask

  task automatic send_undefined(input int id, input int index, input logic [3:0] limit);
    job_t job;
    job.id = id;
    job.index = index % case_count[id];
    job.beats = LLR_BEATS;
    job.undefined = 1'b1;
    job.limit = limit;
    jobs.push_back(job);
  endtask

  task automatic send_after_reset(input int id, input int index);
    job_t job;
    job.id = id;
    job.index = index % case_count[id];
    job.beats = LLR_BEATS;
    job.undefined = 1'b0;
    job.limit = 4'd0;
    after_reset.push_back(job);
  endtask

  // jobs queued for after the reset start in the first cycle after it.
  task automatic apply_reset();
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    wait_cycles(2);
    while (after_reset.size() > 0)
      jobs.push_back(after_reset.pop_front());
    wait_cycles(RESET_CYCLES - 2);
    rst_core_n <= 1'b1;
  endtask

  task automatic quiet_end();
    wait_cycles(400);
    if (sent.size() != 0 || jobs.size() != 0 || job_active)
      fail("codewords left over at the end");
    if (stall_fault != "")
      fail(stall_fault);
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // tests

  task automatic run_case(input int id, input int gaps, input int mode);
    int first;
    first = results_done;
    cfg_max_iter <= case_limit[id];
    gap_percent = gaps;
    ready_mode = mode;
    for (int index = 0; index < case_count[id]; index++)
      send(id, index);
    wait_results(first + case_count[id]);
  endtask

  task automatic test_max_iter();
    longint span;
    int intervals;
    run_case(MAX_ITER, 0, READY_ALWAYS);
    intervals = case_count[MAX_ITER] - 2;
    span = result_cycles[case_count[MAX_ITER] - 1] - result_cycles[1];
    $display("FIGURE decode_interval_cycles %0d", (span + intervals / 2) / intervals);
  endtask

  task automatic test_reset();
    int done;

    // reset in mid-load
    ready_mode = READY_RANDOM;
    gap_percent = 20;
    send(CONVERGE, 1, 30);
    wait_jobs(jobs_done + 1);
    send_after_reset(CONVERGE, 2);
    apply_reset();
    wait_results(results_done + 1);

    // reset in mid-decode, with a second codeword in mid-load
    cfg_max_iter <= 4'd8;
    send(MAX_ITER, 0);
    wait_jobs(jobs_done + 1);
    wait_cycles(400);
    send_after_reset(CONVERGE, 3);
    apply_reset();
    wait_results(results_done + 1);
    send(MAX_ITER, 1);
    send(CONVERGE, 4, 40);
    wait_jobs(jobs_done + 2);
    wait_cycles(300);
    send_after_reset(CONVERGE, 5);
    apply_reset();
    wait_results(results_done + 1);

    // reset in mid-unload, with a beat waiting
    ready_beats = 4;
    ready_mode = READY_BEATS;
    send(CONVERGE, 6);
    send(CONVERGE, 7);
    wait_jobs(jobs_done + 2);
    while (!(ready_beats == 0 && res_valid === 1'b1))
      @(posedge clk_core);
    wait_cycles(20);
    send_after_reset(CONVERGE, 0);
    apply_reset();
    ready_mode = READY_RANDOM;
    done = results_done;
    wait_results(done + 1);
  endtask

  task automatic test_iter_change();
    ready_mode = READY_RANDOM;
    gap_percent = 10;

    // one codeword at a time
    cfg_max_iter <= 4'd8;
    send(MAX_ITER, 0);
    wait_jobs(jobs_done + 1);
    wait_cycles(200);
    cfg_max_iter <= 4'd1;
    wait_results(results_done + 1);
    send(LIMIT1, 3);
    wait_jobs(jobs_done + 1);
    wait_cycles(100);
    cfg_max_iter <= 4'd8;
    wait_results(results_done + 1);
    cfg_max_iter <= 4'd4;
    send(LIMIT4, 8);
    wait_jobs(jobs_done + 1);
    wait_cycles(200);
    cfg_max_iter <= 4'd8;
    wait_results(results_done + 1);

    // change while one decodes and the next waits loaded
    send(MAX_ITER, 1);
    send(LIMIT4, 10);
    wait_jobs(jobs_done + 2);
    wait_cycles(100);
    cfg_max_iter <= 4'd4;
    wait_results(results_done + 2);
    send(LIMIT4, 11);
    send(MAX_ITER, 2);
    wait_jobs(jobs_done + 2);
    wait_cycles(100);
    cfg_max_iter <= 4'd8;
    wait_results(results_done + 2);
  endtask

  // every codeword of the case at its limit, then each alone at the limit
  // that its status gives, which for a converged one is the iteration of its
  // first zero syndrome
  task automatic test_syndrome();
    logic [7:0] status;
    run_case(SYNDROME, 30, READY_RANDOM);
    for (int index = 0; index < case_count[SYNDROME]; index++) begin
      status = status_table[SYNDROME * MAX_CODEWORDS + index];
      cfg_max_iter <= status[3:0];
      send(SYNDROME, index);
      wait_results(results_done + 1);
    end
  endtask

  // two codewords that converge after one iteration, back to back, then a
  // noisy one. The second result must not wait on writes of the first.
  task automatic test_stop_drops_reads();
    int first;
    cfg_max_iter <= 4'd8;
    ready_mode = READY_ALWAYS;
    gap_percent = 0;
    first = results_done;
    send(LIMIT1, 0);
    send(LIMIT1, 1);
    send(CONVERGE, 0);
    wait_results(first + 3);
    assert (result_cycles[first + 1] - result_cycles[first] <= 1000)
      else fail($sformatf("second result %0d cycles after the first",
                          result_cycles[first + 1] - result_cycles[first]));
  endtask

  // codewords loaded, decoded and unloaded with test_mode high, between
  // decoded ones and with no reset
  task automatic test_test_mode();
    ready_mode = READY_RANDOM;
    gap_percent = 20;
    cfg_max_iter <= case_limit[CONVERGE];
    send(CONVERGE, 0);
    wait_results(results_done + 1);
    wait_cycles(20);

    test_mode <= 1'b1;
    test_mode_data_seen = 1'b0;
    cfg_max_iter <= 4'd4;
    send_undefined(CONVERGE, 1, 4'd4);
    wait_results(results_done + 1);
    cfg_max_iter <= 4'd2;
    send_undefined(CONVERGE, 2, 4'd2);
    wait_results(results_done + 1);
    wait_cycles(20);
    test_mode <= 1'b0;

    cfg_max_iter <= case_limit[CONVERGE];
    send(CONVERGE, 3);
    send(CONVERGE, 4);
    wait_results(results_done + 2);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    foreach (test[i])
      seed = seed * 31 + test[i];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    case (test)
      "converge", "backpressure", "reset", "test_mode": load_case(CONVERGE);
      "max_iter": load_case(MAX_ITER);
      "limit4": load_case(LIMIT4);
      "limit1": load_case(LIMIT1);
      "saturate": load_case(SATURATE);
      "syndrome": load_case(SYNDROME);
      "iter_change": begin
        load_case(MAX_ITER);
        load_case(LIMIT4);
        load_case(LIMIT1);
      end
      "stop_drops_reads": begin
        load_case(LIMIT1);
        load_case(CONVERGE);
      end
      default: fail("unknown test");
    endcase
    if (test == "reset")
      load_case(MAX_ITER);

    // the first codeword of every run starts in the first cycle after reset.
    wait_cycles(RESET_CYCLES);
    if (test == "reset") begin
      ready_mode = READY_RANDOM;
      send(CONVERGE, 0);
    end
    rst_core_n <= 1'b1;

    case (test)
      "converge": run_case(CONVERGE, 30, READY_RANDOM);
      "max_iter": test_max_iter();
      "limit4": run_case(LIMIT4, 30, READY_RANDOM);
      "limit1": run_case(LIMIT1, 30, READY_RANDOM);
      "saturate": run_case(SATURATE, 30, READY_RANDOM);
      "syndrome": test_syndrome();
      "backpressure": run_case(CONVERGE, 0, READY_STALLS);
      "reset": begin
        wait_results(1);
        test_reset();
      end
      "iter_change": test_iter_change();
      "stop_drops_reads": test_stop_drops_reads();
      "test_mode": test_test_mode();
      default: ;
    endcase
    quiet_end();
  end

endmodule
