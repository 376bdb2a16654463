// CLEAR top testbench

module clear_tb;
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
  localparam logic [31:0] REG_FFT_SCALE = 32'h01C;
  localparam logic [31:0] REG_REQUANT_SHIFT = 32'h020;
  localparam logic [31:0] REG_SEED_TARGET = 32'h080;
  localparam logic [31:0] REG_SEED_DATA = 32'h084;
  localparam logic [31:0] REG_SEED_WRITE = 32'h094;
  localparam logic [31:0] REG_STATUS = 32'h098;
  localparam logic [31:0] REG_CORE_STATE = 32'h09C;
  localparam logic [31:0] ID_VALUE = 32'hCDD0_0100;
  localparam logic [31:0] APPLY = 32'h1;
  localparam logic [31:0] START = 32'h2;
  localparam logic [31:0] CLEAR = 32'h4;

  // STATUS fields
  localparam logic [31:0] STATUS_ALL = 32'h00FF_FFFF;
  localparam logic [31:0] STATUS_STICKY = 32'h00F0_FF00;
  localparam logic [31:0] STATUS_PENDING = 32'h000F_0000;
  localparam logic [31:0] RUNNING = 32'h0000_000F;

  // Stream shape: C = 1, k = 1, so every segment is one span and one block
  localparam int SEGMENT_WORDS = 512;
  localparam int SEGMENT_LIMIT = 256;
  localparam int START_SPAN = 5;
  localparam int PROFILE_WORDS = 513;
  localparam int PROFILE_LIMIT = 4;
  localparam int PROGRAM_LIMIT = 256;
  localparam logic [31:0] MAGIC = 32'hC1EA_0013;
  localparam int AHB_WAIT_LIMIT = 4000;

  // Segment kinds
  localparam logic [3:0] QUIET = 4'd0;
  localparam logic [3:0] LOUD = 4'd1;
  localparam logic [3:0] NOISE = 4'd2;

  // Bus transfer directions
  localparam logic READ = 1'b0;
  localparam logic WRITE = 1'b1;

  typedef struct {
    logic [31:0] data;
    logic        error;
    logic        abandoned;
    int          waits;
    realtime     sampled_at;
    realtime     done_at;
  } ahb_result_t;

  // Clocks and resets
  real         period_ns;
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  longint      cycle = 0;

  // Ingest ports
  logic [31:0] ingest_data [4];
  logic        ingest_pol [4];
  logic [8:0]  ingest_channel [4];
  logic [3:0]  ingest_span [4];
  logic        ingest_first [4];
  logic        ingest_last [4];
  logic        ingest_valid [4];
  wire         ingest_ready [4];

  // Readout port
  wire  [63:0] readout_data;
  wire         readout_last;
  wire         readout_valid;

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

  // Bench state
  string       test;
  string       folder;
  string       release_name;
  logic        release_12 = 1'b0;
  int          errors = 0;
  int          checks = 0;
  int          watchdog_cycles = 120000;
  logic [31:0] params [0:63];
  logic [63:0] program_words [0:PROGRAM_LIMIT-1];
  logic        fabric_reset_seen = 1'b0;
  real         last_hclk_tick = -1.0;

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
    .readout_ready  (1'b1),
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

  // Generate the clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.88889;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  localparam real HCLK_DELAY = 1.337;

  initial begin
    #(HCLK_DELAY);
    forever #2.0 hclk = ~hclk;
  end

  // Assert both resets just after time zero, so that the synchronizers' flops
  // see a falling edge before the first clock edge whatever state they start in
  initial begin
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge hresetn) begin
    fabric_reset_seen = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hsel = 1'b0;
  end

  // Finish a run
  task automatic finish_run();
    if (errors == 0) begin
      $display("[%0t] %0s: %0d checks passed in %0d core cycles", $realtime, test, checks, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0s failed with %0d errors", test, errors);
    end
    $finish;
  endtask

  // Report a failure from one process, so that every caller stays small
  string failure_text;
  event  failure_event;
  event  never_event;

  initial begin
    @(failure_event);
    errors++;
    $display("[%0t] FAIL %0s: %0s", $realtime, test, failure_text);
    finish_run();
  end

  task automatic fail(input string message);
    failure_text = message;
    -> failure_event;
    @(never_event);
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
    while (cycle < longint'(watchdog_cycles)) #1000;
    fail($sformatf("watchdog: still running after %0d core cycles", watchdog_cycles));
  end

  // Wait helpers
  task automatic clk_tick();
    @(posedge clk);
    #0.05;
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) clk_tick();
  endtask

  task automatic hclk_tick();
    @(posedge hclk);
    #0.1;
    last_hclk_tick = $realtime;
  endtask

  // Time of core edge n, counted from 1, from the edges as simulated, because
  // the simulator rounds the half period to its time precision
  realtime     last_edge_at = 0.0;
  realtime     edge_period = 1.0;
  longint      last_edge = 0;

  always @(posedge clk) begin
    edge_period = $realtime - last_edge_at;
    last_edge_at = $realtime;
    last_edge = cycle + 1;
  end

  function automatic realtime edge_time(input longint n);
    return last_edge_at + real'(n - last_edge) * edge_period;
  endfunction

  function automatic longint edge_at_or_after(input realtime t);
    return last_edge + longint'($ceil((t - last_edge_at) / edge_period - 1.0e-6));
  endfunction

  function automatic longint edge_at_or_before(input realtime t);
    return last_edge + longint'($floor((t - last_edge_at) / edge_period + 1.0e-6));
  endfunction

  // Parity of the hclk rising edge at time t. An hclk period is close to 4.5
  // core periods, so trials that alternate the parity meet clk at both phases.
  function automatic int hclk_parity(input realtime t);
    return int'($floor((t - HCLK_DELAY - 2.0) / 4.0 + 0.5)) % 2;
  endfunction

  // Stream drivers. Word g of a beam is word g mod 512 of segment g / 512, of
  // the segment's kind, with span START_SPAN + segment. pol_fault inverts pol
  // on one word and span_fault changes the span number of one segment.
  logic [3:0]  kinds [4][SEGMENT_LIMIT];
  int          segment_total = SEGMENT_LIMIT;
  int          hold_index [4];
  int          accepted [4];
  int          pol_fault [4];
  int          span_fault_segment [4];
  logic [3:0]  span_fault_value [4];
  longint      fault_edge [4];
  longint      span_edge [4];
  logic        drivers_run = 1'b0;

  // Full-scale tone of 1/8 cycle a sample
  function automatic logic [31:0] tone_word(input int word);
    logic signed [15:0] re;
    logic signed [15:0] im;
    case ((word / 2) % 8)
      0: begin re = 16'sd32767; im = 16'sd0; end
      1: begin re = 16'sd23170; im = 16'sd23170; end
      2: begin re = 16'sd0; im = 16'sd32767; end
      3: begin re = -16'sd23170; im = 16'sd23170; end
      4: begin re = -16'sd32767; im = 16'sd0; end
      5: begin re = -16'sd23170; im = -16'sd23170; end
      6: begin re = 16'sd0; im = -16'sd32767; end
      default: begin re = 16'sd23170; im = -16'sd23170; end
    endcase
    return {im, re};
  endfunction

  // Noise word, parts of 12 bits, hashed as tests/clear/make_cases.py does
  function automatic logic [31:0] noise_word(input int beam, input int segment, input int word);
    logic [31:0] value;
    logic [11:0] re;
    logic [11:0] im;
    value = 32'(word) * 32'h9E37_79B1 + 32'(segment) * 32'h85EB_CA77 + 32'(beam) * 32'hC2B2_AE3D + 32'h27D4_EB2F;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    re = value[11:0];
    im = value[27:16];
    return {{4{im[11]}}, im, {4{re[11]}}, re};
  endfunction

  function automatic logic [31:0] stream_word(input int beam, input int segment, input int word);
    case (kinds[beam][segment])
      LOUD: return tone_word(word);
      NOISE: return noise_word(beam, segment, word);
      default: return 32'h0;
    endcase
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_driver
    initial begin
      ingest_valid[b] = 1'b0;
      ingest_data[b] = '0;
      ingest_pol[b] = 1'b0;
      ingest_channel[b] = '0;
      ingest_span[b] = '0;
      ingest_first[b] = 1'b0;
      ingest_last[b] = 1'b0;
    end

    always @(posedge clk) begin
      int   next;
      logic waiting;
      next = accepted[b];
      waiting = ingest_valid[b] && ingest_ready[b] !== 1'b1;
      if (ingest_valid[b] && ingest_ready[b] === 1'b1) begin
        if (accepted[b] == pol_fault[b]) fault_edge[b] = cycle + 1;
        if (accepted[b] == span_fault_segment[b] * SEGMENT_WORDS) span_edge[b] = cycle + 1;
        next = accepted[b] + 1;
      end
      accepted[b] <= next;
      if (!waiting) begin
        int segment;
        int word;
        segment = next / SEGMENT_WORDS;
        word = next % SEGMENT_WORDS;
        ingest_valid[b] <= drivers_run && next < hold_index[b] && segment < segment_total;
        ingest_data[b] <= stream_word(b, segment % SEGMENT_LIMIT, word);
        ingest_pol[b] <= word[0] ^ (next == pol_fault[b]);
        ingest_span[b] <= 4'(START_SPAN + segment) ^ (segment == span_fault_segment[b] ? span_fault_value[b] : 4'h0);
        ingest_first[b] <= word == 0;
        ingest_last[b] <= word == SEGMENT_WORDS - 1;
      end
    end
  end

  initial begin
    for (int b = 0; b < 4; b++) begin
      hold_index[b] = 0;
      accepted[b] = 0;
      pol_fault[b] = -1;
      span_fault_segment[b] = -1;
      span_fault_value[b] = 4'h0;
      for (int s = 0; s < SEGMENT_LIMIT; s++) kinds[b][s] = QUIET;
    end
  end

  task automatic hold_all(input int index);
    for (int b = 0; b < 4; b++) hold_index[b] = index;
  endtask

  task automatic wait_taken(input int index);
    for (int b = 0; b < 4; b++) begin
      while (accepted[b] < index) clk_tick();
    end
  endtask

  // Run whole segments up to the given one and wait until every beam took them
  task automatic run_to_segment(input int segment);
    hold_all(segment * SEGMENT_WORDS);
    wait_taken(segment * SEGMENT_WORDS);
  endtask

  // Readout collector, which compares profiles when a case gives them
  logic [63:0] expected_profiles [4][PROFILE_LIMIT * PROFILE_WORDS];
  logic        compare_profiles = 1'b0;
  int          profile_count [4];
  int          readout_word = 0;
  int          readout_beam = 0;
  int          profile_mismatches = 0;
  logic        profile_saturated [4][PROFILE_LIMIT];

  initial begin
    for (int b = 0; b < 4; b++) profile_count[b] = 0;
  end

  always @(posedge clk) begin
    if (rst_n && readout_valid === 1'b1) begin
      int index;
      if (readout_word == 0) readout_beam = int'(readout_data[1:0]);
      index = profile_count[readout_beam];
      if (compare_profiles) begin
        if (index >= PROFILE_LIMIT) begin
          profile_mismatches++;
          $display("[%0t] readout: unexpected profile %0d of beam %0d", $realtime, index, readout_beam);
        end else if (readout_data !== expected_profiles[readout_beam][index * PROFILE_WORDS + readout_word]) begin
          if (profile_mismatches < 8) begin
            $display("[%0t] readout: beam %0d profile %0d word %0d is %h, expected %h", $realtime, readout_beam, index,
                     readout_word, readout_data, expected_profiles[readout_beam][index * PROFILE_WORDS + readout_word]);
          end
          profile_mismatches++;
        end
      end
      if (readout_word == 0 && index < PROFILE_LIMIT) profile_saturated[readout_beam][index] = readout_data[2];
      if (readout_last !== (readout_word == PROFILE_WORDS - 1)) begin
        profile_mismatches++;
        $display("[%0t] readout: readout_last %b on word %0d", $realtime, readout_last, readout_word);
      end
      if (readout_word == PROFILE_WORDS - 1) begin
        readout_word = 0;
        profile_count[readout_beam] = index + 1;
      end else begin
        readout_word++;
      end
    end
  end

  // AHB-Lite manager
  logic [31:0] sampled_rdata;
  logic        sampled_ready;
  logic        sampled_resp;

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

  function automatic logic core_side(input logic [31:0] address);
    return address == REG_COMMAND || address == REG_SEED_WRITE || address == REG_STATUS;
  endfunction

  // One single transfer; the address phase is sampled at the next hclk edge
  task automatic ahb_access(input logic write, input logic [31:0] address, input logic [31:0] write_data,
                            output ahb_result_t result);
    logic error_first;
    result = '{data: '0, error: 1'b0, abandoned: 1'b0, waits: 0, sampled_at: 0, done_at: 0};
    if ($realtime != last_hclk_tick) hclk_tick();
    fabric_reset_seen = 1'b0;

    // Address phase
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do begin
      hclk_tick();
      if (fabric_reset_seen || !hresetn) begin
        bus_idle();
        result.abandoned = 1'b1;
        break;
      end
    end while (!sampled_ready);
    result.sampled_at = $realtime - 0.1;

    // Data phase
    if (!result.abandoned) begin
      bus_idle();
      ahb_hwdata = write ? write_data : 32'h0;
      error_first = 1'b0;
      forever begin
        hclk_tick();
        if (fabric_reset_seen || !hresetn) begin
          result.abandoned = 1'b1;
          break;
        end
        if (sampled_ready) break;
        result.waits++;
        error_first = sampled_resp;
        if (result.waits > AHB_WAIT_LIMIT) fail($sformatf("AHB access to %h never completed", address));
      end
      result.done_at = $realtime - 0.1;
    end
    if (!result.abandoned) begin
      result.error = sampled_resp;
      result.data = sampled_rdata;
      if (^{sampled_resp, sampled_ready} === 1'bx) fail($sformatf("unknown response to %h", address));
      if (sampled_resp && !error_first) fail($sformatf("ERROR response to %h without its first cycle", address));
    end
  endtask

  function automatic string register_name(input logic [31:0] address);
    case (address)
      REG_COMMAND: return "COMMAND";
      REG_STATUS: return "STATUS";
      REG_SEED_WRITE: return "SEED_WRITE";
      REG_CORE_STATE: return "CORE_STATE";
      default: return $sformatf("register %h", address);
    endcase
  endfunction

  function automatic string response_text(input logic error);
    return error ? "ERROR" : "OKAY";
  endfunction

  task automatic check_result(input string what, input logic [31:0] address, input ahb_result_t result,
                              input logic expect_error);
    if (result.abandoned) fail($sformatf("%0s %0s abandoned", what, register_name(address)));
    if (result.error !== expect_error) begin
      fail($sformatf("%0s %0s: response %0s, expected %0s", what, register_name(address), response_text(result.error),
                     response_text(expect_error)));
    end
    if (!result.error && core_side(address) && result.waits == 0) begin
      fail($sformatf("%0s %0s: no wait state", what, register_name(address)));
    end
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] data, input logic expect_error);
    ahb_result_t result;
    ahb_access(WRITE, address, data, result);
    check_result("write", address, result, expect_error);
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] data);
    ahb_result_t result;
    ahb_access(READ, address, 32'h0, result);
    check_result("read", address, result, 1'b0);
    data = result.data;
  endtask

  task automatic command(input logic [31:0] value, input logic expect_error);
    write_register(REG_COMMAND, value, expect_error);
  endtask

  task automatic command_checked(input logic [31:0] value, input logic expect_error);
    ahb_result_t result;
    ahb_access(WRITE, REG_COMMAND, value, result);
    check_result($sformatf("write of %h to", value), REG_COMMAND, result, expect_error);
  endtask

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("running %h discard %h format %h span %h pending %h saturated %h", status[3:0], status[7:4],
                     status[11:8], status[15:12], status[19:16], status[23:20]);
  endfunction

  task automatic expect_status(input string what, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] status;
    read_register(REG_STATUS, status);
    if (((status ^ expected) & mask) != 0) begin
      fail($sformatf("%0s: STATUS %0s, expected %0s", what, status_text(status & mask), status_text(expected & mask)));
    end
  endtask

  // Back-to-back transfers, each address phase within the data phase before it
  localparam int QUEUE_LIMIT = 16;
  int          queue_count = 0;
  logic        queue_write [QUEUE_LIMIT];
  logic [31:0] queue_address [QUEUE_LIMIT];
  logic [31:0] queue_data [QUEUE_LIMIT];
  logic        queue_error [QUEUE_LIMIT];
  logic [31:0] queue_mask [QUEUE_LIMIT];
  logic [31:0] queue_read [QUEUE_LIMIT];

  task automatic queue_transfer(input logic write, input logic [31:0] address, input logic [31:0] data,
                                input logic expect_error, input logic [31:0] mask);
    if (queue_count >= QUEUE_LIMIT) fail("too many queued transfers");
    queue_write[queue_count] = write;
    queue_address[queue_count] = address;
    queue_data[queue_count] = data;
    queue_error[queue_count] = expect_error;
    queue_mask[queue_count] = mask;
    queue_count++;
  endtask

  task automatic present_address(input int index);
    ahb_hsel = 1'b1;
    ahb_haddr = queue_address[index];
    ahb_htrans = 2'b10;
    ahb_hwrite = queue_write[index];
    ahb_hsize = 3'd2;
  endtask

  task automatic check_queued(input string what, input int index, input int waits);
    string kind;
    kind = queue_write[index] ? "write" : "read";
    if (sampled_resp !== queue_error[index]) begin
      fail($sformatf("%0s, %0s %0s %h: response %0s, expected %0s", what, kind, register_name(queue_address[index]),
                     queue_data[index], response_text(sampled_resp), response_text(queue_error[index])));
    end
    if (!sampled_resp && core_side(queue_address[index]) && waits == 0) fail($sformatf("%0s: no wait state", what));
    queue_read[index] = sampled_rdata;
    if (!queue_write[index] && !sampled_resp && ((sampled_rdata ^ queue_data[index]) & queue_mask[index]) != 0) begin
      fail($sformatf("%0s, read %h: %0s, expected %0s", what, queue_address[index],
                     status_text(sampled_rdata & queue_mask[index]), status_text(queue_data[index] & queue_mask[index])));
    end
  endtask

  // Run the queue with no idle cycle between transfers
  task automatic run_queue(input string what);
    int address_index;
    int data_index;
    int waits;
    if (queue_count == 0) return;
    if ($realtime != last_hclk_tick) hclk_tick();
    fabric_reset_seen = 1'b0;
    address_index = 0;
    data_index = -1;
    waits = 0;
    present_address(0);
    forever begin
      hclk_tick();
      if (fabric_reset_seen || !hresetn) fail("fabric reset during back-to-back transfers");
      if (!sampled_ready) begin
        waits++;
        if (waits > AHB_WAIT_LIMIT) fail($sformatf("%0s: transfer %0d never completed", what, data_index));
        continue;
      end
      if (data_index >= 0) check_queued(what, data_index, waits);
      waits = 0;
      data_index = address_index;
      if (data_index >= queue_count) break;
      address_index++;
      if (address_index < queue_count) present_address(address_index);
      else bus_idle();
      ahb_hwdata = queue_write[data_index] ? queue_data[data_index] : 32'h0;
    end
    queue_count = 0;
  endtask

  task automatic wait_core_state(input logic in_reset);
    logic [31:0] state;
    int polls;
    polls = 0;
    do begin
      read_register(REG_CORE_STATE, state);
      polls++;
      if (polls > 400) fail($sformatf("CORE_STATE never showed %b", in_reset));
    end while (state[0] !== in_reset);
  endtask

  // Power up both domains and check the idle STATUS
  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) hclk_tick();
    hresetn = 1'b1;
    clk_wait(20);
    rst_n = 1'b1;
    repeat (4) hclk_tick();
    wait_core_state(1'b0);
    expect_status("after power-up", 32'h0, STATUS_ALL);
    note("out of reset");
  endtask

  // Register programs of a case: address in [63:32], data in [31:0], each closed by all ones
  task automatic run_program(input int number);
    int found;
    found = 0;
    for (int i = 0; i < PROGRAM_LIMIT; i++) begin
      if (program_words[i] === '1) begin
        found++;
        continue;
      end
      if (found == number) begin
        if ($isunknown(program_words[i])) fail($sformatf("program %0d has no end", number));
        write_register(program_words[i][63:32], program_words[i][31:0], 1'b0);
      end else if (found > number) begin
        return;
      end
    end
    if (found <= number) fail($sformatf("program %0d missing", number));
  endtask

  // Set of the short runs: C = 1, k = 1, M spans, the seed word zero. Runs that
  // need every lane ready take M = 16, because with M = 1 four profiles a span
  // hold the readout longer than a span lasts, and the fold then stalls the lanes.
  task automatic plain_setup(input int spans);
    write_register(REG_CHANNELS, 32'h1, 1'b0);
    write_register(REG_SEGMENT_BLOCKS, 32'h1, 1'b0);
    write_register(REG_INTEGRATION_SPANS, spans, 1'b0);
    write_register(REG_FFT_SCALE, 32'h1F, 1'b0);
    write_register(REG_REQUANT_SHIFT, 32'h3, 1'b0);
    for (int w = 0; w < 4; w++) write_register(REG_SEED_DATA + 4 * w, 32'h0, 1'b0);
    write_register(REG_SEED_TARGET, 32'h000F_0000, 1'b0);
    write_register(REG_SEED_WRITE, 32'h0, 1'b0);
    write_register(REG_ENABLE, 32'hF, 1'b0);
    write_register(REG_START_SPAN, START_SPAN, 1'b0);
  endtask

  // Faults in one segment: pol on word 100 + 8 * beam for the beams of format_mask,
  // the span number for the beams of span_mask
  task automatic plan_faults(input int segment, input logic [3:0] format_mask, input logic [3:0] span_mask);
    for (int b = 0; b < 4; b++) begin
      pol_fault[b] = format_mask[b] ? segment * SEGMENT_WORDS + 100 + 8 * b : -1;
      span_fault_segment[b] = span_mask[b] ? segment : -1;
      span_fault_value[b] = 4'(b + 3);
    end
  endtask

  // Core cycles from the last word of a segment to the last fold add of its block
  localparam int SETTLE_CYCLES = 4200;

  // Run one segment with faults, wait until its events are over, and return the sticky bits it set
  task automatic event_segment(input int segment, input logic [3:0] format_mask, input logic [3:0] span_mask,
                               input logic [3:0] saturated_mask, output logic [31:0] sticky);
    plan_faults(segment, format_mask, span_mask);
    run_to_segment(segment + 1);
    clk_wait(SETTLE_CYCLES);
    sticky = {8'h0, saturated_mask, 4'h0, span_mask, format_mask, 8'h0};
  endtask

  // The long run: CLEAR with every error present, next to APPLY and START,
  // with lanes disabled and under fabric resets, and the profiles
  int          round_next;
  int          build_up;
  int          rounds;

  task automatic next_round(input logic [3:0] format_mask, input logic [3:0] span_mask, inout logic [31:0] sticky);
    logic [31:0] added;
    int          segment;
    if (round_next >= rounds) fail("the case has too few round segments");
    segment = build_up + round_next;
    event_segment(segment, format_mask, span_mask, params[8 + round_next][3:0], added);
    round_next++;
    sticky = sticky | added;
    expect_status($sformatf("round segment %0d", round_next - 1), RUNNING | sticky, STATUS_STICKY | 32'h0000_00FF);
  endtask

  task automatic fabric_trial(input real offset_ns, output ahb_result_t result);
    hclk_tick();
    fork
      ahb_access(WRITE, REG_COMMAND, CLEAR, result);
      begin
        #(offset_ns);
        hresetn = 1'b0;
      end
    join
    repeat (3) hclk_tick();
    hresetn = 1'b1;
    repeat (2) hclk_tick();
  endtask

  task automatic test_running();
    logic [31:0] sticky;
    logic [31:0] status;
    logic [31:0] pending;
    ahb_result_t result;
    int          clear_waits;
    int          carried;
    int          dropped;
    int          trials;

    load_case();
    compare_profiles = 1'b1;
    build_up = int'(params[2]);
    rounds = int'(params[3]);
    round_next = 0;
    power_up();
    drivers_run = 1'b1;
    run_program(0);
    pending = 32'h000F_0000;

    // START and CLEAR back to back
    queue_transfer(WRITE, REG_COMMAND, START, 1'b0, '0);
    queue_transfer(WRITE, REG_COMMAND, CLEAR, 1'b0, '0);
    queue_transfer(READ, REG_STATUS, 32'h0000_00F0, 1'b0, STATUS_ALL);
    run_queue("START then CLEAR");
    pass("START then CLEAR back to back: both OKAY, every lane discarding");

    // Build-up with a format fault and a span fault on every beam
    pol_fault = '{100, 108, 116, 124};
    span_fault_segment = '{1, 1, 1, 1};
    span_fault_value = '{4'h3, 4'h4, 4'h5, 4'h6};
    note($sformatf("build-up of %0d segments to saturate every beam", build_up));
    run_to_segment(build_up);
    clk_wait(SETTLE_CYCLES);
    sticky = {8'h0, params[7][3:0], 4'h0, 16'hFF00};
    expect_status("after the build-up", RUNNING | sticky, STATUS_ALL);
    pass("every beam runs with format, span and saturation errors (STATUS 00FFFF0F)");

    // APPLY changes no sticky bit
    run_program(1);
    command(APPLY, 1'b0);
    expect_status("after APPLY", RUNNING | pending | sticky, STATUS_ALL);
    pass("APPLY set apply pending on every lane and changed no sticky bit");

    // CLEAR with every bit set, STATUS read right after the OKAY
    ahb_access(WRITE, REG_COMMAND, CLEAR, result);
    check_result("CLEAR", REG_COMMAND, result, 1'b0);
    clear_waits = result.waits;
    expect_status("right after the CLEAR", RUNNING | pending, STATUS_ALL);
    pass($sformatf("CLEAR (OKAY after %0d wait states) cleared STATUS [11:8], [15:12] and [23:20], and left running, discarding and apply pending", clear_waits));
    sticky = 0;
    next_round(4'hF, 4'hF, sticky);
    queue_transfer(WRITE, REG_COMMAND, CLEAR, 1'b0, '0);
    queue_transfer(READ, REG_STATUS, RUNNING | pending, 1'b0, STATUS_ALL);
    run_queue("CLEAR then STATUS");
    pass("STATUS read back to back with the CLEAR shows the clear");
    sticky = 0;

    // CLEAR with every lane disabled in ENABLE, then half of them. A refused
    // START or APPLY first carries the new ENABLE to the core side.
    write_register(REG_ENABLE, 32'h0, 1'b0);
    command(START, 1'b1);
    next_round(4'hF, 4'hF, sticky);
    command(CLEAR, 1'b0);
    expect_status("CLEAR with ENABLE 0", RUNNING | pending, STATUS_ALL);
    sticky = 0;
    write_register(REG_ENABLE, 32'h5, 1'b0);
    command(APPLY, 1'b1);
    next_round(4'hA, 4'h6, sticky);
    command(CLEAR, 1'b0);
    expect_status("CLEAR with ENABLE 5", RUNNING | pending, STATUS_ALL);
    sticky = 0;
    pass("CLEAR with lanes disabled in ENABLE cleared every lane and beam");
    write_register(REG_ENABLE, 32'hF, 1'b0);

    // APPLY and START refused next to CLEAR
    next_round(4'h5, 4'h9, sticky);
    queue_transfer(WRITE, REG_COMMAND, APPLY, 1'b1, '0);
    queue_transfer(WRITE, REG_COMMAND, CLEAR, 1'b0, '0);
    queue_transfer(READ, REG_STATUS, RUNNING | pending, 1'b0, STATUS_ALL);
    run_queue("APPLY while pending, then CLEAR");
    sticky = 0;
    next_round(4'hC, 4'h3, sticky);
    command(START, 1'b1);
    expect_status("START while running", RUNNING | pending | sticky, STATUS_ALL);
    queue_transfer(WRITE, REG_COMMAND, START, 1'b1, '0);
    queue_transfer(WRITE, REG_COMMAND, CLEAR, 1'b0, '0);
    queue_transfer(WRITE, REG_COMMAND, START, 1'b1, '0);
    queue_transfer(READ, REG_STATUS, RUNNING | pending, 1'b0, STATUS_ALL);
    run_queue("START, CLEAR, START while running");
    sticky = 0;
    pass("APPLY and START refused next to CLEAR changed no sticky bit, and CLEAR left the pending apply and the run");

    // Fabric reset swept over the CLEAR access: before its address phase, in
    // steps of 0.8 ns over the next hclk edge, where the request leaves the
    // fabric, and after the OKAY
    trials = 9;
    carried = 0;
    dropped = 0;
    for (int trial = 0; trial < trials; trial++) begin
      real offset_ns;
      logic [31:0] after;
      offset_ns = trial == 0 ? 0.3 : trial < trials - 1 ? 5.2 + 0.8 * real'(trial) : 4.0 * real'(clear_waits + 3);
      if (sticky == 0) next_round(4'(trial * 5 + 3), 4'(trial * 3 + 7), sticky);
      fabric_trial(offset_ns, result);
      read_register(REG_STATUS, after);
      if ((after & STATUS_STICKY) == 0) begin
        carried++;
        note($sformatf("fabric reset %0.2f ns into the CLEAR: %0s, every bit cleared", offset_ns,
                       result.abandoned ? "abandoned" : response_text(result.error)));
      end else if ((after & STATUS_STICKY) == sticky) begin
        dropped++;
        if (!result.abandoned) fail($sformatf("a CLEAR that completed %0s cleared nothing", response_text(result.error)));
        note($sformatf("fabric reset %0.2f ns into the CLEAR: abandoned, no bit cleared", offset_ns));
      end else begin
        fail($sformatf("fabric reset %0.2f ns into the CLEAR cleared part of the bits: %0s, was %0s", offset_ns,
                       status_text(after & STATUS_STICKY), status_text(sticky)));
      end
      if ((after & ~STATUS_STICKY & STATUS_ALL) != (RUNNING | pending)) begin
        fail($sformatf("fabric reset changed the run or the pending apply: %0s", status_text(after)));
      end
      if (!result.abandoned && result.error) fail("a CLEAR got ERROR");
      if ((after & STATUS_STICKY) == 0) sticky = 0;

      // The next accesses work
      read_register(REG_ID, status);
      if (status !== ID_VALUE) fail($sformatf("ID read %h after the fabric reset", status));
      write_register(REG_START_SPAN, 32'h55 + trial, 1'b0);
      read_register(REG_START_SPAN, status);
      if (status !== 32'h55 + trial) fail("START_SPAN did not keep its write after the fabric reset");
    end
    if (carried == 0 || dropped == 0) begin
      fail($sformatf("the sweep did not cross the request: %0d CLEARs carried out, %0d dropped", carried, dropped));
    end
    pass($sformatf("fabric reset over a CLEAR: %0d trials, %0d cleared every bit, %0d none, and the next accesses worked",
                   trials, carried, dropped));

    // Rest of integration 0, then integration 1 with new faults
    run_to_segment(build_up + rounds);
    clk_wait(SETTLE_CYCLES);
    command(CLEAR, 1'b0);
    event_segment(build_up + rounds, 4'h9, 4'h0, 4'h0, sticky);
    expect_status("in integration 1", RUNNING | sticky, STATUS_ALL);
    pass("the pending apply took effect at integration 1 over every CLEAR");

    // CLEAR then APPLY back to back
    run_program(2);
    queue_transfer(WRITE, REG_COMMAND, CLEAR, 1'b0, '0);
    queue_transfer(WRITE, REG_COMMAND, APPLY, 1'b0, '0);
    queue_transfer(READ, REG_STATUS, RUNNING | pending, 1'b0, STATUS_ALL);
    run_queue("CLEAR then APPLY");
    pass("CLEAR then APPLY back to back: both OKAY, apply pending and no sticky bit");

    // Every profile as the model gives it
    hold_all(segment_total * SEGMENT_WORDS);
    for (int b = 0; b < 4; b++) begin
      while (profile_count[b] < int'(params[4])) clk_tick();
    end
    clk_wait(600);
    if (profile_mismatches != 0) fail($sformatf("%0d profile words differ from the model", profile_mismatches));
    for (int b = 0; b < 4; b++) begin
      if (profile_count[b] != int'(params[4])) fail($sformatf("beam %0d gave %0d profiles", b, profile_count[b]));
      if (profile_saturated[b][0] !== 1'b1) fail($sformatf("beam %0d: the first profile is not marked saturated", b));
    end
    pass($sformatf("%0d profiles of every beam equal the model's, the first marked saturated over the CLEARs",
                   params[4]));
    expect_status("at the end", RUNNING, STATUS_ALL);
    pass("no sticky bit and no apply pending at the end");
  endtask

  // A trial of the clearing-cycle sweep: the CLEAR's address phase is sampled
  // at hclk edge t_H, and the event word is taken offset core cycles later
  typedef struct {
    real     offset;
    logic    kept;
    logic    after_okay;
    logic    before_address;
  } sweep_t;

  sweep_t      sweep [$];

  task automatic sweep_trial(input string kind, input int index, input int offset, input int parity);
    ahb_result_t result;
    realtime     address_at;
    realtime     target;
    longint      planned;
    logic [31:0] status;

    // Hold every beam just before the event word
    hold_all(index);
    wait_taken(index);
    clk_wait(kind == "span" ? 2500 : 30);
    for (int b = 0; b < 4; b++) begin
      fault_edge[b] = 0;
      span_edge[b] = 0;
    end

    // Plan the CLEAR and the transfer of the event word
    hclk_tick();
    if (hclk_parity(last_hclk_tick + 11.9) != parity) hclk_tick();
    address_at = last_hclk_tick - 0.1 + 12.0;
    target = address_at + real'(offset) * edge_period;
    planned = edge_at_or_after(target);
    fork
      begin
        repeat (2) hclk_tick();
        ahb_access(WRITE, REG_COMMAND, CLEAR, result);
      end
      begin
        while (cycle < planned - 2) clk_tick();
        hold_all(index + 1);
      end
    join
    check_result("CLEAR", REG_COMMAND, result, 1'b0);
    if (result.sampled_at != address_at) fail($sformatf("%0s sweep: CLEAR sampled at %0t, planned %0t", kind,
                                                        result.sampled_at, address_at));
    clk_wait(20);
    read_register(REG_STATUS, status);

    // Record each beam's outcome
    for (int b = 0; b < 4; b++) begin
      longint  taken;
      realtime taken_at;
      sweep_t  entry;
      taken = kind == "span" ? span_edge[b] : fault_edge[b];
      if (taken == 0) fail($sformatf("%0s sweep: beam %0d did not take the event word", kind, b));
      if (taken != planned && b == 0) note($sformatf("%0s sweep: the event word was taken %0d edges after the planned one",
                                                     kind, taken - planned));
      taken_at = edge_time(taken);
      entry.offset = (taken_at - address_at) / edge_period;
      entry.kept = status[(kind == "span" ? 12 : 8) + b];
      entry.after_okay = taken_at > result.done_at;
      entry.before_address = taken_at < address_at;
      sweep.push_back(entry);
    end
  endtask

  // Check the outcomes of a sweep. The clear's cycle depends on the phase of
  // hclk to clk, so the cleared and kept events may overlap by less than a
  // cycle; wider, or with a gap of more than a cycle between them, fails.
  task automatic judge_sweep(input string kind, output real last_cleared, output real first_kept);
    last_cleared = -1.0e9;
    first_kept = 1.0e9;
    foreach (sweep[i]) begin
      if (sweep[i].after_okay && !sweep[i].kept) begin
        fail($sformatf("%0s event %0.2f cycles after the address phase, after the OKAY, was cleared", kind,
                       sweep[i].offset));
      end
      if (sweep[i].before_address && sweep[i].kept) fail($sformatf("%0s event before the address phase was kept", kind));
      if (sweep[i].kept && sweep[i].offset < first_kept) first_kept = sweep[i].offset;
      if (!sweep[i].kept && sweep[i].offset > last_cleared) last_cleared = sweep[i].offset;
    end
    if (last_cleared - first_kept >= 1.0) begin
      fail($sformatf("%0s sweep: an event %0.2f cycles after the address phase was cleared, one at %0.2f kept", kind,
                     last_cleared, first_kept));
    end
    if (first_kept - last_cleared > 1.01) begin
      fail($sformatf("%0s sweep: no boundary found (cleared up to %0.2f, kept from %0.2f)", kind, last_cleared,
                     first_kept));
    end
    note($sformatf("%0s sweep: events up to %0.2f cycles after the CLEAR's address phase cleared, from %0.2f kept", kind,
                   last_cleared, first_kept));
  endtask

  // Format and span events swept over the CLEAR, one core cycle a step
  task automatic test_edge();
    int  segment;
    int  word;
    real format_cleared;
    real format_kept;
    real span_cleared;
    real span_kept;
    int  trials;
    power_up();
    drivers_run = 1'b1;
    plain_setup(16);
    command(START, 1'b0);
    run_to_segment(1);
    clk_wait(50);
    expect_status("running", RUNNING, STATUS_ALL);

    // Format events: pol inverted on one word of every beam
    segment = 1;
    word = 40;
    trials = 0;
    for (int offset = -8; offset <= 24; offset++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int b = 0; b < 4; b++) pol_fault[b] = segment * SEGMENT_WORDS + word;
        sweep_trial("format", segment * SEGMENT_WORDS + word, offset, parity);
        trials++;
        word += 16;
        if (word > 480) begin
          segment++;
          word = 40;
          run_to_segment(segment);
        end
      end
    end
    judge_sweep("format", format_cleared, format_kept);
    pass($sformatf("format events swept over the CLEAR in %0d trials a beam: none lost, cleared up to %0.2f cycles after the address phase, kept from %0.2f",
                   trials, format_cleared, format_kept));
    for (int b = 0; b < 4; b++) pol_fault[b] = -1;

    // Span events: a wrong span number on the first word of a segment
    sweep.delete();
    segment++;
    run_to_segment(segment);
    trials = 0;
    for (int offset = int'($floor(format_kept)) - 3; offset <= int'($ceil(format_kept)) + 2; offset++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int b = 0; b < 4; b++) begin
          span_fault_segment[b] = segment;
          span_fault_value[b] = 4'(b + 9);
        end
        sweep_trial("span", segment * SEGMENT_WORDS, offset, parity);
        trials++;
        segment++;
        run_to_segment(segment);
      end
    end
    judge_sweep("span", span_cleared, span_kept);
    if (span_kept > format_kept + 1.0 || span_kept < format_kept - 1.0) begin
      fail($sformatf("span events are kept from %0.2f cycles after the address phase, format events from %0.2f",
                     span_kept, format_kept));
    end
    pass($sformatf("span events swept over the CLEAR in %0d trials a beam: the same boundary as format events",
                   trials));
  endtask

  // CLEAR in a core reset, over the end of its window and after it
  task automatic reset_trial(input logic write, input logic [31:0] address, input int distance, input int parity,
                             output real cycles_after, output logic error);
    ahb_result_t result;
    realtime     address_at;
    realtime     rise_at;
    longint      rise_edge;
    rst_n = 1'b0;
    hclk_tick();
    if (hclk_parity(last_hclk_tick + 47.9) != parity) hclk_tick();
    address_at = last_hclk_tick - 0.1 + 48.0;
    rise_edge = edge_at_or_before(address_at - real'(distance) * edge_period);
    rise_at = edge_time(rise_edge) + 0.1;
    fork
      begin
        repeat (11) hclk_tick();
        ahb_access(write, address, CLEAR, result);
      end
      begin
        #(rise_at - $realtime);
        rst_n = 1'b1;
      end
    join
    if (result.abandoned) fail($sformatf("access %h abandoned", address));
    if (result.sampled_at != address_at) fail($sformatf("access %h sampled at another hclk edge than planned", address));
    cycles_after = (address_at - rise_at) / edge_period;
    error = result.error;
    clk_wait(40);
  endtask

  // Sweep the release of the core reset over one access, one core cycle a step,
  // and return the last ERROR and first OKAY of each hclk parity
  task automatic reset_sweep(input string what, input logic write, input logic [31:0] address,
                             output real last_error, output real first_okay);
    real  cycles_after;
    logic error;
    string line;
    last_error = -1.0e9;
    first_okay = 1.0e9;
    for (int parity = 0; parity < 2; parity++) begin
      line = "";
      for (int distance = 8; distance <= 36; distance++) begin
        reset_trial(write, address, distance, parity, cycles_after, error);
        if (error && cycles_after > last_error) last_error = cycles_after;
        if (!error && cycles_after < first_okay) first_okay = cycles_after;
        line = {line, error ? "E" : "."};
      end
      note($sformatf("%0s sampled 8 to 36 core cycles after rst_n rose, hclk parity %0d: %0s (E for ERROR)", what,
                     parity, line));
    end
    if (last_error - first_okay >= 1.0) begin
      fail($sformatf("%0s: ERROR at %0.2f cycles after the release, OKAY already at %0.2f", what, last_error,
                     first_okay));
    end
    if (first_okay > 1.0e8) fail($sformatf("%0s got ERROR at every point of the sweep", what));
    if (first_okay - last_error > 1.01) fail($sformatf("%0s: no ERROR to OKAY boundary in the sweep", what));
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    ahb_result_t result;
    real         last_error;
    real         first_okay;
    real         status_error;
    real         status_okay;
    logic [31:0] sticky;

    power_up();
    drivers_run = 1'b1;
    plain_setup(16);

    // CLEAR in the reset itself
    rst_n = 1'b0;
    wait_core_state(1'b1);
    command(CLEAR, 1'b1);
    ahb_access(READ, REG_STATUS, 32'h0, result);
    check_result("STATUS read in the core reset", REG_STATUS, result, 1'b1);
    pass("CLEAR and STATUS in the core reset got ERROR");

    // Sweep the release over a STATUS read and over the CLEAR, one core cycle a step
    reset_sweep("STATUS read", READ, REG_STATUS, status_error, status_okay);
    reset_sweep("CLEAR", WRITE, REG_COMMAND, last_error, first_okay);
    if (first_okay > status_okay + 1.0 || first_okay < status_okay - 1.0) begin
      fail($sformatf("CLEAR gets OKAY from %0.2f cycles after rst_n rose, a STATUS read from %0.2f", first_okay,
                     status_okay));
    end
    pass($sformatf("CLEAR got ERROR in the window as a STATUS read does: ERROR up to %0.2f core cycles after rst_n rose, OKAY from %0.2f (STATUS read %0.2f, %0.2f)",
                   last_error, first_okay, status_error, status_okay));

    // A normal CLEAR after the window, with events to clear
    wait_core_state(1'b0);
    expect_status("after the sweep", 32'h0, STATUS_ALL);
    command(START, 1'b0);
    run_to_segment(1);
    event_segment(1, 4'hF, 4'hF, 4'h0, sticky);
    expect_status("events after the reset", RUNNING | sticky, STATUS_ALL);
    command(CLEAR, 1'b0);
    expect_status("CLEAR after the reset", RUNNING, STATUS_ALL);
    pass("no CLEAR refused in the window acted later, and a CLEAR after it cleared every lane");

    // Core reset with bits set
    event_segment(2, 4'h3, 4'hC, 4'h0, sticky);
    expect_status("events before the reset", RUNNING | sticky, STATUS_ALL);
    rst_n = 1'b0;
    wait_core_state(1'b1);
    clk_wait(20);
    rst_n = 1'b1;
    wait_core_state(1'b0);
    clk_wait(20);
    expect_status("after a core reset", 32'h0, STATUS_ALL);
    pass("a core reset cleared the sticky bits");
  endtask

  // COMMAND values by the rule of the release under test
  logic [31:0] known_status;

  task automatic command_trial(input logic [31:0] value, inout int segment);
    logic [31:0] status;
    logic [31:0] want;
    logic [2:0]  bits;
    logic        error;
    string       action;

    // Events to clear, on a running core
    read_register(REG_STATUS, status);
    if (status[3:0] == 4'hF && (status & STATUS_STICKY) == 0) begin
      logic [31:0] sticky;
      event_segment(segment, 4'(segment * 5), 4'(segment * 3 + 1), 4'h0, sticky);
      segment++;
      read_register(REG_STATUS, status);
    end

    // Expected outcome
    bits = value[2:0];
    if (release_12) begin
      action = bits[0] == bits[1] ? "none" : bits[0] ? "APPLY" : "START";
    end else begin
      action = bits == 3'b001 ? "APPLY" : bits == 3'b010 ? "START" : bits == 3'b100 ? "CLEAR" : "none";
    end
    error = action == "none" || (action == "APPLY" && status[19:16] != 4'h0)
            || (action == "START" && status[7:0] != 8'h0);
    want = status;
    if (!error && action == "APPLY") want[19:16] = 4'hF;
    if (!error && action == "START") want[7:0] = 8'hF0;
    if (!error && action == "CLEAR") want = want & ~STATUS_STICKY;

    // Carry it out and compare
    command_checked(value, error);
    expect_status($sformatf("COMMAND %h", value), want, STATUS_ALL);
    pass($sformatf("COMMAND %h under release %0s: %0s, %0s", value, release_name, response_text(error),
                   error ? "nothing changed" : action));

    // Start running, and let a pending apply take effect
    if (want[7:4] != 4'h0) begin
      run_to_segment(segment + 1);
      segment++;
      clk_wait(50);
    end
    if (want[19:16] != 4'h0) begin
      run_to_segment(segment + 2);
      segment += 2;
      clk_wait(SETTLE_CYCLES);
      read_register(REG_STATUS, status);
      if (status[19:16] != 4'h0) fail("an APPLY stayed pending");
      if ((status & STATUS_STICKY) != 0) begin
        command(CLEAR, release_12);
        if (!release_12) note("cleared the bits of the segments run for the apply");
      end
    end
  endtask

  task automatic test_commands();
    logic [31:0] idle_values [$];
    logic [31:0] values [$];
    int          segment;
    power_up();
    drivers_run = 1'b1;
    plain_setup(1);
    segment = 0;

    // Before START, then START by whichever value the release takes
    idle_values = '{32'h0, 32'h3, 32'h7, 32'h6, 32'hFFFF_FFFA};
    foreach (idle_values[i]) command_trial(idle_values[i], segment);

    // With the lanes running and the sticky bits set
    values = '{32'h0, 32'h8, 32'hFFFF_FFF8, 32'h3, 32'h5, 32'h6, 32'h7, 32'h4, 32'hC, 32'hFFFF_FFFC, 32'h8000_0001,
               32'h10, 32'h4};
    foreach (values[i]) command_trial(values[i], segment);
    if (release_12) return;

    // APPLY then CLEAR, and CLEAR then APPLY, back to back with the bits set
    for (int order = 0; order < 2; order++) begin
      logic [31:0] sticky;
      event_segment(segment, 4'hF, 4'h5 << order, 4'h0, sticky);
      segment++;
      expect_status("before the pair", RUNNING | sticky, STATUS_ALL);
      queue_transfer(WRITE, REG_COMMAND, order == 0 ? APPLY : CLEAR, 1'b0, '0);
      queue_transfer(WRITE, REG_COMMAND, order == 0 ? CLEAR : APPLY, 1'b0, '0);
      queue_transfer(READ, REG_STATUS, RUNNING | 32'h000F_0000, 1'b0, STATUS_ALL);
      run_queue(order == 0 ? "APPLY then CLEAR" : "CLEAR then APPLY");
      run_to_segment(segment + 2);
      segment += 2;
      clk_wait(SETTLE_CYCLES);
      expect_status("after the pending apply", RUNNING, STATUS_ALL);
    end
    pass("APPLY then CLEAR and CLEAR then APPLY back to back: both OKAY each time, the apply pending and no sticky bit");
  endtask

  // Load a case of tests/clear/cases
  task automatic load_case();
    for (int i = 0; i < 64; i++) params[i] = 'x;
    for (int i = 0; i < PROGRAM_LIMIT; i++) program_words[i] = 'x;
    $readmemh({folder, "/params.hex"}, params);
    if (params[0] !== MAGIC) fail($sformatf("%0s/params.hex is missing or malformed", folder));
    $readmemh({folder, "/program.hex"}, program_words);
    segment_total = int'(params[1]);
    watchdog_cycles = int'(params[5]);
    if (segment_total > SEGMENT_LIMIT || int'(params[4]) > PROFILE_LIMIT) fail("the case is larger than the bench");
    for (int b = 0; b < 4; b++) begin
      logic [3:0]  loaded [SEGMENT_LIMIT];
      logic [63:0] profiles [PROFILE_LIMIT * PROFILE_WORDS];
      for (int s = 0; s < SEGMENT_LIMIT; s++) loaded[s] = 'x;
      for (int i = 0; i < PROFILE_LIMIT * PROFILE_WORDS; i++) profiles[i] = '0;
      $readmemh($sformatf("%0s/kinds%0d.hex", folder, b), loaded);
      $readmemh($sformatf("%0s/profiles%0d.hex", folder, b), profiles);
      if ($isunknown(loaded[segment_total - 1])) fail($sformatf("%0s/kinds%0d.hex is short", folder, b));
      for (int s = 0; s < segment_total; s++) kinds[b][s] = loaded[s];
      for (int i = 0; i < PROFILE_LIMIT * PROFILE_WORDS; i++) expected_profiles[b][i] = profiles[i];
      if (expected_profiles[b][0] === 64'h0) fail($sformatf("%0s/profiles%0d.hex is missing", folder, b));
    end
    note($sformatf("case %0s: %0d segments per beam", folder, segment_total));
  endtask

  // Select and run the test
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "running";
    if (!$value$plusargs("release=%s", release_name)) release_name = "1.3";
    release_12 = release_name == "1.2";
    folder = $sformatf("tests/clear/cases/%0s", test);
    note($sformatf("release %0s rules, clk period %0.5f ns", release_name, period_ns));
    if (release_name != "1.2" && release_name != "1.3") fail($sformatf("unknown release %0s", release_name));
    if (test == "running") test_running();
    else if (test == "edge") test_edge();
    else if (test == "core_reset") test_core_reset();
    else if (test == "commands") test_commands();
    else fail($sformatf("unknown test %0s", test));
    finish_run();
  end
endmodule
