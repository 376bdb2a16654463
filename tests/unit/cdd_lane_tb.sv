// Lane testbench

module cdd_lane_tb;

  // Clock, 1.125 GHz shown as a 2-unit period
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Lane ports
  logic [31:0] ingest_data = '0;
  logic        ingest_pol = 1'b0;
  logic [8:0]  ingest_channel = '0;
  logic [3:0]  ingest_span = '0;
  logic        ingest_first = 1'b0;
  logic        ingest_last = 1'b0;
  logic        ingest_valid = 1'b0;
  logic        ingest_ready;
  logic [31:0] result_data;
  logic [8:0]  result_channel;
  logic [7:0]  result_block;
  logic [7:0]  result_index;
  logic [15:0] result_offset;
  logic        result_config;
  logic        result_span_last;
  logic        result_integration_last;
  logic        result_valid;
  logic        result_ready = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [11:0] cfg_address = '0;
  logic [31:0] cfg_data = '0;
  logic        status_running;
  logic        status_discard;
  logic        status_format_error;
  logic        status_span_error;
  logic        status_apply_pending;
  logic        status_config;
  logic [3:0]  scan_out;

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
    .result_ready            (result_ready),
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

  int errors = 0;
  bit done;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR: cycle %0d: %s", cycle, message);
    end
  endtask

  // A configuration set as the lane registers hold it
  typedef struct {
    int blocks;
    int channels;
    int spans;
    int forward_scale;
    int inverse_scale;
    int shift;
  } settings_t;

  // Test scenario
  typedef struct {
    string     name;
    settings_t first;
    settings_t second;
    int        start_span;
    int        spans;
    int        apply_span;
    int        ready_mode;
    int        valid_percent;
    bit        random_seeds;
    bit        corrupt;
    int        measure_blocks;
  } scenario_t;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HALF = 2;
  localparam int READY_BURSTS = 3;

  // Ingest words and the reference results
  typedef struct packed {
    logic [3:0]  span;
    logic        first;
    logic        last;
    logic        pol;
    logic [8:0]  channel;
    logic [31:0] data;
  } word_t;

  typedef struct {
    logic [31:0] data;
    int          channel;
    int          block;
    int          index;
    int          offset;
    int          set_index;
    int          span_last;
    int          integration_last;
  } result_t;

  word_t         stream [$];
  word_t         accepted [$];
  result_t       received [$];
  logic [127:0]  seeds [512];
  longint        block_cycles [$];
  int            apply_index;
  bit            applied;

  // Write one lane register
  task automatic configure(logic [11:0] address, logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_address = address;
    cfg_data = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic write_settings(settings_t set);
    configure(12'h000, 32'(set.blocks) | (32'(set.channels) << 8) | (32'(set.shift) << 18));
    configure(12'h001, 32'(set.spans) | (32'(set.forward_scale) << 16) | (32'(set.inverse_scale) << 20));
  endtask

  // Send a seed word as four beats in consecutive cycles
  task automatic write_seed(int channel, logic [127:0] word);
    @(negedge clk);
    for (int beat = 0; beat < 4; beat++) begin
      cfg_valid = 1'b1;
      cfg_address = 12'h800 | 12'(4 * channel + beat);
      cfg_data = word[32 * beat +: 32];
      @(negedge clk);
    end
    cfg_valid = 1'b0;
  endtask

  // Test sample of one polarization of one channel at one time
  function automatic logic [31:0] sample(int channel, int pol, int time_index, int amplitude);
    int unsigned mix;
    logic [15:0] re;
    logic [15:0] im;
    mix = 32'(channel * 7919 + pol * 104729 + time_index * 2654435761);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c6d;
    mix = mix ^ (mix >> 12);
    re = 16'(int'(32'(mix[15:0]) % (2 * amplitude + 1)) - amplitude);
    im = 16'(int'(32'(mix[31:16]) % (2 * amplitude + 1)) - amplitude);
    if (mix[27:20] == 8'hff) begin
      re = 16'h7fff;
      im = 16'h8000;
    end
    return {im, re};
  endfunction

  // Build the ingest stream: junk to discard, then whole spans
  task automatic build_stream(scenario_t test);
    settings_t set;
    int        span;
    int        size;
    int        base;
    word_t     word;

    stream.delete();

    // Words before the start span: no first, and a segment of the span before
    for (int i = 0; i < 5; i++) begin
      word = '{span: 4'(test.start_span), first: 1'b0, last: 1'b0, pol: 1'(i), channel: 9'd0, data: 32'(i)};
      stream.push_back(word);
    end
    for (int i = 0; i < 2 * (64 + 192 * test.first.blocks); i++) begin
      word = '{span: 4'(test.start_span - 1), first: 1'(i == 0), last: 1'b0, pol: 1'(i), channel: 9'd0, data: 32'(i)};
      stream.push_back(word);
    end

    for (int u = 0; u < test.spans; u++) begin
      set = (test.apply_span >= 0 && u >= test.apply_span) ? test.second : test.first;
      span = test.start_span + u;
      for (int c = 0; c < set.channels; c++) begin
        size = 64 + 192 * set.blocks;
        base = 192 * set.blocks * u;
        for (int i = 0; i < 2 * size; i++) begin
          word.span = 4'(span);
          word.first = i == 0;
          word.last = i == 2 * size - 1;
          word.pol = 1'(i);
          word.channel = 9'(c);
          word.data = sample(c, i % 2, base + i / 2, 3000);
          stream.push_back(word);
        end
      end
    end

    // Break the format: a wrong pol bit, and a wrong span number on a span start
    if (test.corrupt) begin
      int position;
      position = 5 + 2 * (64 + 192 * test.first.blocks) + 301;
      stream[position].pol = !stream[position].pol;
      for (int i = position; i < stream.size(); i++) begin
        if (stream[i].first && stream[i].channel == 0 && stream[i].span == 4'(test.start_span + 1)) begin
          stream[i].span = 4'(test.start_span + 7);
          break;
        end
      end
    end
  endtask

  // Drive the ingest port and log every word the lane takes. Inputs change at the
  // falling edge, where the lane's outputs are stable, so a transfer at the next
  // rising edge is known in advance.
  int held;

  task automatic drive_ingest(scenario_t test);
    int position;
    bit transfer;
    position = 0;
    transfer = 1'b0;
    held = 0;
    while (position < stream.size()) begin
      @(negedge clk);
      if (transfer) begin
        accepted.push_back(stream[position]);
        position++;
        ingest_valid = 1'b0;
      end
      if (!ingest_valid && position < stream.size() && $urandom_range(99) < test.valid_percent) begin
        ingest_valid = 1'b1;
        {ingest_span, ingest_first, ingest_last, ingest_pol, ingest_channel, ingest_data} = stream[position];
      end
      transfer = ingest_valid && ingest_ready;
      if (ingest_valid && !ingest_ready) begin
        held++;
      end
    end
  endtask

  // Drive result_ready and take each result that it accepts
  task automatic collect(scenario_t test);
    result_t item;
    int      expected_index;
    expected_index = 0;
    while (!done) begin
      @(negedge clk);
      case (test.ready_mode)
        READY_ALWAYS: result_ready = 1'b1;
        READY_HALF: result_ready = cycle[0];
        READY_BURSTS: result_ready = cycle % 9000 >= 6000;
        default: result_ready = $urandom_range(1) == 1;
      endcase
      if (result_valid && result_ready) begin
        item.data = result_data;
        item.channel = int'(result_channel);
        item.block = int'(result_block);
        item.index = int'(result_index);
        item.offset = int'(result_offset);
        item.set_index = int'(result_config);
        item.span_last = int'(result_span_last);
        item.integration_last = int'(result_integration_last);
        received.push_back(item);
        if (item.index != expected_index) begin
          fail($sformatf("result index %0d, expected %0d", item.index, expected_index));
        end
        expected_index = item.index == 191 ? 0 : item.index + 1;
        if (item.index == 0) begin
          block_cycles.push_back(cycle);
        end
        if (applied && item.set_index == apply_index) begin
          if (!status_apply_pending) begin
            fail("status_apply_pending fell before the first sample of the new set left");
          end
          applied = 1'b0;
        end
      end
    end
    result_ready = 1'b0;
  endtask

  function automatic bit same(result_t a, result_t b);
    return a.data == b.data && a.channel == b.channel && a.block == b.block && a.index == b.index
        && a.offset == b.offset && a.set_index == b.set_index && a.span_last == b.span_last
        && a.integration_last == b.integration_last;
  endfunction

  // Run the reference model on the accepted words, with its files in a scratch folder
  string model_dir;
  string work_dir;

  task automatic run_model(scenario_t test, output int expected_format, output int expected_span, ref result_t expected [$]);
    int      file;
    int      status;
    int      count;
    string   base;
    result_t item;
    settings_t set;

    base = {work_dir, "/", test.name};
    file = $fopen({base, "_model.py"}, "w");
    $fwrite(file, "import sys\n");
    $fwrite(file, "sys.path.insert(0, sys.argv[1])\n");
    $fwrite(file, "from cdd_model import run_lane\n");
    $fwrite(file, "names = ('data', 'pol', 'channel', 'span', 'first', 'last')\n");
    $fwrite(file, "words = {name: [] for name in names}\n");
    $fwrite(file, "seeds = [0] * 512\n");
    $fwrite(file, "settings = {'applies': []}\n");
    $fwrite(file, "keys = ('segment_blocks', 'channels', 'integration_spans', 'fft_scale', 'requant_shift')\n");
    $fwrite(file, "for line in open(sys.argv[2]):\n");
    $fwrite(file, "    fields = line.split()\n");
    $fwrite(file, "    if fields[0] == 'word':\n");
    $fwrite(file, "        for name, value in zip(names, fields[1:]):\n");
    $fwrite(file, "            words[name].append(int(value, 16))\n");
    $fwrite(file, "    elif fields[0] == 'seed':\n");
    $fwrite(file, "        seeds[int(fields[1])] = int(fields[2], 16)\n");
    $fwrite(file, "    elif fields[0] == 'start':\n");
    $fwrite(file, "        settings['start_span'] = int(fields[1])\n");
    $fwrite(file, "        settings['config'] = dict(zip(keys, map(int, fields[2:])))\n");
    $fwrite(file, "    elif fields[0] == 'apply':\n");
    $fwrite(file, "        settings['applies'].append({'integration': int(fields[1]), 'config': dict(zip(keys, map(int, fields[2:])))})\n");
    $fwrite(file, "results, status = run_lane(words, seeds, settings)\n");
    $fwrite(file, "fields = ('data', 'channel', 'block', 'index', 'offset', 'config', 'span_last', 'integration_last')\n");
    $fwrite(file, "with open(sys.argv[3], 'w') as out:\n");
    $fwrite(file, "    out.write(f\"{int(status['format_error'])} {int(status['span_error'])} {len(results['data'])}\\n\")\n");
    $fwrite(file, "    for i in range(len(results['data'])):\n");
    $fwrite(file, "        out.write(' '.join(str(int(results[name][i])) for name in fields) + '\\n')\n");
    $fclose(file);

    // Describe the run
    file = $fopen({base, "_in.txt"}, "w");
    set = test.first;
    $fwrite(file, "start %0d %0d %0d %0d %0d %0d\n", test.start_span, set.blocks, set.channels, set.spans,
            set.forward_scale | (set.inverse_scale << 4), set.shift);
    if (test.apply_span >= 0) begin
      set = test.second;
      $fwrite(file, "apply %0d %0d %0d %0d %0d %0d\n", test.apply_span / test.first.spans, set.blocks, set.channels,
              set.spans, set.forward_scale | (set.inverse_scale << 4), set.shift);
    end
    for (int c = 0; c < 512; c++) begin
      if (seeds[c] != '0) begin
        $fwrite(file, "seed %0d %h\n", c, seeds[c]);
      end
    end
    foreach (accepted[i]) begin
      $fwrite(file, "word %h %h %h %h %h %h\n", accepted[i].data, accepted[i].pol, accepted[i].channel,
              accepted[i].span, accepted[i].first, accepted[i].last);
    end
    $fclose(file);

    // Run it; a model that cannot run fails the test
    expected.delete();
    expected_format = -1;
    expected_span = -1;
    status = $system({"python3 ", base, "_model.py ", model_dir, " ", base, "_in.txt ", base, "_out.txt"});
    if (status != 0) begin
      fail($sformatf("reference model exited with status %0d", status));
      return;
    end
    file = $fopen({base, "_out.txt"}, "r");
    if (file == 0) begin
      fail("reference model wrote no results");
      return;
    end
    status = $fscanf(file, "%d %d %d", expected_format, expected_span, count);
    for (int i = 0; i < count; i++) begin
      status = $fscanf(file, "%d %d %d %d %d %d %d %d", item.data, item.channel, item.block, item.index, item.offset,
                       item.set_index, item.span_last, item.integration_last);
      if (status != 8) begin
        fail("reference model results are cut short");
        break;
      end
      expected.push_back(item);
    end
    $fclose(file);
  endtask

  // Run one scenario from reset
  task automatic run(scenario_t test);
    int      expected_format;
    int      expected_span;
    result_t expected [$];
    longint  last_progress;
    int      previous_count;
    int      mismatches;
    longint  first_cycle;
    longint  last_cycle;
    real     msps;

    $display("test %s: reset and configure", test.name);
    accepted.delete();
    received.delete();
    block_cycles.delete();
    applied = 1'b0;
    done = 1'b0;
    rst_n = 1'b0;
    ingest_valid = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    if (ingest_ready !== 1'b0 || status_running !== 1'b0 || status_discard !== 1'b0 || result_valid !== 1'b0) begin
      fail("lane not idle after reset");
    end
    if (status_config !== 1'b0 || status_apply_pending !== 1'b0) begin
      fail("configuration state not cleared by reset");
    end

    // Seeds: zero chirp, or random recurrence values
    for (int c = 0; c < 512; c++) begin
      seeds[c] = '0;
    end
    for (int c = 0; c < test.first.channels; c++) begin
      logic [127:0] word;
      word = '0;
      word[15:0] = 16'(1000 * c + 17);
      if (test.random_seeds) begin
        word[127:80] = 48'({$urandom, $urandom});
        word[79:40] = 40'({$urandom, $urandom});
        word[39:16] = 24'($urandom);
      end
      seeds[c] = word;
      write_seed(c, word);
    end

    // A beat out of order must drop the word
    configure(12'h800 | 12'(4 * 1), 32'hdead_beef);
    configure(12'h800 | 12'(4 * 1 + 2), 32'hdead_beef);
    configure(12'h800 | 12'(4 * 1 + 3), 32'hdead_beef);

    write_settings(test.first);
    configure(12'h003, 32'(test.start_span));
    configure(12'h002, 32'h2);
    repeat (3) @(negedge clk);
    if (status_discard !== 1'b1 || status_config !== 1'b1) begin
      fail("START did not begin the discard phase on set 1");
    end

    build_stream(test);
    $display("test %s: %0d ingest words, %0d spans of %0d channels", test.name, stream.size(), test.spans, test.first.channels);

    fork
      drive_ingest(test);
      collect(test);
      begin
        // Stage the second set and APPLY once the first span is under way
        if (test.apply_span >= 0) begin
          wait (status_running === 1'b1);
          write_settings(test.second);
          configure(12'h002, 32'h1);
          apply_index = 0;
          applied = 1'b1;
          repeat (3) @(negedge clk);
          if (status_apply_pending !== 1'b1) begin
            fail("APPLY not pending");
          end
        end
      end
    join_none

    // Wait for the stream to go in, then for the results to come out
    last_progress = cycle;
    while (accepted.size() < stream.size() && cycle - last_progress < 20000) begin
      previous_count = accepted.size();
      @(posedge clk);
      if (accepted.size() != previous_count) begin
        last_progress = cycle;
      end
    end
    if (accepted.size() < stream.size()) begin
      fail($sformatf("ingest stalled after %0d of %0d words", accepted.size(), stream.size()));
    end
    $display("test %s: all words accepted at cycle %0d, %0d cycles held by ingest_ready, running the reference model",
             test.name, cycle, held);
    run_model(test, expected_format, expected_span, expected);
    $display("test %s: reference model gives %0d results", test.name, expected.size());
    last_progress = cycle;
    previous_count = received.size();
    while (received.size() < expected.size() && cycle - last_progress < 20000) begin
      @(posedge clk);
      if (received.size() != previous_count) begin
        previous_count = received.size();
        last_progress = cycle;
      end
    end
    repeat (200) @(posedge clk);
    done = 1'b1;
    @(posedge clk);

    // Compare with the model
    if (received.size() != expected.size()) begin
      fail($sformatf("%0d results, the model gives %0d", received.size(), expected.size()));
    end
    mismatches = 0;
    for (int i = 0; i < received.size() && i < expected.size(); i++) begin
      if (!same(received[i], expected[i])) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail($sformatf("result %0d: data %h ch %0d blk %0d idx %0d off %0d cfg %0d sl %0d il %0d, model %h ch %0d blk %0d idx %0d off %0d cfg %0d sl %0d il %0d",
                         i, received[i].data, received[i].channel, received[i].block, received[i].index, received[i].offset,
                         received[i].set_index, received[i].span_last, received[i].integration_last,
                         expected[i].data, expected[i].channel, expected[i].block, expected[i].index, expected[i].offset,
                         expected[i].set_index, expected[i].span_last, expected[i].integration_last));
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%0d results differ from the model", mismatches));
    end
    if (int'(status_format_error) != expected_format || int'(status_span_error) != expected_span) begin
      fail($sformatf("status format %0d span %0d, model %0d %0d", status_format_error, status_span_error,
                     expected_format, expected_span));
    end
    if (status_apply_pending !== 1'b0) begin
      fail("APPLY still pending at the end");
    end
    if (test.apply_span >= 0 && status_config !== 1'b0) begin
      fail("APPLY did not switch to set 0");
    end
    $display("test %s: %0d results checked, %0d blocks, format error %0d, span error %0d", test.name, received.size(),
             block_cycles.size(), status_format_error, status_span_error);

    // Throughput over the steady blocks: each must start 1,024 cycles after the one previous_count
    if (test.measure_blocks > 0) begin
      int first;
      int last;
      first = 4;
      last = first + test.measure_blocks;
      if (block_cycles.size() <= last) begin
        fail($sformatf("only %0d blocks to measure", block_cycles.size()));
      end else begin
        for (int b = first + 1; b <= last; b++) begin
          if (block_cycles[b] - block_cycles[b - 1] != 1024) begin
            fail($sformatf("block %0d left %0d cycles after the one previous_count", b, block_cycles[b] - block_cycles[b - 1]));
          end
        end
        first_cycle = block_cycles[first];
        last_cycle = block_cycles[last];
        msps = 384.0 * (last - first) / real'(last_cycle - first_cycle) * 1125.0;
        $display("test %s: %0d blocks in %0d cycles, %.3f MS/s", test.name, last - first, last_cycle - first_cycle, msps);
        if (test.ready_mode == READY_ALWAYS) begin
          $display("FIGURE lane_msps %.3f", msps);
        end
      end
    end
  endtask

  // Scenarios
  scenario_t tests [$];
  string     only;

  // Hold the lane's pin reset register low before the first edge. Without it the
  // first edge leaves the engine's line addresses unknown, and the register file
  // model's collision check fires on them.
  initial begin
    force dut.lane_rst_n = 1'b0;
    @(posedge clk);
    @(negedge clk);
    release dut.lane_rst_n;
  end

  initial begin
    scenario_t test;
    settings_t set;

    if (!$value$plusargs("model=%s", model_dir)) begin
      model_dir = "model";
    end
    if (!$value$plusargs("work=%s", work_dir)) begin
      work_dir = "build/cdd_lane_tb";
    end
    if ($system({"mkdir -p ", work_dir}) != 0) begin
      fail({"cannot make ", work_dir});
    end
    if (!$value$plusargs("test=%s", only)) begin
      only = "";
    end

    set = '{blocks: 2, channels: 3, spans: 2, forward_scale: 15, inverse_scale: 0, shift: 3};
    test = '{name: "smoke", first: set, second: set, start_span: 21, spans: 3, apply_span: -1, ready_mode: READY_RANDOM,
             valid_percent: 80, random_seeds: 0, corrupt: 0, measure_blocks: 0};
    tests.push_back(test);

    test.name = "apply";
    test.first = '{blocks: 1, channels: 2, spans: 2, forward_scale: 15, inverse_scale: 0, shift: 3};
    test.second = '{blocks: 3, channels: 2, spans: 1, forward_scale: 15, inverse_scale: 1, shift: 2};
    test.start_span = 7;
    test.spans = 4;
    test.apply_span = 2;
    test.random_seeds = 1;
    tests.push_back(test);

    test.name = "errors";
    test.first = '{blocks: 1, channels: 2, spans: 1, forward_scale: 15, inverse_scale: 0, shift: 4};
    test.second = test.first;
    test.start_span = 3;
    test.spans = 3;
    test.apply_span = -1;
    test.random_seeds = 0;
    test.corrupt = 1;
    tests.push_back(test);

    test.name = "stalls";
    test.first = '{blocks: 2, channels: 2, spans: 3, forward_scale: 15, inverse_scale: 0, shift: 3};
    test.second = test.first;
    test.start_span = 9;
    test.spans = 3;
    test.ready_mode = READY_BURSTS;
    test.valid_percent = 100;
    test.corrupt = 0;
    tests.push_back(test);

    test.name = "workload";
    test.first = '{blocks: 12, channels: 2, spans: 1, forward_scale: 15, inverse_scale: 0, shift: 3};
    test.second = test.first;
    test.start_span = 0;
    test.spans = 1;
    test.ready_mode = READY_ALWAYS;
    test.valid_percent = 100;
    test.random_seeds = 1;
    test.corrupt = 0;
    test.measure_blocks = 16;
    tests.push_back(test);

    test.name = "half_ready";
    test.ready_mode = READY_HALF;
    tests.push_back(test);

    foreach (tests[i]) begin
      if (only == "" || only == tests[i].name) begin
        run(tests[i]);
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "cdd_lane_tb failed");
    end
    $finish;
  end

endmodule
