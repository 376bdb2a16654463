// Reset testbench of the top

module resets_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register offsets
  localparam logic [31:0] REG_ID = 32'h000;
  localparam logic [31:0] REG_ENABLE = 32'h004;
  localparam logic [31:0] REG_COMMAND = 32'h008;
  localparam logic [31:0] REG_START_SPAN = 32'h00C;
  localparam logic [31:0] REG_CHANNELS = 32'h010;
  localparam logic [31:0] REG_SEGMENT_BLOCKS = 32'h014;
  localparam logic [31:0] REG_INTEGRATION_SPANS = 32'h018;
  localparam logic [31:0] REG_SEED_TARGET = 32'h080;
  localparam logic [31:0] REG_SEED_DATA = 32'h084;
  localparam logic [31:0] REG_SEED_WRITE = 32'h094;
  localparam logic [31:0] REG_STATUS = 32'h098;
  localparam logic [31:0] REG_CORE_STATE = 32'h09C;
  localparam logic [31:0] REG_UNUSED = 32'h0F0;
  localparam logic [31:0] ID_VALUE = 32'hCDD0_0100;
  localparam logic [31:0] START = 32'h2;

  // Stream shape: C = 1, k = 1, so a segment is a whole span
  localparam int SEGMENT_WORDS = 512;
  localparam int START_SPAN = 0;
  localparam int SEED_CHANNEL = 5;
  localparam int AHB_WAIT_LIMIT = 2000;
  localparam int FAIL_LINES = 40;

  // Bench timing
  localparam real HCLK_DELAY = 1.337;
  localparam real SETTLE = 0.05;
  localparam real AFTER_FALL = 0.001;
  localparam real NEVER = 1.0e12;

  typedef struct {
    logic [31:0] data;
    logic        error;
    logic        abandoned;
    int          waits;
    realtime     sampled_at;
  } ahb_result_t;

  // Clocks and resets. Both reset pins start unknown and fall at time zero.
  real         period_ns;
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  real         hclk_half = 2.0;
  real         hclk_slip = 0.0;
  longint      cycle = 0;

  // Ingest ports, set up for word 0 before any process runs
  logic [31:0] ingest_data [4] = '{default: '0};
  logic        ingest_pol [4] = '{default: 1'b0};
  logic [8:0]  ingest_channel [4] = '{default: '0};
  logic [3:0]  ingest_span [4] = '{default: 4'(START_SPAN)};
  logic        ingest_first [4] = '{default: 1'b1};
  logic        ingest_last [4] = '{default: 1'b0};
  logic        ingest_valid [4] = '{default: 1'b0};
  wire         ingest_ready [4];

  // Readout port
  wire  [63:0] readout_data;
  wire         readout_last;
  wire         readout_valid;
  logic        readout_ready = 1'b1;

  // AHB-Lite port
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hready;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [19:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  cdd_top dut (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .ingest0_data   (ingest_data[0]),
    .ingest0_pol    (ingest_pol[0]),
    .ingest0_channel(ingest_channel[0]),
    .ingest0_span   (ingest_span[0]),
    .ingest0_first  (ingest_first[0]),
    .ingest0_last   (ingest_last[0]),
    .ingest0_valid  (ingest_valid[0]),
    .ingest0_ready  (ingest_ready[0]),
    .ingest1_data   (ingest_data[1]),
    .ingest1_pol    (ingest_pol[1]),
    .ingest1_channel(ingest_channel[1]),
    .ingest1_span   (ingest_span[1]),
    .ingest1_first  (ingest_first[1]),
    .ingest1_last   (ingest_last[1]),
    .ingest1_valid  (ingest_valid[1]),
    .ingest1_ready  (ingest_ready[1]),
    .ingest2_data   (ingest_data[2]),
    .ingest2_pol    (ingest_pol[2]),
    .ingest2_channel(ingest_channel[2]),
    .ingest2_span   (ingest_span[2]),
    .ingest2_first  (ingest_first[2]),
    .ingest2_last   (ingest_last[2]),
    .ingest2_valid  (ingest_valid[2]),
    .ingest2_ready  (ingest_ready[2]),
    .ingest3_data   (ingest_data[3]),
    .ingest3_pol    (ingest_pol[3]),
    .ingest3_channel(ingest_channel[3]),
    .ingest3_span   (ingest_span[3]),
    .ingest3_first  (ingest_first[3]),
    .ingest3_last   (ingest_last[3]),
    .ingest3_valid  (ingest_valid[3]),
    .ingest3_ready  (ingest_ready[3]),
    .readout_data   (readout_data),
    .readout_last   (readout_last),
    .readout_valid  (readout_valid),
    .readout_ready  (readout_ready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'b0011),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out)
  );

  // Generate the clocks. hclk_slip lengthens one low phase of hclk, so that
  // a trial can place an hclk edge at a chosen phase of clk.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.88889;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_DELAY);
    forever begin
      hclk = 1'b1;
      #(hclk_half);
      hclk = 1'b0;
      #(hclk_half + hclk_slip);
      hclk_slip = 0.0;
    end
  end

  // Pull both resets low in the inactive region of time zero. The step from
  // X to 0 is then a falling edge that every process already waits for.
  initial begin
    #0;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Bench state
  string       test;
  int          errors = 0;
  int          checks = 0;
  longint      watchdog_cycles = 400000;

  // Finish a run
  task automatic finish_run();
    if (errors == 0) begin
      $display("[%0t] %0s: %0d checks passed in %0d core cycles", $realtime, test, checks, cycle);
      $display("BENCH PASS");
    end else begin
      $display("[%0t] %0s: %0d failures, %0d checks passed", $realtime, test, errors, checks);
      $display("BENCH FAIL");
      $error("%0s failed with %0d errors", test, errors);
    end
    $finish;
  endtask

  function automatic void note(input string message);
    $display("[%0t] %0s: %0s", $realtime, test, message);
  endfunction

  function automatic void pass(input string message);
    checks++;
    $display("[%0t] PASS %0s: %0s", $realtime, test, message);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= FAIL_LINES) $display("[%0t] FAIL %0s: %0s", $realtime, test, message);
    else if (errors == FAIL_LINES + 1) note("further failures are only counted");
  endfunction

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  // Faults of one trial, reported as one FAIL line when the trial closes.
  // The port checks keep their own lists (CORE_PORTS, FABRIC_PORTS), so
  // that power-up can close each domain at its own time.
  localparam int GENERAL = 0;
  localparam int CORE_PORTS = 1;
  localparam int FABRIC_PORTS = 2;
  int          trial_faults [3] = '{0, 0, 0};
  string       trial_text [3] = '{"", "", ""};

  function automatic void fault_in(input int list, input string message);
    trial_faults[list]++;
    if (trial_faults[list] == 1) trial_text[list] = message;
    else if (trial_faults[list] <= 3) trial_text[list] = {trial_text[list], "; ", message};
  endfunction

  function automatic void fault(input string message);
    fault_in(GENERAL, message);
  endfunction

  // Close a trial alone, with its own PASS or FAIL line, or as one of a
  // group, with a note line and one PASS or FAIL line for the group
  int          group_trials = 0;
  int          group_failed = 0;
  string       group_first = "";

  function automatic logic close_lists(input string what, input logic [2:0] lists, input logic in_group);
    int    count;
    string text;
    count = 0;
    text = "";
    for (int list = 0; list < 3; list++) begin
      if (lists[list] && trial_faults[list] != 0) begin
        text = count == 0 ? trial_text[list] : {text, "; ", trial_text[list]};
        count += trial_faults[list];
      end
      if (lists[list]) begin
        trial_faults[list] = 0;
        trial_text[list] = "";
      end
    end
    if (count > 3) text = {text, $sformatf(" (%0d faults in all)", count)};
    if (in_group) begin
      group_trials++;
      if (count != 0 && group_failed++ == 0) group_first = $sformatf("%0s: %0s", what, text);
      note($sformatf("%0s: %0s", what, count == 0 ? "ok" : {"failed: ", text}));
    end else if (count != 0) begin
      fail($sformatf("%0s: %0s", what, text));
    end
    return count == 0;
  endfunction

  function automatic void close_trial(input string what);
    void'(close_lists(what, 3'b111, 1'b1));
  endfunction

  function automatic void start_group();
    group_trials = 0;
    group_failed = 0;
    group_first = "";
  endfunction

  function automatic void close_group(input string what, input string passed);
    if (group_failed == 0) pass($sformatf("%0s: %0d trials, %0s", what, group_trials, passed));
    else fail($sformatf("%0s: %0d of %0d trials failed, the first %0s", what, group_failed, group_trials, group_first));
  endfunction

  // Watchdog
  initial begin
    #1;
    while (cycle < watchdog_cycles) #1000;
    fatal($sformatf("watchdog: still running after %0d core cycles", watchdog_cycles));
  end

  // Wait helpers
  realtime     last_edge_at = 0.0;
  real         edge_period = 0.88889;
  realtime     last_hclk_tick = -1.0;

  always @(posedge clk) begin
    if (last_edge_at > 0.0) edge_period = $realtime - last_edge_at;
    last_edge_at = $realtime;
  end

  task automatic clk_tick();
    @(posedge clk);
    #(SETTLE);
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) clk_tick();
  endtask

  task automatic hclk_tick();
    @(posedge hclk);
    #(SETTLE);
    last_hclk_tick = $realtime;
  endtask

  function automatic real to_ps(input real value);
    return $floor(value * 1000.0 + 0.5) / 1000.0;
  endfunction

  // Ingest drivers: word g of every beam is word g mod 512 of segment g / 512,
  // zero data, with span START_SPAN + segment. drivers_run low restarts them.
  logic        drivers_run = 1'b0;
  int          taken [4] = '{default: 0};

  for (genvar b = 0; b < 4; b++) begin : g_driver
    always @(posedge clk) begin
      int next;
      next = taken[b];
      if (ingest_valid[b] && ingest_ready[b] === 1'b1) next++;
      if (!drivers_run) next = 0;
      taken[b] <= next;
      if (!drivers_run || !ingest_valid[b] || ingest_ready[b] === 1'b1) begin
        ingest_valid[b] <= drivers_run;
        ingest_pol[b] <= next[0];
        ingest_span[b] <= 4'(START_SPAN + next / SEGMENT_WORDS);
        ingest_first[b] <= next % SEGMENT_WORDS == 0;
        ingest_last[b] <= next % SEGMENT_WORDS == SEGMENT_WORDS - 1;
      end
    end
  end

  // Offer the first word on every beam at once
  function automatic void offer_first_words();
    for (int b = 0; b < 4; b++) ingest_valid[b] = 1'b1;
    drivers_run = 1'b1;
  endfunction

  task automatic restart_drivers();
    drivers_run = 1'b0;
    clk_wait(2);
    drivers_run = 1'b1;
  endtask

  // Reset port checks. While core_quiet is set, every ingest ready and
  // readout_valid must be exactly 0, and while fabric_quiet is set,
  // ahb_hreadyout exactly 1 and ahb_hresp exactly 0, at every rising edge
  // of their clock and 1 ps after every change.
  logic        core_quiet = 1'b0;
  logic        fabric_quiet = 1'b0;
  int          core_port_checks = 0;
  int          fabric_port_checks = 0;

  function automatic void check_core_ports(input string when, input logic at_edge);
    logic [3:0] ready;
    int         taken_words;
    string      text;
    core_port_checks++;
    taken_words = 0;
    for (int b = 0; b < 4; b++) begin
      ready[b] = ingest_ready[b];
      if (at_edge && ingest_valid[b] === 1'b1 && ingest_ready[b] === 1'b1) taken_words++;
    end
    if (ready === 4'h0 && readout_valid === 1'b0) return;
    text = $sformatf("%0s (%0.3f ns): ingest ready %b (beams 3 to 0), readout_valid %b", when, $realtime,
                     {ingest_ready[3], ingest_ready[2], ingest_ready[1], ingest_ready[0]}, readout_valid);
    if (taken_words != 0) text = {text, $sformatf(", %0d words taken", taken_words)};
    if (at_edge && readout_valid === 1'b1 && readout_ready) text = {text, ", a readout word left"};
    fault_in(CORE_PORTS, text);
  endfunction

  function automatic void check_fabric_ports(input string when);
    fabric_port_checks++;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fault_in(FABRIC_PORTS, $sformatf("%0s (%0.3f ns): ahb_hreadyout %b, ahb_hresp %b", when, $realtime, ahb_hreadyout,
                                       ahb_hresp));
    end
  endfunction

  int          core_quiet_edges = 0;
  int          fabric_quiet_edges = 0;
  string       core_quiet_from = "";
  string       fabric_quiet_from = "";

  function automatic void quiet_core(input string from);
    core_quiet = 1'b1;
    core_quiet_edges = 0;
    core_quiet_from = from;
  endfunction

  function automatic void quiet_fabric(input string from);
    fabric_quiet = 1'b1;
    fabric_quiet_edges = 0;
    fabric_quiet_from = from;
  endfunction

  always @(posedge clk) begin
    if (core_quiet) begin
      core_quiet_edges++;
      check_core_ports($sformatf("at rising clk edge %0d after %0s", core_quiet_edges, core_quiet_from), 1'b1);
    end
  end

  always @(posedge hclk) begin
    if (fabric_quiet) begin
      fabric_quiet_edges++;
      check_fabric_ports($sformatf("at rising hclk edge %0d after %0s", fabric_quiet_edges, fabric_quiet_from));
    end
  end

  always begin
    @(ingest_ready[0] or ingest_ready[1] or ingest_ready[2] or ingest_ready[3] or readout_valid);
    #0.001;
    if (core_quiet) check_core_ports("1 ps after a change", 1'b0);
  end

  always begin
    @(ahb_hreadyout or ahb_hresp);
    #0.001;
    if (fabric_quiet) check_fabric_ports("1 ps after a change");
  end

  // Lane configuration writes, watched inside the top at cfg_valid,
  // cfg_address and cfg_data of u_lane0 to u_lane3, because no port shows a
  // seed word being written. Writes at or after cfg_watch_from are counted.
  wire  [3:0]  lane_cfg_valid = {dut.u_lane3.cfg_valid, dut.u_lane2.cfg_valid, dut.u_lane1.cfg_valid,
                                 dut.u_lane0.cfg_valid};
  wire  [11:0] lane_cfg_address [4] = '{dut.u_lane0.cfg_address, dut.u_lane1.cfg_address, dut.u_lane2.cfg_address,
                                        dut.u_lane3.cfg_address};
  wire  [31:0] lane_cfg_data [4] = '{dut.u_lane0.cfg_data, dut.u_lane1.cfg_data, dut.u_lane2.cfg_data,
                                     dut.u_lane3.cfg_data};
  realtime     cfg_watch_from = NEVER;
  int          cfg_writes = 0;
  int          cfg_seed_beats = 0;
  logic [3:0]  cfg_start_lanes = 4'h0;
  string       cfg_first = "";

  always @(posedge clk) begin
    if ($realtime >= cfg_watch_from && lane_cfg_valid !== 4'h0) begin
      for (int b = 0; b < 4; b++) begin
        if (lane_cfg_valid[b] !== 1'b0) begin
          if (cfg_writes == 0) begin
            cfg_first = $sformatf("lane %0d address %h data %h at %0.3f ns", b, lane_cfg_address[b], lane_cfg_data[b],
                                  $realtime);
          end
          cfg_writes++;
          if (lane_cfg_address[b][11] && lane_cfg_address[b][10:2] == 9'(SEED_CHANNEL)) cfg_seed_beats++;
          if (lane_cfg_address[b] == 12'h002 && lane_cfg_data[b][1]) cfg_start_lanes[b] = 1'b1;
        end
      end
    end
  end

  task automatic watch_cfg(input realtime from);
    cfg_watch_from = from;
    cfg_writes = 0;
    cfg_seed_beats = 0;
    cfg_start_lanes = 4'h0;
    cfg_first = "";
  endtask

  // AHB-Lite manager
  logic [31:0] sampled_rdata;
  logic        sampled_ready;
  logic        sampled_resp;
  logic        fabric_reset_seen = 1'b0;

  always @(posedge hclk) begin
    sampled_rdata <= ahb_hrdata;
    sampled_ready <= ahb_hreadyout;
    sampled_resp <= ahb_hresp;
  end

  task automatic bus_idle();
    ahb_htrans = 2'b00;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
  endtask

  // A manager drops its transfer when the fabric reset falls
  always @(negedge hresetn) begin
    fabric_reset_seen = 1'b1;
    bus_idle();
  end

  task automatic present_address(input logic write, input logic [31:0] address);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
  endtask

  // One single transfer. Its address is driven at once when the caller has
  // just ticked, and is sampled at the next rising hclk edge.
  task automatic ahb_access(input logic write, input logic [31:0] address, input logic [31:0] write_data,
                            output ahb_result_t result);
    logic error_first;
    result = '{data: '0, error: 1'b0, abandoned: 1'b0, waits: 0, sampled_at: 0.0};
    if ($realtime != last_hclk_tick) hclk_tick();
    fabric_reset_seen = 1'b0;

    // Address phase
    present_address(write, address);
    do begin
      hclk_tick();
      if (fabric_reset_seen || hresetn !== 1'b1) begin
        bus_idle();
        result.abandoned = 1'b1;
        return;
      end
    end while (!sampled_ready);
    result.sampled_at = $realtime - SETTLE;

    // Data phase
    bus_idle();
    ahb_hwdata = write ? write_data : 32'h0;
    error_first = 1'b0;
    forever begin
      hclk_tick();
      if (fabric_reset_seen || hresetn !== 1'b1) begin
        result.abandoned = 1'b1;
        return;
      end
      if (sampled_ready) break;
      result.waits++;
      error_first = sampled_resp;
      if (result.waits > AHB_WAIT_LIMIT) fatal($sformatf("AHB access to %h never completed", address));
    end
    result.error = sampled_resp;
    result.data = sampled_rdata;
    if (^{sampled_resp, sampled_ready} === 1'bx) fault($sformatf("unknown response to %h", address));
    if (sampled_resp && !error_first) fault($sformatf("ERROR response to %h without its first cycle", address));
  endtask

  function automatic string register_name(input logic [31:0] address);
    case (address)
      REG_COMMAND: return "COMMAND";
      REG_STATUS: return "STATUS";
      REG_SEED_WRITE: return "SEED_WRITE";
      REG_CORE_STATE: return "CORE_STATE";
      REG_ID: return "ID";
      default: return $sformatf("register %h", address);
    endcase
  endfunction

  // Set-up accesses must succeed, so a failed one ends the run
  task automatic write_register(input logic [31:0] address, input logic [31:0] data);
    ahb_result_t result;
    ahb_access(1'b1, address, data, result);
    if (result.abandoned || result.error) fatal($sformatf("write of %h to %0s got %0s", data, register_name(address),
                                                           result.abandoned ? "abandoned" : "ERROR"));
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] data);
    ahb_result_t result;
    ahb_access(1'b0, address, 32'h0, result);
    if (result.abandoned || result.error) fatal($sformatf("read of %0s got %0s", register_name(address),
                                                           result.abandoned ? "abandoned" : "ERROR"));
    data = result.data;
  endtask

  task automatic wait_core_state(input logic in_reset);
    logic [31:0] state;
    int polls;
    polls = 0;
    do begin
      read_register(REG_CORE_STATE, state);
      polls++;
      if (polls > 400) fatal($sformatf("CORE_STATE never showed %b", in_reset));
    end while (state[0] !== in_reset);
  endtask

  function automatic string run_text(input logic [31:0] status);
    return $sformatf("running %h discarding %h", status[3:0], status[7:4]);
  endfunction

  // Release both resets after power-up and check the idle core
  task automatic power_up();
    logic [31:0] value;
    repeat (6) hclk_tick();
    hresetn = 1'b1;
    clk_wait(20);
    rst_n = 1'b1;
    wait_core_state(1'b0);
    read_register(REG_ID, value);
    if (value !== ID_VALUE) fatal($sformatf("ID reads %h", value));
    read_register(REG_STATUS, value);
    if (value[7:0] !== 8'h0) fatal($sformatf("STATUS after power-up: %0s", run_text(value)));
    note("out of reset");
  endtask

  // Short runs: C = 1, k = 1, M = 1, every lane, start at span 0, seed word 0
  task automatic plain_setup();
    write_register(REG_CHANNELS, 32'h1);
    write_register(REG_SEGMENT_BLOCKS, 32'h1);
    write_register(REG_INTEGRATION_SPANS, 32'h1);
    for (int w = 0; w < 4; w++) write_register(REG_SEED_DATA + 4 * w, 32'h0);
    write_register(REG_SEED_TARGET, 32'h000F_0000);
    write_register(REG_SEED_WRITE, 32'h0);
    write_register(REG_ENABLE, 32'hF);
    write_register(REG_START_SPAN, START_SPAN);
  endtask

  // Pull rst_n low between two edges and release it after a few cycles
  task automatic pulse_core_reset(input int cycles);
    clk_tick();
    #(edge_period * 0.3 - SETTLE);
    rst_n = 1'b0;
    clk_wait(cycles);
    rst_n = 1'b1;
  endtask

  // Power-up: both resets low from time zero, with every beam offering a word
  localparam logic [2:0] CORE_LIST = 3'b011;
  localparam logic [2:0] FABRIC_LIST = 3'b100;

  task automatic test_power_up();
    logic [31:0] status;
    ahb_result_t result;
    offer_first_words();
    quiet_core("time 0");
    quiet_fabric("time 0");

    // Time zero and the first edge of each clock
    #0.001;
    for (int b = 0; b < 4; b++) begin
      if (ingest_valid[b] !== 1'b1) begin
        fault_in(CORE_PORTS, $sformatf("set-up: ingest%0d_valid %b at 1 ps", b, ingest_valid[b]));
      end
    end
    check_core_ports("at 1 ps", 1'b0);
    check_fabric_ports("at 1 ps");
    if (close_lists("core ports at 1 ps", CORE_LIST, 1'b0)) pass("at 1 ps every ingest ready and readout_valid is 0");
    if (close_lists("AHB port at 1 ps", FABRIC_LIST, 1'b0)) pass("at 1 ps ahb_hreadyout is 1 and ahb_hresp 0");
    @(posedge clk);
    #0.001;
    if (close_lists("first rising clk edge", CORE_LIST, 1'b0)) begin
      pass("at the first rising clk edge every ingest ready and readout_valid is 0");
    end
    @(posedge hclk);
    #0.001;
    if (close_lists("first rising hclk edge", FABRIC_LIST, 1'b0)) begin
      pass("at the first rising hclk edge ahb_hreadyout is 1 and ahb_hresp 0");
    end

    // Hold the fabric reset over six hclk edges and check up to two edges after its release
    repeat (5) @(posedge hclk);
    #(hclk_half * 0.6);
    hresetn = 1'b1;
    @(posedge hclk);
    @(posedge hclk);
    #0.001;
    fabric_quiet = 1'b0;
    if (close_lists("rest of the fabric reset", FABRIC_LIST, 1'b0)) begin
      pass($sformatf("through the fabric reset and its two release edges, %0d checks: ahb_hreadyout 1, ahb_hresp 0",
                     fabric_port_checks));
    end

    // Hold the core reset over 30 clk edges, and check up to START
    while (cycle < 30) @(posedge clk);
    #(edge_period * 0.4);
    rst_n = 1'b1;
    last_hclk_tick = -1.0;
    wait_core_state(1'b0);
    plain_setup();
    clk_wait(10);
    core_quiet = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (taken[b] != 0) fault_in(CORE_PORTS, $sformatf("beam %0d took %0d words before START", b, taken[b]));
    end
    if (close_lists("rest of the core reset and up to START", CORE_LIST, 1'b0)) begin
      pass($sformatf("through the core reset and up to START, %0d checks: every ingest ready and readout_valid 0 while valid was offered",
                     core_port_checks));
    end

    // The ports open after START
    ahb_access(1'b1, REG_COMMAND, START, result);
    if (result.error || result.abandoned) fault("START after power-up did not get OKAY");
    clk_wait(200);
    for (int b = 0; b < 4; b++) begin
      if (taken[b] == 0) fault($sformatf("beam %0d took no word in 200 cycles after START", b));
    end
    read_register(REG_STATUS, status);
    if (status[7:0] !== 8'hF0 && status[7:0] !== 8'h0F) fault($sformatf("STATUS after START: %0s", run_text(status)));
    if (close_lists("START after power-up", 3'b111, 1'b0)) begin
      pass("after START every beam takes words and every lane runs or discards");
    end
  endtask

  // Core reset edge: rst_n falls between two clk edges while every beam
  // offers a word with ready high and a profile word waits on the readout
  localparam int CORE_EDGE_HOLD = 6;

  task automatic core_edge_trial(input int index, input real fraction);
    ahb_result_t result;
    string       label;
    int          skip;
    int          found;
    int          limit;
    logic        ready;
    realtime     fall_at;
    label = $sformatf("trial %0d, fall %0.2f of a clk period after an edge", index, fraction);

    // Start with the readout held and the drivers at word 0
    readout_ready = 1'b0;
    restart_drivers();
    core_quiet = 1'b0;
    ahb_access(1'b1, REG_COMMAND, START, result);
    if (result.error || result.abandoned) fatal($sformatf("%0s: START did not get OKAY", label));

    // Wait for a profile, then take it and find an edge with every handshake ready
    limit = 0;
    while (readout_valid !== 1'b1) begin
      clk_tick();
      if (++limit > 40000) fatal($sformatf("%0s: no profile in 40000 cycles", label));
    end
    clk_wait(3 + 5 * index);
    readout_ready = 1'b1;
    skip = 2 + 11 * index;
    found = 0;
    limit = 0;
    forever begin
      @(posedge clk);
      #0.02;
      ready = readout_valid === 1'b1;
      for (int b = 0; b < 4; b++) ready &= ingest_valid[b] === 1'b1 && ingest_ready[b] === 1'b1;
      if (ready && ++found > skip) break;
      if (++limit > 4000) fatal($sformatf("%0s: no cycle with every ingest ready and readout_valid high", label));
    end

    // Pull rst_n low and check the ports from the fall and at every edge while it is low
    fall_at = last_edge_at + to_ps(fraction * edge_period);
    #(fall_at - $realtime);
    rst_n = 1'b0;
    quiet_core("rst_n fell");
    #(AFTER_FALL);
    check_core_ports($sformatf("%0.0f ps after rst_n fell", AFTER_FALL * 1000.0), 1'b0);
    repeat (CORE_EDGE_HOLD) @(posedge clk);
    #(edge_period * 0.5);
    rst_n = 1'b1;
    note($sformatf("%0s: rst_n fell at %0.3f ns with %0d words taken on beam 0, released after %0d edges", label,
                   fall_at, taken[0], CORE_EDGE_HOLD));

    // The ports stay closed after the release until the next START
    readout_ready = 1'b1;
    wait_core_state(1'b0);
    clk_wait(10);
    close_trial(label);
  endtask

  task automatic test_core_edge();
    real fractions [$];
    power_up();
    plain_setup();
    fractions = '{0.1, 0.5, 0.9, 0.3, 0.7, 0.2, 0.8, 0.4, 0.6};
    start_group();
    foreach (fractions[i]) core_edge_trial(i, fractions[i]);
    close_group("core reset falling between clk edges with every handshake ready",
                "every ingest ready and readout_valid 0 from 10 ps after the fall, at every edge of the reset and up to the next START");
  endtask

  // Fabric reset edge: hresetn falls inside a response with hreadyout low
  task automatic fabric_fall(input string label, input real fraction);
    realtime fall_at;
    fall_at = last_hclk_tick - SETTLE + to_ps(fraction * 2.0 * hclk_half);
    #(fall_at - $realtime);
    hresetn = 1'b0;
    quiet_fabric("hresetn fell");
    #(AFTER_FALL);
    check_fabric_ports($sformatf("%0.0f ps after hresetn fell", AFTER_FALL * 1000.0));
    @(posedge hclk);
    @(posedge hclk);
    #(hclk_half * 0.5);
    hresetn = 1'b1;
    @(posedge hclk);
    @(posedge hclk);
    #(SETTLE);
    fabric_quiet = 1'b0;
    last_hclk_tick = $realtime;
    bus_idle();
    repeat (2) hclk_tick();
    wait_core_state(1'b0);
  endtask

  task automatic fabric_status_trial(input int wait_state, input real fraction);
    string       label;
    logic [31:0] value;
    label = $sformatf("STATUS read, fall %0.2f of an hclk period into wait state %0d", fraction, wait_state);
    hclk_tick();
    present_address(1'b0, REG_STATUS);
    hclk_tick();
    bus_idle();
    repeat (wait_state - 1) hclk_tick();
    if (ahb_hreadyout !== 1'b0) begin
      fault($sformatf("set-up: ahb_hreadyout %b in wait state %0d", ahb_hreadyout, wait_state));
    end
    fabric_fall(label, fraction);
    read_register(REG_STATUS, value);
    close_trial(label);
  endtask

  task automatic fabric_error_trial(input int error_cycle, input real fraction);
    string       label;
    logic [31:0] value;
    label = $sformatf("ERROR response, fall %0.2f of an hclk period into its cycle %0d", fraction, error_cycle);
    hclk_tick();
    present_address(1'b0, REG_UNUSED);
    hclk_tick();
    bus_idle();
    if (error_cycle == 2) hclk_tick();
    if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'(error_cycle == 2)) begin
      fault($sformatf("set-up: ahb_hreadyout %b ahb_hresp %b in ERROR cycle %0d", ahb_hreadyout, ahb_hresp,
                      error_cycle));
    end
    fabric_fall(label, fraction);
    read_register(REG_ID, value);
    if (value !== ID_VALUE) fault($sformatf("ID reads %h after the fabric reset", value));
    close_trial(label);
  endtask

  task automatic test_fabric_edge();
    ahb_result_t result;
    real         fractions [$];
    power_up();
    ahb_access(1'b0, REG_STATUS, 32'h0, result);
    if (result.error || result.abandoned || result.waits < 1) fatal("a plain STATUS read took no wait state");
    note($sformatf("a STATUS read takes %0d wait states", result.waits));
    fractions = '{0.25, 0.1, 0.5, 0.9};
    start_group();
    for (int wait_state = 1; wait_state <= result.waits && wait_state <= 4; wait_state++) begin
      foreach (fractions[i]) fabric_status_trial(wait_state, fractions[i]);
    end
    close_group("fabric reset in the wait states of a STATUS read",
                "ahb_hreadyout 1 and ahb_hresp 0 from 10 ps after the fall and at the next two edges");
    start_group();
    for (int error_cycle = 1; error_cycle <= 2; error_cycle++) begin
      foreach (fractions[i]) fabric_error_trial(error_cycle, fractions[i]);
    end
    close_group("fabric reset in either cycle of an ERROR response",
                "ahb_hreadyout 1 and ahb_hresp 0 from 10 ps after the fall and at the next two edges");
  endtask

  // Short core reset around the address phase of a core-side write. rst_n
  // falls lead core cycles ahead of the hclk edge that samples the address
  // and rises lag core cycles behind it, and that edge lies at phase of a
  // clk period after a clk edge.
  task automatic short_trial(input logic seed, input real lead, input real lag, input real phase,
                             input string label);
    ahb_result_t result;
    logic [31:0] status;
    logic [31:0] address;
    realtime     t0;
    realtime     planned;
    realtime     fall_at;
    realtime     rise_at;
    real         tc;
    real         th;
    real         offset;
    real         slip;
    int          periods;
    address = seed ? REG_SEED_WRITE : REG_COMMAND;
    if (seed) for (int w = 0; w < 4; w++) write_register(REG_SEED_DATA + 4 * w, 32'h5EED_0000 + 32'(w));

    // Place the sampling edge
    tc = edge_period;
    th = 2.0 * hclk_half;
    hclk_tick();
    t0 = last_hclk_tick - SETTLE;
    periods = 2 + int'($ceil(4.5 * tc / th));
    planned = t0 + real'(periods) * th;
    offset = (planned - last_edge_at) / tc;
    offset = offset - $floor(offset);
    slip = phase - offset;
    if (slip < 0.0) slip += 1.0;
    slip = to_ps(slip * tc);
    hclk_slip = slip;
    planned += slip;
    fall_at = to_ps(planned - lead * tc);
    rise_at = to_ps(planned + lag * tc);
    watch_cfg(planned);

    fork
      begin
        while (last_hclk_tick - SETTLE < planned - th - 0.002) hclk_tick();
        ahb_access(1'b1, address, seed ? 32'h0 : START, result);
      end
      begin
        #(fall_at - $realtime);
        rst_n = 1'b0;
        #(rise_at - fall_at);
        rst_n = 1'b1;
      end
    join
    if (result.sampled_at < planned - 0.002 || result.sampled_at > planned + 0.002) begin
      fault($sformatf("set-up: address sampled at %0.3f ns, planned at %0.3f ns", result.sampled_at, planned));
    end
    if (result.abandoned) fault("the access was abandoned");
    else if (!result.error) fault("the access got OKAY in the core reset");

    // Nothing may follow the ERROR
    wait_core_state(1'b0);
    read_register(REG_STATUS, status);
    if (status[7:0] !== 8'h0) fault($sformatf("after the ERROR, STATUS shows %0s", run_text(status)));
    clk_wait(8);
    if (cfg_writes != 0) begin
      fault($sformatf("%0d lane configuration writes after the ERROR, the first %0s", cfg_writes, cfg_first));
    end

    // The same request again, now answered with OKAY and seen at the lanes
    hclk_tick();
    watch_cfg($realtime);
    if (seed) for (int w = 0; w < 4; w++) write_register(REG_SEED_DATA + 4 * w, 32'h5EED_0000 + 32'(w));
    ahb_access(1'b1, address, seed ? 32'h0 : START, result);
    if (result.abandoned || result.error) begin
      fault($sformatf("%0s after CORE_STATE read 0 got %0s", seed ? "SEED_WRITE" : "START",
                      result.abandoned ? "abandoned" : "ERROR"));
    end
    clk_wait(8);
    if (seed && cfg_seed_beats != 16) begin
      fault($sformatf("SEED_WRITE with OKAY gave %0d seed beats to the lanes, expected 16", cfg_seed_beats));
    end
    if (!seed) begin
      read_register(REG_STATUS, status);
      if (status[7:0] !== 8'hF0) fault($sformatf("after START with OKAY, STATUS shows %0s", run_text(status)));
      if (cfg_start_lanes !== 4'hF) fault($sformatf("START with OKAY reached lanes %b only", cfg_start_lanes));
      pulse_core_reset(4);
      wait_core_state(1'b0);
    end
    watch_cfg(NEVER);
    close_trial($sformatf("%0s, rst_n low from %0.2f clk periods before the sampling edge to %0.2f after, edge at phase %0.2f of clk",
                          label, lead, lag, phase));
  endtask

  task automatic test_core_short();
    real   leads [$];
    real   lags [$];
    real   ratios [$];
    string ratio_names [$];
    int    position;
    power_up();
    plain_setup();
    write_register(REG_SEED_TARGET, 32'h000F_0000 | 32'(SEED_CHANNEL));
    leads = '{0.8, 1.2, 1.6, 2.0, 2.4, 2.8, 3.2, 3.6, 4.0};
    lags = '{0.2, 0.6, 1.0};
    ratio_names = '{"hclk 250 MHz", "hclk = clk/5", "hclk = clk x 2/3"};
    ratios = '{4.0, 5.0 * edge_period, 1.5 * edge_period};
    foreach (ratios[r]) begin
      hclk_half = to_ps(ratios[r] / 2.0);
      repeat (4) hclk_tick();
      note($sformatf("%0s: hclk period %0.3f ns, clk period %0.3f ns", ratio_names[r], 2.0 * hclk_half, edge_period));
      for (int kind = 0; kind < 2; kind++) begin
        start_group();
        position = 0;
        foreach (leads[i]) begin
          foreach (lags[j]) begin
            real phase;
            phase = real'((position * 5) % 12) / 12.0;
            short_trial(kind == 1, leads[i], lags[j], phase,
                        $sformatf("%0s, %0s %0d", ratio_names[r], kind == 1 ? "SEED_WRITE" : "START", position));
            position++;
          end
        end
        close_group($sformatf("%0s in a short core reset, %0s", kind == 1 ? "SEED_WRITE" : "START", ratio_names[r]),
                    "ERROR each time with no lane configuration write after it, no lane running or discarding, and OKAY once CORE_STATE read 0");
      end
    end
  endtask

  // Select and run the test
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "power_up";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.88889;
    note($sformatf("clk period %0.5f ns", period_ns));
    if (test == "power_up") test_power_up();
    else if (test == "core_edge") test_core_edge();
    else if (test == "fabric_edge") test_fabric_edge();
    else if (test == "core_short") test_core_short();
    else fatal($sformatf("unknown test %0s", test));
    finish_run();
  end
endmodule
