`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 16
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // random bits that each chain must return, beyond its own length
  localparam int PATTERN = 256;
  localparam int LEAST_OVERLAP = 64;

  int length [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  string file;
  int longest;
  int cycles;
  int failures;

  function automatic bit returns_after(int chain, int delay);
    for (int cycle = 0; cycle + delay < cycles; cycle++) begin
      if (seen[cycle + delay][chain] !== sent[cycle][chain]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    scan_in = '0;
    if (!$value$plusargs("lengths=%s", file)) begin
      $fatal(1, "scan shift: no +lengths=FILE");
    end
    foreach (length[chain]) begin
      length[chain] = -1;
    end
    $readmemh(file, length);
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] < 1) begin
        $fatal(1, "scan shift: %s gives no length for chain %0d", file, chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + PATTERN;
    $display("scan shift: %0d chains from %s, longest %0d, %0d shifts", CHAINS, file, longest, cycles);

    // shift: sample the outputs, then present the next bits
    for (int cycle = 0; cycle < cycles; cycle++) begin
      logic [CHAINS-1:0] bits;
      @(negedge clk);
      seen.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = 1'($urandom_range(1));
      end
      sent.push_back(bits);
      scan_in = bits;
    end

    // each chain's pattern must come back after exactly its length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      delay = -1;
      for (int trial = 1; trial + LEAST_OVERLAP <= cycles; trial++) begin
        if (returns_after(chain, trial)) begin
          delay = trial;
          break;
        end
      end
      if (delay == length[chain]) begin
        $display("PASS chain %0d: %0d flops, pattern back after %0d shifts", chain, length[chain], delay);
      end else begin
        failures++;
        if (delay < 0) begin
          $display("FAIL chain %0d: %0d flops, pattern never back", chain, length[chain]);
        end else begin
          $display("FAIL chain %0d: %0d flops, pattern back after %0d shifts", chain, length[chain], delay);
        end
      end
    end

    if (failures != 0) begin
      $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan shift: all %0d chains pass", CHAINS);
    end
    $finish;
  end

endmodule
