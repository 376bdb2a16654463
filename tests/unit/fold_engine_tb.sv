// Fold and readout testbench

module fold_engine_tb;

  localparam int BEAMS = 4;
  localparam int CYCLE_LIMIT = 2_000_000;
  localparam logic [47:0] BIN_STEP = 48'h01_0000_0000_00;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #1 clk = ~clk;

  // Sample and settings ports
  logic [31:0] sample_data [BEAMS];
  logic [7:0]  sample_block [BEAMS];
  logic [7:0]  sample_index [BEAMS];
  logic [15:0] sample_offset [BEAMS];
  logic        sample_config [BEAMS];
  logic        sample_span_last [BEAMS];
  logic        sample_integration_last [BEAMS];
  logic        sample_valid [BEAMS];
  logic        sample_ready [BEAMS];
  logic        set_write [BEAMS];
  logic        set_index [BEAMS];
  logic [47:0] set_phase [BEAMS];
  logic [47:0] set_step [BEAMS];
  logic        start [BEAMS];
  logic [31:0] start_span [BEAMS];
  logic        saturated [BEAMS];

  // Profile and readout ports
  logic [255:0] profile_data;
  logic [3:0]   profile_last;
  logic [3:0]   profile_valid;
  logic [3:0]   profile_ready;
  logic [63:0]  readout_data;
  logic         readout_last;
  logic         readout_valid;
  logic         readout_ready = 1'b0;

  for (genvar b = 0; b < BEAMS; b++) begin : g_beam
    fold_engine #(
      .BEAM (b)
    ) u_fold (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .scan_en                 (scan_en),
      .sample_data             (sample_data[b]),
      .sample_block            (sample_block[b]),
      .sample_index            (sample_index[b]),
      .sample_offset           (sample_offset[b]),
      .sample_config           (sample_config[b]),
      .sample_span_last        (sample_span_last[b]),
      .sample_integration_last (sample_integration_last[b]),
      .sample_valid            (sample_valid[b]),
      .sample_ready            (sample_ready[b]),
      .set_write               (set_write[b]),
      .set_index               (set_index[b]),
      .set_phase               (set_phase[b]),
      .set_step                (set_step[b]),
      .start                   (start[b]),
      .start_span              (start_span[b]),
      .profile_data            (profile_data[64 * b +: 64]),
      .profile_last            (profile_last[b]),
      .profile_valid           (profile_valid[b]),
      .profile_ready           (profile_ready[b]),
      .saturated               (saturated[b])
    );
  end

  readout u_readout (
    .clk           (clk),
    .rst_n         (rst_n),
    .profile_data  (profile_data),
    .profile_last  (profile_last),
    .profile_valid (profile_valid),
    .profile_ready (profile_ready),
    .readout_data  (readout_data),
    .readout_last  (readout_last),
    .readout_valid (readout_valid),
    .readout_ready (readout_ready)
  );

  // Bench state
  int unsigned cycle = 0;
  int unsigned reset_cycle = 0;
  int errors = 0;
  int beams_done = 0;
  int profiles_received = 0;
  int profiles_expected = 0;
  int bank_waits = 0;
  int merge_swaps = 0;
  int restarts_discarded = 0;
  int words_checked = 0;
  int swap_gap = 0;

  // Settings of each set, as the lane and the fold see them
  int          set_k [BEAMS][2];
  int          set_c [BEAMS][2];
  int          set_m [BEAMS][2];
  logic [47:0] set_p0 [BEAMS][2];
  logic [47:0] set_f [BEAMS][2];
  logic [15:0] offsets [BEAMS][16];

  // Reference state
  logic        current_config [BEAMS];
  logic [31:0] span [BEAMS];
  logic [31:0] span_t0 [BEAMS];
  logic [15:0] integration_number [BEAMS];
  logic [31:0] integration_span [BEAMS];
  logic        integration_config [BEAMS];
  bit          integration_open [BEAMS];
  bit          model_saturated [BEAMS];
  bit          model_sticky [BEAMS];
  int          model_sum [BEAMS][256][4];
  logic [7:0]  last_bin [BEAMS];
  int unsigned last_accept [BEAMS];
  int          outstanding [BEAMS];
  logic [63:0] expected [BEAMS][$];

  // Rate measurement
  bit          measuring [BEAMS];
  int          measured_count [BEAMS];
  int unsigned measured_first [BEAMS];
  int unsigned measured_last [BEAMS];

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count starts that wait for a swap
  int start_waits = 0;

  for (genvar b = 0; b < BEAMS; b++) begin : g_cover
    bit waiting = 1'b0;

    always @(posedge clk) begin
      if (g_beam[b].u_fold.start_pending && g_beam[b].u_fold.closing && !waiting) begin
        start_waits = start_waits + 1;
      end
      waiting = g_beam[b].u_fold.start_pending && g_beam[b].u_fold.closing;
    end
  end

  // Report and stop at the limit
  always @(posedge clk) begin
    if (cycle == CYCLE_LIMIT) begin
      $display("ERROR: cycle limit reached, %0d of %0d profiles received", profiles_received, profiles_expected);
      errors = errors + 1;
      finish_bench();
    end
  end

  task automatic finish_bench();
    for (int b = 0; b < BEAMS; b++) begin
      if (expected[b].size() != 0) begin
        $display("ERROR: beam %0d has %0d expected words left", b, expected[b].size());
        errors = errors + 1;
      end
      if (saturated[b] !== model_sticky[b]) begin
        $display("ERROR: beam %0d saturated output %b, expected %b", b, saturated[b], model_sticky[b]);
        errors = errors + 1;
      end
    end
    $display("coverage: %0d bank waits, %0d swaps inside a merge, %0d discarded integrations, %0d starts behind a swap",
             bank_waits, merge_swaps, restarts_discarded, start_waits);
    $display("%0d profiles and %0d words checked in %0d cycles", profiles_received, words_checked, cycle);
    $display("shortest gap between the last sample of an integration and the next sample: %0d cycles", swap_gap);
    if (bank_waits == 0 || merge_swaps == 0 || restarts_discarded == 0 || start_waits == 0) begin
      $display("ERROR: a case was not covered");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "fold bench failed");
    end
  endtask

  // Compute the Stokes parameters of one sample
  function automatic void stokes_of(input logic [31:0] data, output int value [4]);
    int xr;
    int xi;
    int yr;
    int yi;
    xr = int'(signed'(data[7:0]));
    xi = int'(signed'(data[15:8]));
    yr = int'(signed'(data[23:16]));
    yi = int'(signed'(data[31:24]));
    value[0] = xr * xr + xi * xi + yr * yr + yi * yi;
    value[1] = xr * xr + xi * xi - yr * yr - yi * yi;
    value[2] = 2 * (xr * yr + xi * yi);
    value[3] = 2 * (xr * yi - xi * yr);
  endfunction

  // Compute the bin from the phase formula
  function automatic logic [7:0] bin_of(int b, logic config_set, int block, int index, logic [15:0] offset);
    logic [95:0] samples;
    logic [95:0] total;
    logic [31:0] spans;
    spans = span[b] - span_t0[b];
    samples = 96'(192 * set_k[b][config_set]) * 96'(spans) + 96'(192 * block + index);
    total = 96'(set_p0[b][config_set]) + 96'(set_f[b][config_set]) * samples + (96'(offset) << 32);
    return total[47:40];
  endfunction

  // Add one accepted sample to the reference profile
  task automatic model_sample(int b, logic [31:0] data, int block, int index, logic [15:0] offset,
                              logic config_set, logic span_last, logic integration_last);
    int value [4];
    longint total;
    logic [7:0] bin;
    bin = bin_of(b, config_set, block, index, offset);
    stokes_of(data, value);
    if (!integration_open[b]) begin
      integration_open[b] = 1'b1;
      integration_span[b] = span[b];
      integration_config[b] = config_set;
      if (last_accept[b] != 0 && (swap_gap == 0 || cycle - last_accept[b] < swap_gap)) begin
        swap_gap = cycle - last_accept[b];
      end
      if (last_accept[b] != 0 && bin == last_bin[b] && cycle - last_accept[b] <= 16) begin
        merge_swaps = merge_swaps + 1;
      end
    end
    for (int p = 0; p < 4; p++) begin
      total = longint'(model_sum[b][bin][p]) + longint'(value[p]);
      if (total > 64'sd2147483647) begin
        total = 64'sd2147483647;
        model_saturated[b] = 1'b1;
      end else if (total < -64'sd2147483648) begin
        total = -64'sd2147483648;
        model_saturated[b] = 1'b1;
      end
      model_sum[b][bin][p] = int'(total);
    end
    model_sticky[b] = model_sticky[b] | model_saturated[b];
    last_bin[b] = bin;
    last_accept[b] = cycle;
    if (span_last) begin
      span[b] = span[b] + 32'd1;
    end
    if (integration_last) begin
      close_integration(b);
    end
  endtask

  // Queue the finished profile
  task automatic close_integration(int b);
    if (outstanding[b] > 0) begin
      bank_waits = bank_waits + 1;
    end
    expected[b].push_back({integration_span[b], integration_number[b], 12'd0,
                           integration_config[b], model_saturated[b], 2'(b)});
    for (int j = 0; j < 256; j++) begin
      expected[b].push_back({model_sum[b][j][1], model_sum[b][j][0]});
      expected[b].push_back({model_sum[b][j][3], model_sum[b][j][2]});
    end
    clear_model(b);
    integration_number[b] = integration_number[b] + 16'd1;
    outstanding[b] = outstanding[b] + 1;
    profiles_expected = profiles_expected + 1;
  endtask

  task automatic clear_model(int b);
    for (int j = 0; j < 256; j++) begin
      for (int p = 0; p < 4; p++) begin
        model_sum[b][j][p] = 0;
      end
    end
    model_saturated[b] = 1'b0;
    integration_open[b] = 1'b0;
  endtask

  // Write one settings set
  task automatic write_set(int b, logic index, int k, int c, int m, logic [47:0] p0, logic [47:0] f);
    set_k[b][index] = k;
    set_c[b][index] = c;
    set_m[b][index] = m;
    set_p0[b][index] = p0;
    set_f[b][index] = f;
    set_write[b] = 1'b1;
    set_index[b] = index;
    set_phase[b] = p0;
    set_step[b] = f;
    @(negedge clk);
    set_write[b] = 1'b0;
    set_phase[b] = 48'hx;
    set_step[b] = 48'hx;
  endtask

  // Start a run with a fresh set
  task automatic start_run(int b, logic [31:0] first_span, int k, int c, int m, logic [47:0] p0, logic [47:0] f);
    logic index;
    index = ~current_config[b];
    write_set(b, index, k, c, m, p0, f);
    repeat ($urandom_range(3, 0)) @(negedge clk);
    start[b] = 1'b1;
    start_span[b] = first_span;
    @(negedge clk);
    start[b] = 1'b0;
    start_span[b] = 32'hx;
    if (integration_open[b]) begin
      restarts_discarded = restarts_discarded + 1;
    end
    clear_model(b);
    current_config[b] = index;
    span[b] = first_span;
    span_t0[b] = first_span;
    integration_number[b] = 16'd0;
    $display("[%0d] beam %0d: start at span %0h, set %0d, k %0d, C %0d, M %0d, F %012h",
             cycle, b, first_span, index, k, c, m, f);
  endtask

  // Switch to a new set at the next integration
  task automatic apply_set(int b, int k, int c, int m, logic [47:0] p0, logic [47:0] f);
    logic index;
    index = ~current_config[b];
    write_set(b, index, k, c, m, p0, f);
    current_config[b] = index;
    span_t0[b] = span[b];
    $display("[%0d] beam %0d: apply at span %0h, set %0d, k %0d, C %0d, M %0d, F %012h",
             cycle, b, span[b], index, k, c, m, f);
  endtask

  function automatic logic [31:0] sample_word(int b, int mode);
    logic [31:0] word;
    word = $urandom;
    if (mode == 1 && $urandom_range(19, 0) != 0) begin
      if (b % 2 == 0) begin
        word = 32'h8080_8080;
      end else begin
        word = 32'h7F7F_8080;
      end
    end
    return word;
  endfunction

  // Send one sample and wait for the handshake
  task automatic send_sample(int b, logic [31:0] data, int block, int index, logic span_last,
                             logic integration_last, int c);
    sample_data[b] = data;
    sample_block[b] = 8'(block);
    sample_index[b] = 8'(index);
    sample_offset[b] = offsets[b][c];
    sample_config[b] = current_config[b];
    sample_span_last[b] = span_last;
    sample_integration_last[b] = integration_last;
    sample_valid[b] = 1'b1;
    while (sample_ready[b] !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    sample_valid[b] = 1'b0;
    sample_data[b] = 32'hx;
    if (measuring[b]) begin
      if (measured_count[b] == 0) begin
        measured_first[b] = cycle;
      end
      measured_last[b] = cycle;
      measured_count[b] = measured_count[b] + 1;
    end
    model_sample(b, data, block, index, offsets[b][c], current_config[b], span_last, integration_last);
  endtask

  // Send integrations of the current set; stop after a sample count when asked
  task automatic send_integrations(int b, int count, int mode, bit bursty, int stop_after);
    int k;
    int c;
    int m;
    int sent;
    bit last_of_span;
    k = set_k[b][current_config[b]];
    c = set_c[b][current_config[b]];
    m = set_m[b][current_config[b]];
    sent = 0;
    for (int n = 0; n < count; n++) begin
      for (int s = 0; s < m; s++) begin
        for (int channel = 0; channel < c; channel++) begin
          for (int block = 0; block < k; block++) begin
            for (int index = 0; index < 192; index++) begin
              last_of_span = channel == c - 1 && block == k - 1 && index == 191;
              send_sample(b, sample_word(b, mode), block, index, last_of_span, last_of_span && s == m - 1, channel);
              sent = sent + 1;
              if (sent == stop_after) begin
                return;
              end
              if (bursty && $urandom_range(3, 0) == 0) begin
                repeat ($urandom_range(2, 1)) @(negedge clk);
              end
              if (bursty && $urandom_range(299, 0) == 0) begin
                repeat ($urandom_range(400, 20)) @(negedge clk);
              end
            end
          end
        end
      end
    end
  endtask

  task automatic random_offsets(int b, bit equal);
    logic [15:0] value;
    value = 16'($urandom);
    for (int channel = 0; channel < 16; channel++) begin
      offsets[b][channel] = equal ? value : 16'($urandom);
    end
  endtask

  function automatic logic [47:0] random48();
    return {16'($urandom), 32'($urandom)};
  endfunction

  task automatic measure(int b, string name);
    real rate;
    rate = real'(measured_count[b] - 1) / real'(measured_last[b] - measured_first[b]);
    $display("[%0d] beam %0d: %s accepted %0d samples in %0d cycles, %.4f per cycle",
             cycle, b, name, measured_count[b], measured_last[b] - measured_first[b] + 1, rate);
    if (measured_last[b] - measured_first[b] != 2 * (measured_count[b] - 1)) begin
      $display("ERROR: beam %0d %s rate is not one sample every two cycles", b, name);
      errors = errors + 1;
    end
    measured_count[b] = 0;
  endtask

  // Run the cases of one beam
  task automatic run_beam(int b);
    int stop;

    // Check the clearing sweep after reset
    start_run(b, $urandom, $urandom_range(3, 1), $urandom_range(3, 1), $urandom_range(2, 1), random48(), random48());
    random_offsets(b, 1'b0);
    while (sample_ready[b] !== 1'b1) begin
      @(negedge clk);
    end
    if (cycle - reset_cycle < 256) begin
      $display("ERROR: beam %0d ready at cycle %0d, before the clearing sweep ended", b, cycle);
      errors = errors + 1;
    end

    // Fold random samples
    send_integrations(b, 3, 0, 1'b1, 0);

    // Step into a new bin every sample
    apply_set(b, 4, 4, 1, random48(), BIN_STEP);
    random_offsets(b, 1'b0);
    measuring[b] = 1'b1;
    send_integrations(b, 1, 0, 1'b0, 0);
    measuring[b] = 1'b0;
    measure(b, "new bin every sample:");

    // Fold everything into one bin, back to back across the swap
    apply_set(b, 4, 4, 1, random48(), 48'd0);
    random_offsets(b, 1'b1);
    measuring[b] = 1'b1;
    send_integrations(b, 1, 0, 1'b0, 0);
    measuring[b] = 1'b0;
    measure(b, "one bin:");
    send_integrations(b, 2, 0, 1'b0, 0);

    // End short integrations faster than the readout drains them
    apply_set(b, 1, 1, 1, random48(), random48());
    random_offsets(b, 1'b0);
    send_integrations(b, 8, 0, 1'b0, 0);

    // Restart while the last profile waits for its bank, then saturate the sums
    start_run(b, $urandom, 8, 8, 3, random48(), (b < 2) ? 48'd0 : 48'h0000_0010_0000);
    random_offsets(b, 1'b1);
    send_integrations(b, 1, 1, 1'b0, 0);

    // Fold a clean profile after the saturated one
    apply_set(b, 2, 2, 1, random48(), random48());
    random_offsets(b, 1'b0);
    send_integrations(b, 1, 0, 1'b1, 0);

    // Restart mid-integration, near the span counter wrap
    start_run(b, 32'hFFFF_FFFE, 2, 2, 2, random48(), random48());
    random_offsets(b, 1'b0);
    stop = $urandom_range(192 * 2 * 2 * 2 - 2, 100);
    send_integrations(b, 2, 0, 1'b1, stop);
    start_run(b, $urandom, 1, 3, 2, random48(), random48());
    random_offsets(b, 1'b0);
    send_integrations(b, 2, 0, 1'b1, 0);

    // Restart right after a sample, then fold back to back
    stop = $urandom_range(1000, 10);
    send_integrations(b, 1, 0, 1'b0, stop);
    start_run(b, $urandom, 3, 1, 1, random48(), random48());
    random_offsets(b, 1'b0);
    send_integrations(b, 2, 0, 1'b0, 0);

    $display("[%0d] beam %0d: all cases sent", cycle, b);
  endtask

  // Drive the readout ready in phases
  initial begin
    forever begin
      int mode;
      int length;
      mode = $urandom_range(3, 0);
      length = $urandom_range(6000, 500);
      for (int n = 0; n < length; n++) begin
        @(negedge clk);
        case (mode)
          0: readout_ready = 1'b1;
          1: readout_ready = 1'($urandom_range(1, 0));
          2: readout_ready = 1'b0;
          default: readout_ready = $urandom_range(9, 0) == 0;
        endcase
      end
    end
  end

  // Check readout words against the reference profiles
  int current_beam = -1;
  int word_index = 0;
  logic [63:0] held_data;
  logic held_last;
  bit held = 1'b0;
  bit steady [BEAMS];
  int previous_beam = BEAMS - 1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held && (!readout_valid || readout_data !== held_data || readout_last !== held_last)) begin
        $display("ERROR: readout word changed before its transfer");
        errors = errors + 1;
      end
      held = readout_valid && !readout_ready;
      held_data = readout_data;
      held_last = readout_last;
      if (readout_valid && readout_ready) begin
        check_word();
      end
      for (int b = 0; b < BEAMS; b++) begin
        steady[b] = steady[b] && profile_valid[b];
      end
      if ((profile_valid & profile_ready & profile_last) != 4'd0) begin
        for (int b = 0; b < BEAMS; b++) begin
          steady[b] = profile_valid[b];
        end
      end
    end
  end

  // Check that no waiting beam was passed over
  task automatic check_order();
    int beam;
    for (int step = 1; step < BEAMS; step++) begin
      beam = (previous_beam + step) % BEAMS;
      if (beam == current_beam) begin
        break;
      end
      if (steady[beam]) begin
        $display("ERROR: beam %0d was passed over for beam %0d", beam, current_beam);
        errors = errors + 1;
      end
    end
    previous_beam = current_beam;
  endtask

  task automatic check_word();
    logic [63:0] want;
    if (current_beam < 0) begin
      current_beam = int'(readout_data[1:0]);
      word_index = 0;
    end
    if (expected[current_beam].size() == 0) begin
      $display("ERROR: beam %0d word %0h arrived with no profile expected", current_beam, readout_data);
      errors = errors + 1;
      current_beam = -1;
      return;
    end
    want = expected[current_beam].pop_front();
    words_checked = words_checked + 1;
    if (readout_data !== want && errors < 20) begin
      $display("ERROR: beam %0d word %0d is %016h, expected %016h", current_beam, word_index, readout_data, want);
    end
    if (readout_data !== want) begin
      errors = errors + 1;
    end
    if (readout_last !== (word_index == 512)) begin
      $display("ERROR: beam %0d word %0d last flag %b", current_beam, word_index, readout_last);
      errors = errors + 1;
    end
    if (word_index == 0) begin
      check_order();
      $display("[%0d] beam %0d: profile %0d, first span %0h, set %0d, saturated %0d",
               cycle, current_beam, readout_data[31:16], readout_data[63:32], readout_data[3], readout_data[2]);
    end
    word_index = word_index + 1;
    if (word_index == 513) begin
      profiles_received = profiles_received + 1;
      outstanding[current_beam] = outstanding[current_beam] - 1;
      current_beam = -1;
    end
  endtask

  // Reset, run every beam, then wait for the readout to drain
  initial begin
    for (int b = 0; b < BEAMS; b++) begin
      sample_valid[b] = 1'b0;
      set_write[b] = 1'b0;
      start[b] = 1'b0;
      current_config[b] = 1'($urandom_range(1, 0));
      model_sticky[b] = 1'b0;
      outstanding[b] = 0;
      measuring[b] = 1'b0;
      measured_count[b] = 0;
      last_accept[b] = 0;
      clear_model(b);
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    reset_cycle = cycle;
    $display("[%0d] reset released", cycle);
    for (int b = 0; b < BEAMS; b++) begin
      fork
        automatic int beam = b;
        begin
          run_beam(beam);
          beams_done = beams_done + 1;
        end
      join_none
    end
    while (beams_done != BEAMS || profiles_received != profiles_expected) begin
      @(negedge clk);
    end
    repeat (100) @(negedge clk);
    finish_bench();
  end

endmodule
