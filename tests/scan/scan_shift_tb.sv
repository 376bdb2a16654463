// Scan shift test

module scan_shift_tb;

  import scan_setup::*;

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic              reset_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  logic              parity [CHAINS];
  int                errors [CHAINS];
  int                checked [CHAINS];
  logic [CHAINS-1:0] sent [$];

  scan_dut u_dut (.*);

  // Clocks at 100 MHz
  always #5ns clk = ~clk;
  always #5ns hclk = ~hclk;

  // Stop a run that hangs
  initial begin
    #1ms;
    $display("scan: no end after 1 ms");
    finish(0);
  end

  task automatic finish(input bit passed);
    if (passed) begin
      $display("SCAN PASS");
      $finish;
    end else begin
      $display("SCAN FAIL");
      $fatal(0);
    end
  endtask

  // Read each chain's length and inversion parity from the report
  task automatic read_report();
    string report;
    string line;
    string first;
    string last;
    int    stream;
    int    index;
    int    chain_length;
    int    chain_parity;

    if (!$value$plusargs("chains=%s", report)) begin
      report = CHAIN_REPORT;
    end
    foreach (length[chain]) begin
      length[chain] = 0;
    end
    stream = $fopen(report, "r");
    if (stream == 0) begin
      $display("scan: cannot open %s", report);
      finish(0);
    end
    while ($fgets(line, stream) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s %s %d", index, chain_length, first, last, chain_parity) != 5
          || index < 0 || index >= CHAINS || length[index] != 0 || chain_length < 1
          || chain_parity < 0 || chain_parity > 1) begin
        $display("scan: unreadable line in %s: %s", report, line);
        finish(0);
      end
      length[index] = chain_length;
      parity[index] = chain_parity[0];
      $display("scan: chain %0d, %0d flops, parity %0d, %s to %s", index, chain_length,
               chain_parity, first, last);
    end
    $fclose(stream);
    foreach (length[chain]) begin
      if (length[chain] == 0) begin
        $display("scan: %s has no chain %0d", report, chain);
        finish(0);
      end
    end
  endtask

  // Shift a random pattern through every chain and compare what comes out
  initial begin
    int   longest;
    int   cycles;
    int   failed;
    logic expected;

    read_report();
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 2 * longest + 4;
    $display("scan: %s, %0d chains, %0d shift cycles at 10 ns", DESIGN, CHAINS, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      foreach (length[chain]) begin
        if (cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]][chain] ^ parity[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("scan: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      foreach (scan_in[chain]) begin
        scan_in[chain] = 1'($urandom);
      end
      sent.push_back(scan_in);
      if (cycle % 1000 == 999) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end

    failed = 0;
    foreach (length[chain]) begin
      $display("scan: chain %0d, %0d bits out, %0d wrong", chain, checked[chain], errors[chain]);
      failed += errors[chain] != 0 || checked[chain] < length[chain];
    end
    finish(failed == 0);
  end

endmodule
