// Known control outputs after reset

module xcheck_tb;

  localparam int RESET_CYCLES = 24;
  localparam int CHECK_CYCLES = 1200;

  // Clocks, 1.125 GHz core against 250 MHz fabric
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.444 clk = ~clk;
  always #2.0 hclk = ~hclk;

  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [3:0]   ingest_ready;
  logic         readout_last;
  logic         readout_valid;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [19:0]  scan_out;

  // Idle inputs
  cdd_top dut (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .ingest0_data    ('0),
    .ingest0_pol     (1'b0),
    .ingest0_channel ('0),
    .ingest0_span    ('0),
    .ingest0_first   (1'b0),
    .ingest0_last    (1'b0),
    .ingest0_valid   (1'b0),
    .ingest0_ready   (ingest_ready[0]),
    .ingest1_data    ('0),
    .ingest1_pol     (1'b0),
    .ingest1_channel ('0),
    .ingest1_span    ('0),
    .ingest1_first   (1'b0),
    .ingest1_last    (1'b0),
    .ingest1_valid   (1'b0),
    .ingest1_ready   (ingest_ready[1]),
    .ingest2_data    ('0),
    .ingest2_pol     (1'b0),
    .ingest2_channel ('0),
    .ingest2_span    ('0),
    .ingest2_first   (1'b0),
    .ingest2_last    (1'b0),
    .ingest2_valid   (1'b0),
    .ingest2_ready   (ingest_ready[2]),
    .ingest3_data    ('0),
    .ingest3_pol     (1'b0),
    .ingest3_channel ('0),
    .ingest3_span    ('0),
    .ingest3_first   (1'b0),
    .ingest3_last    (1'b0),
    .ingest3_valid   (1'b0),
    .ingest3_ready   (ingest_ready[3]),
    .readout_data    (),
    .readout_last    (readout_last),
    .readout_valid   (readout_valid),
    .readout_ready   (1'b1),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      (2'b00),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'b010),
    .ahb_hburst      (3'b000),
    .ahb_hprot       (4'b0011),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Stop a run that hangs
  initial begin
    #5us;
    $display("xcheck: no end after 5 us");
    $display("XCHECK FAIL");
    $fatal(0);
  end

  // Report the first unknown outputs of a cycle
  int failures = 0;

  // Check scan_out only in the RTL, where it is tied low. In a netlist with stitched chains it
  // shows the last flop of each chain, which for most chains is a register that no reset clears.
  bit scan_stitched = $test$plusargs("scan_stitched");

  task automatic expect_known(input string name, input logic [19:0] value, input int cycle);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 10) begin
        $display("xcheck: %s is %0b in core cycle %0d from the release", name, value, cycle);
      end
    end
  endtask

  task automatic check_outputs(input int cycle);
    expect_known("ingest_ready", 20'(ingest_ready), cycle);
    expect_known("readout_valid", 20'(readout_valid), cycle);
    expect_known("readout_last", 20'(readout_last), cycle);
    expect_known("ahb_hreadyout", 20'(ahb_hreadyout), cycle);
    expect_known("ahb_hresp", 20'(ahb_hresp), cycle);
    if (!scan_stitched) begin
      expect_known("scan_out", scan_out, cycle);
    end
  endtask

  // Apply both resets with the clocks running, release them and watch the outputs
  initial begin
    $display("xcheck: resets held for %0d fabric cycles", RESET_CYCLES);
    if (scan_stitched) begin
      $display("xcheck: scan chains stitched, scan_out reported but not checked");
    end
    repeat (RESET_CYCLES - 4) @(posedge hclk);

    // Check the last cycles of reset too, because idle inputs can clear an unreset flop in
    // the first cycle after release.
    for (int cycle = -16; cycle < 0; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
    end
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: resets released at %0.3f ns", $realtime);

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
      if (cycle % 200 == 0) begin
        $display("xcheck: %0d core cycles checked, %0d unknown", cycle, failures);
      end
    end

    if (scan_stitched) begin
      $display("xcheck: scan_out is %b at the end", scan_out);
    end

    if (failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end else begin
      $display("XCHECK FAIL");
      $fatal(0);
    end
  end

endmodule
