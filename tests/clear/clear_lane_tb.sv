// CLEAR lane testbench

module clear_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Lane registers
  localparam logic [11:0] LANE_SETTINGS_0 = 12'h000;
  localparam logic [11:0] LANE_SETTINGS_1 = 12'h001;
  localparam logic [11:0] LANE_COMMAND = 12'h002;
  localparam logic [11:0] LANE_START_SPAN = 12'h003;
  localparam logic [11:0] LANE_SEED = 12'h800;
  localparam logic [31:0] APPLY = 32'h1;
  localparam logic [31:0] START = 32'h2;
  localparam logic [31:0] CLEAR = 32'h4;

  // Stream shape: C = 1, k = 1, so every segment is one span of 512 words
  localparam int SEGMENT_WORDS = 512;
  localparam int SEGMENT_LIMIT = 256;
  localparam int START_SPAN = 2;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int HISTORY = 1 << 16;

  // Clock and reset
  real         period_ns;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  longint      cycle = 0;

  // Lane ports
  logic [31:0] ingest_data = '0;
  logic        ingest_pol = 1'b0;
  logic [8:0]  ingest_channel = '0;
  logic [3:0]  ingest_span = '0;
  logic        ingest_first = 1'b0;
  logic        ingest_last = 1'b0;
  logic        ingest_valid = 1'b0;
  wire         ingest_ready;
  wire  [31:0] result_data;
  wire  [8:0]  result_channel;
  wire  [7:0]  result_block;
  wire  [7:0]  result_index;
  wire  [15:0] result_offset;
  wire         result_config;
  wire         result_span_last;
  wire         result_integration_last;
  wire         result_valid;
  logic        cfg_valid = 1'b0;
  logic [11:0] cfg_address = '0;
  logic [31:0] cfg_data = '0;
  wire         status_running;
  wire         status_discard;
  wire         status_format_error;
  wire         status_span_error;
  wire         status_apply_pending;
  wire         status_config;
  wire  [3:0]  scan_out;

  // Bench state
  string       test;
  string       release_name;
  logic        release_12 = 1'b0;
  int          errors = 0;
  int          checks = 0;

  cdd_lane dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .ingest_data             (ingest_data),
    .ingest_pol              (ingest_pol),
    .ingest_channel          (ingest_channel),
    .ingest_span             (ingest_span),
    .ingest_first            (ingest_first),
    .ingest_last             (ingest_last),
    .ingest_valid            (ingest_valid),
    .ingest_ready            (ingest_ready),
    .result_data             (result_data),
    .result_channel          (result_channel),
    .result_block            (result_block),
    .result_index            (result_index),
    .result_offset           (result_offset),
    .result_config           (result_config),
    .result_span_last        (result_span_last),
    .result_integration_last (result_integration_last),
    .result_valid            (result_valid),
    .result_ready            (1'b1),
    .cfg_valid               (cfg_valid),
    .cfg_address             (cfg_address),
    .cfg_data                (cfg_data),
    .status_running          (status_running),
    .status_discard          (status_discard),
    .status_format_error     (status_format_error),
    .status_span_error       (status_span_error),
    .status_apply_pending    (status_apply_pending),
    .status_config           (status_config),
    .scan_en                 (1'b0),
    .test_mode               (1'b0),
    .scan_in                 (4'b0000),
    .scan_out                (scan_out)
  );

  // Generate the clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.88889;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Finish a run
  task automatic finish_run();
    if (errors == 0) begin
      $display("[%0t] %0s: %0d checks passed in %0d cycles", $realtime, test, checks, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0s failed with %0d errors", test, errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("[%0t] FAIL %0s: %0s", $realtime, test, message);
    finish_run();
  endtask

  task automatic pass(input string message);
    checks++;
    $display("[%0t] PASS %0s: %0s", $realtime, test, message);
  endtask

  task automatic note(input string message);
    $display("[%0t] %0s: %0s", $realtime, test, message);
  endtask

  // Watchdog
  initial begin
    #1;
    while (cycle < WATCHDOG_CYCLES) #1000;
    fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
  end

  task automatic clk_tick();
    @(posedge clk);
    #0.05;
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) clk_tick();
  endtask

  // Stream driver. Word g of the stream is word g mod 512 of segment g / 512,
  // which carries span START_SPAN + segment. pol_fault[s] and early_fault[s]
  // invert pol on a word of segment s, and span_fault[s] changes its span number.
  int          pol_fault [SEGMENT_LIMIT];
  int          early_fault [SEGMENT_LIMIT];
  logic [3:0]  span_fault [SEGMENT_LIMIT];
  int          hold_limit = 0;
  int          accepted = 0;
  longint      transfer_edge [HISTORY];

  initial begin
    for (int s = 0; s < SEGMENT_LIMIT; s++) begin
      pol_fault[s] = -1;
      early_fault[s] = -1;
      span_fault[s] = 4'h0;
    end
  end

  always @(posedge clk) begin
    int   next;
    logic waiting;
    next = accepted;
    waiting = ingest_valid && ingest_ready !== 1'b1;
    if (ingest_valid && ingest_ready === 1'b1) begin
      transfer_edge[accepted % HISTORY] = cycle + 1;
      next = accepted + 1;
    end
    accepted <= next;
    if (!waiting) begin
      int segment;
      int word;
      segment = next / SEGMENT_WORDS;
      word = next % SEGMENT_WORDS;
      ingest_valid <= rst_n && next < hold_limit && segment < SEGMENT_LIMIT;
      ingest_data <= {4'h0, 12'(next * 5), 4'h0, 12'(next * 3 + segment)};
      ingest_pol <= word[0] ^ (pol_fault[segment % SEGMENT_LIMIT] == word) ^ (early_fault[segment % SEGMENT_LIMIT] == word);
      ingest_channel <= 9'd0;
      ingest_span <= 4'(START_SPAN + segment) ^ span_fault[segment % SEGMENT_LIMIT];
      ingest_first <= word == 0;
      ingest_last <= word == SEGMENT_WORDS - 1;
    end
  end

  task automatic release_to(input int limit);
    hold_limit = limit;
  endtask

  task automatic wait_taken(input int count);
    while (accepted < count) clk_tick();
  endtask

  function automatic int segment_word(input int segment, input int word);
    return segment * SEGMENT_WORDS + word;
  endfunction

  // Status history, one entry for the value after each edge
  logic [5:0]  status_after [HISTORY];

  always @(posedge clk) begin
    #0.02;
    status_after[cycle % HISTORY] = {status_config, status_apply_pending, status_span_error, status_format_error,
                                     status_discard, status_running};
  end

  function automatic logic [5:0] status_now();
    return {status_config, status_apply_pending, status_span_error, status_format_error, status_discard,
            status_running};
  endfunction

  function automatic string status_name(input int bit_index);
    case (bit_index)
      0: return "status_running";
      1: return "status_discard";
      2: return "status_format_error";
      3: return "status_span_error";
      4: return "status_apply_pending";
      default: return "status_config";
    endcase
  endfunction

  function automatic string status_text(input logic [5:0] status);
    return $sformatf("running %b discard %b format %b span %b pending %b config %b", status[0], status[1], status[2],
                     status[3], status[4], status[5]);
  endfunction

  // Lane register writes; cfg_valid is sampled on the edge that the task returns
  task automatic configure(input logic [11:0] address, input logic [31:0] data, output longint taken_edge);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_address = address;
    cfg_data = data;
    taken_edge = cycle + 1;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic write_lane(input logic [11:0] address, input logic [31:0] data);
    longint taken_edge;
    configure(address, data, taken_edge);
  endtask

  // Wait for a status bit to reach a value, and return the edge after which it did
  task automatic wait_bit(input int bit_index, input logic value, input int limit, output longint edge_number);
    int waited;
    waited = 0;
    while (status_now()[bit_index] !== value) begin
      clk_tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0s never became %b within %0d cycles", status_name(bit_index), value, limit));
      end
    end
    edge_number = cycle;
  endtask

  // Set up and start the lane
  task automatic start_lane();
    write_lane(LANE_SETTINGS_0, 32'h1 | (32'h1 << 8) | (32'h3 << 18));
    write_lane(LANE_SETTINGS_1, 32'h1 | (32'h1F << 16));
    write_lane(LANE_START_SPAN, START_SPAN);
    for (int beat = 0; beat < 4; beat++) write_lane(LANE_SEED + 12'(beat), 32'h0102_0304 * (beat + 1));
    write_lane(LANE_COMMAND, START);
    clk_wait(2);
    if (status_discard !== 1'b1 || status_running !== 1'b0) fail($sformatf("after START %0s", status_text(status_now())));
    note("START");
  endtask

  // Run whole segments and wait until the lane has taken them
  task automatic run_segments(input int last_segment);
    release_to(segment_word(last_segment + 1, 0));
    wait_taken(segment_word(last_segment + 1, 0));
    clk_wait(8);
  endtask

  // Latencies measured at the ports
  int          format_latency;
  int          span_latency;
  int          clear_latency;

  task automatic measure_latencies(inout int segment);
    longint taken_edge;
    longint clear_edge;
    longint rise_edge;
    longint fall_edge;
    int     fault_word;

    // Format event: pol inverted on one word
    fault_word = 300;
    pol_fault[segment] = fault_word;
    release_to(segment_word(segment, fault_word));
    wait_taken(segment_word(segment, fault_word));
    clk_wait(20);
    if (status_format_error !== 1'b0) fail("status_format_error set before its event");
    release_to(segment_word(segment + 1, 0));
    wait_taken(segment_word(segment, fault_word) + 1);
    wait_bit(2, 1'b1, 50, rise_edge);
    format_latency = int'(rise_edge - transfer_edge[segment_word(segment, fault_word) % HISTORY]);
    wait_taken(segment_word(segment + 1, 0));
    segment++;

    // Span event: the next segment carries a wrong span number
    span_fault[segment] = 4'h5;
    clk_wait(20);
    if (status_span_error !== 1'b0) fail("status_span_error set before its event");
    release_to(segment_word(segment, 1));
    wait_taken(segment_word(segment, 0) + 1);
    wait_bit(3, 1'b1, 50, rise_edge);
    span_latency = int'(rise_edge - transfer_edge[segment_word(segment, 0) % HISTORY]);
    if (status_format_error !== 1'b1) fail("status_format_error fell without a CLEAR");
    run_segments(segment);
    segment++;

    // CLEAR with both bits set
    configure(LANE_COMMAND, CLEAR, clear_edge);
    wait_bit(2, 1'b0, 50, fall_edge);
    clear_latency = int'(fall_edge - clear_edge);
    if (status_span_error !== 1'b0) fail("CLEAR left status_span_error set");
    if (status_after[(fall_edge - 1) % HISTORY][3:2] !== 2'b11) fail("the two error bits fell on different edges");
    note($sformatf("latency to the status edge: format event %0d, span event %0d, CLEAR %0d cycles", format_latency,
                   span_latency, clear_latency));
    if (format_latency < 1 || span_latency < 1 || clear_latency < 1 || format_latency > 20 || span_latency > 20
        || clear_latency > 20) begin
      fail("a latency is out of range");
    end
    pass("CLEAR clears status_format_error and status_span_error");
  endtask

  // Expected bit after edge e: set by an event acting on an edge at or after the
  // clear's, or before the clear's edge when it was set already
  function automatic logic expected_bit(input longint e, input longint act_clear, input longint act_event,
                                        input logic initial_bit);
    if (e < act_clear) return initial_bit || act_event <= e;
    return act_event >= act_clear && act_event <= e;
  endfunction

  // One trial: the CLEAR and an event whose status edges are offset cycles apart
  task automatic clear_trial(input string kind, input int segment, input int word, input int event_latency,
                             input int offset, input logic initial_bit);
    longint clear_edge;
    longint act_clear;
    longint act_event;
    longint planned_transfer;
    int     bit_index;
    int     index;
    bit_index = kind == "format" ? 2 : 3;
    index = segment_word(segment, word);

    // Bring the bit to its starting value with the stream held before the event word
    release_to(index);
    wait_taken(index);
    clk_wait(word == 0 ? 2500 : 40);
    if (ingest_ready !== 1'b1) fail($sformatf("%0s trial: ingest_ready is low before the event word", kind));
    if (!initial_bit && status_now()[bit_index]) begin
      write_lane(LANE_COMMAND, CLEAR);
      clk_wait(10);
    end
    if (status_now()[bit_index] !== initial_bit) fail($sformatf("%0s trial: bit is %b before the trial", kind, !initial_bit));

    // Plan the CLEAR and the transfer of the event word
    clear_edge = cycle + 40;
    act_clear = clear_edge + clear_latency;
    act_event = act_clear + offset;
    planned_transfer = act_event - event_latency;
    fork
      begin
        while (cycle < clear_edge - 1) clk_tick();
        configure(LANE_COMMAND, CLEAR, clear_edge);
      end
      begin
        while (cycle < planned_transfer - 2) clk_tick();
        release_to(index + 1);
      end
    join
    while (cycle < act_clear + 6) clk_tick();
    if (transfer_edge[index % HISTORY] != planned_transfer) begin
      fail($sformatf("%0s trial: the event word was taken on edge %0d, planned %0d", kind,
                     transfer_edge[index % HISTORY], planned_transfer));
    end

    // Compare the bit after every edge around the clear
    for (longint e = act_clear - 3; e <= act_clear + 5; e++) begin
      logic want;
      logic got;
      want = expected_bit(e, act_clear, act_event, initial_bit);
      got = status_after[e % HISTORY][bit_index];
      if (got !== want) begin
        fail($sformatf("%0s event %0d cycles from the CLEAR (bit %b before): after edge %0d the bit is %b, expected %b",
                       kind, offset, initial_bit, e - act_clear, got, want));
      end
    end
    pass($sformatf("%0s event %0d cycle(s) %0s the CLEAR's edge, bit %b before: bit %0s", kind, offset < 0 ? -offset : offset,
                   offset < 0 ? "before" : (offset == 0 ? "on" : "after"), initial_bit,
                   offset < 0 ? "cleared" : "kept"));
  endtask

  // Run a command and check every status output for the next cycles
  task automatic check_unchanged(input string what, input logic [5:0] earlier, input int cycles);
    for (int i = 0; i < cycles; i++) begin
      clk_tick();
      if (status_now() !== earlier) begin
        fail($sformatf("%0s changed the status %0d cycles later: %0s, was %0s", what, i + 1, status_text(status_now()),
                       status_text(earlier)));
      end
    end
  endtask

  // CLEAR in the clearing cycle, and what CLEAR leaves alone
  task automatic test_edge();
    int         segment;
    logic [5:0] earlier;
    segment = 0;
    start_lane();

    // CLEAR while discarding changes nothing else
    earlier = status_now();
    write_lane(LANE_COMMAND, CLEAR);
    check_unchanged("CLEAR while discarding", earlier, 20);
    pass("CLEAR while discarding leaves discard and running");
    run_segments(segment);
    segment++;
    if (status_running !== 1'b1 || status_format_error !== 1'b0 || status_span_error !== 1'b0) begin
      fail($sformatf("after the first segment %0s", status_text(status_now())));
    end

    // Latencies
    measure_latencies(segment);

    // Format events around the clearing edge, with the bit set before, then once with it clear
    for (int offset = -2; offset <= 2; offset++) begin
      early_fault[segment] = 20;
      pol_fault[segment] = 200 + 20 * (offset + 2);
      clear_trial("format", segment, pol_fault[segment], format_latency, offset, 1'b1);
      run_segments(segment);
      segment++;
    end
    pol_fault[segment] = 150;
    clear_trial("format", segment, 150, format_latency, 0, 1'b0);
    run_segments(segment);
    segment++;

    // Span events around the clearing edge, each after a segment that sets the bit
    for (int offset = -2; offset <= 2; offset++) begin
      span_fault[segment] = 4'h8;
      run_segments(segment);
      segment++;
      span_fault[segment] = 4'h3;
      clear_trial("span", segment, 0, span_latency, offset, 1'b1);
      run_segments(segment);
      segment++;
    end
    span_fault[segment] = 4'h9;
    clear_trial("span", segment, 0, span_latency, 0, 1'b0);
    run_segments(segment);
    segment++;

    // CLEAR with an apply pending, the stream held
    pol_fault[segment] = 40;
    span_fault[segment] = 4'h1;
    run_segments(segment);
    segment++;
    write_lane(LANE_SETTINGS_0, 32'h1 | (32'h1 << 8) | (32'h2 << 18));
    write_lane(LANE_SETTINGS_1, 32'h1 | (32'h1F << 16));
    write_lane(LANE_COMMAND, APPLY);
    clk_wait(4);
    earlier = status_now();
    if (earlier !== 6'b011101 && earlier !== 6'b111101) fail($sformatf("before the CLEAR %0s", status_text(earlier)));
    write_lane(LANE_COMMAND, CLEAR);
    clk_wait(4);
    earlier[3:2] = 2'b00;
    check_unchanged("CLEAR with an apply pending", earlier, 200);
    pass("CLEAR leaves running, the pending apply and the configuration set");
    run_segments(segment + 2);
    segment += 3;
    clk_wait(3000);
    if (status_apply_pending !== 1'b0 || status_config === earlier[5]) begin
      fail($sformatf("the apply did not take effect after the CLEAR: %0s", status_text(status_now())));
    end
    pass("the apply pending over the CLEAR took effect at the next integration");
  endtask

  // Commands with none, one or several of bits 0 to 2
  task automatic command_trial(input logic [31:0] value, inout int segment);
    logic [5:0] earlier;
    logic [5:0] want;
    logic       acts_apply;
    logic       acts_start;
    logic       acts_clear;
    string      effect;

    // Set both error bits with a running lane, then hold the stream
    if (status_running === 1'b1) begin
      pol_fault[segment] = 100;
      span_fault[segment] = 4'h6;
      run_segments(segment);
      segment++;
      clk_wait(100);
    end
    write_lane(LANE_SETTINGS_0, 32'h1 | (32'h1 << 8) | (32'h3 << 18));
    write_lane(LANE_SETTINGS_1, 32'h1 | (32'h1F << 16));
    earlier = status_now();

    // Expected actions: the command of each bit that is set, CLEAR from release 1.3
    acts_apply = value[0];
    acts_start = value[1];
    acts_clear = value[2] && !release_12;
    write_lane(LANE_COMMAND, value);
    clk_wait(6);

    // Compare what can be told at the ports. START switches the set and drops
    // a pending apply, so with START only the run and the error bits are compared.
    want = earlier;
    if (acts_clear) want[3:2] = 2'b00;
    if (acts_start) want[1:0] = 2'b10;
    if (acts_apply) want[4] = 1'b1;
    if (acts_start ? status_now()[3:0] !== want[3:0] : status_now() !== want) begin
      fail($sformatf("command %h: %0s, expected %0s%0s", value, status_text(status_now()), status_text(want),
                     acts_start ? " in running, discard, format and span" : ""));
    end
    effect = "";
    if (acts_apply) effect = {effect, " APPLY"};
    if (acts_start) effect = {effect, " START"};
    if (acts_clear) effect = {effect, " CLEAR"};
    if (effect == "") effect = " nothing";
    pass($sformatf("lane command %h under release %0s:%0s", value, release_name, effect));

    // Start again after a START, and let a pending apply take effect
    if (acts_start) begin
      write_lane(LANE_START_SPAN, START_SPAN + segment);
      write_lane(LANE_COMMAND, START);
      run_segments(segment);
      segment++;
      if (status_running !== 1'b1) fail("the lane did not run again after START");
    end
    if (status_apply_pending === 1'b1) begin
      run_segments(segment + 2);
      segment += 3;
      clk_wait(3000);
      if (status_apply_pending !== 1'b0) fail("an APPLY stayed pending");
    end
  endtask

  task automatic test_commands();
    logic [31:0] values [$];
    int segment;
    segment = 0;
    start_lane();
    run_segments(segment);
    segment++;
    values = '{32'h0, 32'h8, 32'hFFFF_FFF8, 32'h4, 32'h5, 32'hC, 32'hFFFF_FFFC, 32'h3, 32'h6, 32'h7,
               32'h8000_0001, 32'h10};
    foreach (values[i]) command_trial(values[i], segment);
  endtask

  // Select and run the test
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "edge";
    if (!$value$plusargs("release=%s", release_name)) release_name = "1.3";
    release_12 = release_name == "1.2";
    if (release_name != "1.2" && release_name != "1.3") fail($sformatf("unknown release %0s", release_name));
    note($sformatf("release %0s rules, clk period %0.5f ns", release_name, period_ns));
    rst_n = 1'b0;
    clk_wait(10);
    rst_n = 1'b1;
    clk_wait(10);
    if (test == "edge") test_edge();
    else if (test == "commands") test_commands();
    else fail($sformatf("unknown test %0s", test));
    finish_run();
  end
endmodule
