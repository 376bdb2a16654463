// Configuration path testbench

module config_tb;

  // Register byte addresses
  localparam logic [31:0] ID                = 32'h000;
  localparam logic [31:0] ENABLE            = 32'h004;
  localparam logic [31:0] COMMAND           = 32'h008;
  localparam logic [31:0] START_SPAN        = 32'h00C;
  localparam logic [31:0] CHANNELS          = 32'h010;
  localparam logic [31:0] SEGMENT_BLOCKS    = 32'h014;
  localparam logic [31:0] INTEGRATION_SPANS = 32'h018;
  localparam logic [31:0] FFT_SCALE         = 32'h01C;
  localparam logic [31:0] REQUANT_SHIFT     = 32'h020;
  localparam logic [31:0] FOLD_BASE         = 32'h040;
  localparam logic [31:0] SEED_TARGET       = 32'h080;
  localparam logic [31:0] SEED_DATA         = 32'h084;
  localparam logic [31:0] SEED_WRITE        = 32'h094;
  localparam logic [31:0] STATUS            = 32'h098;
  localparam logic [31:0] CORE_STATE        = 32'h09C;

  localparam logic [2:0] WORD = 3'b010;

  // Clocks, 1.125 GHz core against 250 MHz fabric
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.444 clk = ~clk;
  always #2.0 hclk = ~hclk;

  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n;
  logic fabric_rst_n;

  int failures = 0;
  int checks = 0;
  int core_cycle = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("  FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Resets as in the top
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  // AHB-Lite bus
  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        other_wait = 1'b0;

  // Another subordinate can stretch the bus
  assign ahb_hready = ahb_hreadyout & ~other_wait;

  // Units under test and their connections
  logic [7:2]         register_address;
  logic               register_used;
  logic [1:0]         register_kind;
  logic [31:0]        register_read_data;
  logic               write_valid;
  logic [7:2]         write_address;
  logic [31:0]        write_data;
  logic               core_in_reset;
  logic               seed_complete;
  logic               seed_clear;
  logic               request_launch;
  logic [1:0]         request_kind;
  logic               request_idle;
  logic               response_valid;
  logic               response_error;
  logic [24:0]        response_data;

  logic [3:0]         lane_enable;
  logic [31:0]        start_span;
  logic [9:0]         channels;
  logic [7:0]         segment_blocks;
  logic [15:0]        integration_spans;
  logic [7:0]         fft_scale;
  logic [3:0]         requant_shift;
  logic [3:0][47:0]   fold_phase;
  logic [3:0][47:0]   fold_frequency;
  logic [8:0]         seed_channel;
  logic [3:0]         seed_mask;
  logic [127:0]       seed_data;

  logic               action_start;
  logic [1:0]         held_kind;
  logic [3:0]         held_enable;
  logic [31:0]        held_start_span;
  logic [9:0]         held_channels;
  logic [7:0]         held_segment_blocks;
  logic [15:0]        held_integration_spans;
  logic [7:0]         held_fft_scale;
  logic [3:0]         held_requant_shift;
  logic [3:0][47:0]   held_fold_phase;
  logic [3:0][47:0]   held_fold_frequency;
  logic [8:0]         held_seed_channel;
  logic [3:0]         held_seed_mask;
  logic [127:0]       held_seed_data;
  logic               action_done;
  logic               action_error;
  logic [24:0]        action_data;

  logic [3:0]         cfg_valid;
  logic [11:0]        cfg_address;
  logic [31:0]        cfg_data;
  logic [3:0]         status_running = 4'h0;
  logic [3:0]         status_discard = 4'h0;
  logic [3:0]         status_format_error = 4'h0;
  logic [3:0]         status_span_error = 4'h0;
  logic [3:0]         status_apply_pending = 4'h0;
  logic [3:0]         status_config = 4'h0;

  logic [3:0]         set_write;
  logic [3:0]         set_index;
  logic [47:0]        set_phase;
  logic [47:0]        set_step;
  logic [3:0]         fold_start;
  logic [31:0]        fold_start_span;
  logic [3:0]         saturated = 4'h0;

  ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .rst_n              (fabric_rst_n),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hrdata             (ahb_hrdata),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .register_address   (register_address),
    .register_used      (register_used),
    .register_kind      (register_kind),
    .register_read_data (register_read_data),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .core_in_reset      (core_in_reset),
    .seed_complete      (seed_complete),
    .seed_clear         (seed_clear),
    .request_launch     (request_launch),
    .request_kind       (request_kind),
    .request_idle       (request_idle),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  config_regs u_config_regs (
    .hclk              (hclk),
    .rst_n             (fabric_rst_n),
    .scan_en           (scan_en),
    .read_address      (register_address),
    .read_used         (register_used),
    .read_kind         (register_kind),
    .read_data         (register_read_data),
    .write_valid       (write_valid),
    .write_address     (write_address),
    .write_data        (write_data),
    .core_in_reset     (core_in_reset),
    .seed_clear        (seed_clear),
    .seed_complete     (seed_complete),
    .lane_enable       (lane_enable),
    .start_span        (start_span),
    .channels          (channels),
    .segment_blocks    (segment_blocks),
    .integration_spans (integration_spans),
    .fft_scale         (fft_scale),
    .requant_shift     (requant_shift),
    .fold_phase        (fold_phase),
    .fold_frequency    (fold_frequency),
    .seed_channel      (seed_channel),
    .seed_mask         (seed_mask),
    .seed_data         (seed_data)
  );

  config_cdc u_config_cdc (
    .hclk                   (hclk),
    .fabric_rst_n           (fabric_rst_n),
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .request_launch         (request_launch),
    .request_kind           (request_kind),
    .lane_enable            (lane_enable),
    .start_span             (start_span),
    .channels               (channels),
    .segment_blocks         (segment_blocks),
    .integration_spans      (integration_spans),
    .fft_scale              (fft_scale),
    .requant_shift          (requant_shift),
    .fold_phase             (fold_phase),
    .fold_frequency         (fold_frequency),
    .seed_channel           (seed_channel),
    .seed_mask              (seed_mask),
    .seed_data              (seed_data),
    .request_idle           (request_idle),
    .response_valid         (response_valid),
    .response_error         (response_error),
    .response_data          (response_data),
    .core_in_reset          (core_in_reset),
    .action_start           (action_start),
    .held_kind              (held_kind),
    .held_enable            (held_enable),
    .held_start_span        (held_start_span),
    .held_channels          (held_channels),
    .held_segment_blocks    (held_segment_blocks),
    .held_integration_spans (held_integration_spans),
    .held_fft_scale         (held_fft_scale),
    .held_requant_shift     (held_requant_shift),
    .held_fold_phase        (held_fold_phase),
    .held_fold_frequency    (held_fold_frequency),
    .held_seed_channel      (held_seed_channel),
    .held_seed_mask         (held_seed_mask),
    .held_seed_data         (held_seed_data),
    .action_done            (action_done),
    .action_error           (action_error),
    .action_data            (action_data)
  );

  config_core u_config_core (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .action_start           (action_start),
    .action_kind            (held_kind),
    .held_enable            (held_enable),
    .held_start_span        (held_start_span),
    .held_channels          (held_channels),
    .held_segment_blocks    (held_segment_blocks),
    .held_integration_spans (held_integration_spans),
    .held_fft_scale         (held_fft_scale),
    .held_requant_shift     (held_requant_shift),
    .held_fold_phase        (held_fold_phase),
    .held_fold_frequency    (held_fold_frequency),
    .held_seed_channel      (held_seed_channel),
    .held_seed_mask         (held_seed_mask),
    .held_seed_data         (held_seed_data),
    .action_done            (action_done),
    .action_error           (action_error),
    .action_data            (action_data),
    .cfg_valid              (cfg_valid),
    .cfg_address            (cfg_address),
    .cfg_data               (cfg_data),
    .status_running         (status_running),
    .status_discard         (status_discard),
    .status_format_error    (status_format_error),
    .status_span_error      (status_span_error),
    .status_apply_pending   (status_apply_pending),
    .status_config          (status_config),
    .set_write              (set_write),
    .set_index              (set_index),
    .set_phase              (set_phase),
    .set_step               (set_step),
    .start                  (fold_start),
    .start_span             (fold_start_span),
    .saturated              (saturated)
  );

  // Lane models: log every configuration write and collect seed beats
  localparam int LOG_SIZE = 4096;

  int          cfg_count = 0;
  int          cfg_lane    [LOG_SIZE];
  logic [11:0] cfg_log_address [LOG_SIZE];
  logic [31:0] cfg_log_data    [LOG_SIZE];
  int          cfg_log_cycle   [LOG_SIZE];

  int           beat_next    [4];
  logic [8:0]   beat_channel [4];
  logic [127:0] beat_word    [4];
  int           beat_cycle   [4];
  int           seed_words   [4];
  logic [8:0]   seed_last_channel [4];
  logic [127:0] seed_last_word    [4];
  int           beat_faults = 0;

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!core_rst_n) begin
        beat_next[lane] = 0;
      end else if (cfg_valid[lane]) begin
        cfg_lane[cfg_count] = lane;
        cfg_log_address[cfg_count] = cfg_address;
        cfg_log_data[cfg_count] = cfg_data;
        cfg_log_cycle[cfg_count] = core_cycle;
        cfg_count++;
        if (cfg_address[11]) begin
          if (cfg_address[1:0] == 2'd0) begin
            if (beat_next[lane] != 0) begin
              beat_faults++;
            end
            beat_channel[lane] = cfg_address[10:2];
            beat_word[lane][31:0] = cfg_data;
            beat_next[lane] = 1;
          end else if ((int'(cfg_address[1:0]) == beat_next[lane]) && (cfg_address[10:2] == beat_channel[lane])
                       && (core_cycle == beat_cycle[lane] + 1)) begin
            beat_word[lane][32 * cfg_address[1:0] +: 32] = cfg_data;
            beat_next[lane]++;
            if (cfg_address[1:0] == 2'd3) begin
              seed_words[lane]++;
              seed_last_channel[lane] = beat_channel[lane];
              seed_last_word[lane] = beat_word[lane];
              beat_next[lane] = 0;
            end
          end else begin
            beat_faults++;
            beat_next[lane] = 0;
          end
          beat_cycle[lane] = core_cycle;
        end
      end
    end
  end

  // Fold models: log settings writes and starts
  int          set_count = 0;
  int          set_beam       [LOG_SIZE];
  logic        set_log_index  [LOG_SIZE];
  logic [47:0] set_log_phase  [LOG_SIZE];
  logic [47:0] set_log_step   [LOG_SIZE];
  int          start_count = 0;
  int          start_beam     [LOG_SIZE];
  logic [31:0] start_log_span [LOG_SIZE];
  int          action_count = 0;

  always @(posedge clk) begin
    if (core_rst_n) begin
      for (int beam = 0; beam < 4; beam++) begin
        if (set_write[beam]) begin
          set_beam[set_count] = beam;
          set_log_index[set_count] = set_index[beam];
          set_log_phase[set_count] = set_phase;
          set_log_step[set_count] = set_step;
          set_count++;
        end
        if (fold_start[beam]) begin
          start_beam[start_count] = beam;
          start_log_span[start_count] = fold_start_span;
          start_count++;
        end
      end
      if (action_start) begin
        action_count++;
      end
    end
  end

  // AHB-Lite manager: a list of transfers run back to back, pipelined
  localparam int LIST_SIZE = 16384;

  logic [31:0] list_address   [LIST_SIZE];
  logic        list_write     [LIST_SIZE];
  logic [2:0]  list_size      [LIST_SIZE];
  logic [31:0] list_wdata     [LIST_SIZE];
  logic [31:0] list_rdata     [LIST_SIZE];
  logic        list_error     [LIST_SIZE];
  logic        list_done      [LIST_SIZE];
  logic        list_abandoned [LIST_SIZE];
  int          list_waits     [LIST_SIZE];
  int          list_count = 0;
  int          next_issue = 0;
  int          address_slot = -1;
  int          data_slot = -1;
  logic        advance = 1'b1;
  logic        idle_select = 1'b0;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = 32'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = WORD;
    ahb_hwdata = 32'h0;
  end

  // Drive between edges; the values are sampled at the next rising edge
  always @(negedge hclk) begin
    if (!fabric_rst_n) begin
      if (address_slot >= 0) begin
        list_abandoned[address_slot] = 1'b1;
      end
      if (data_slot >= 0) begin
        list_abandoned[data_slot] = 1'b1;
      end
      while (next_issue < list_count) begin
        list_abandoned[next_issue] = 1'b1;
        next_issue++;
      end
      address_slot = -1;
      data_slot = -1;
      advance = 1'b1;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
    end else begin
      if (advance) begin
        data_slot = address_slot;
        address_slot = -1;
        if (next_issue < list_count) begin
          address_slot = next_issue;
          next_issue++;
        end
      end
      if (address_slot >= 0) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = list_address[address_slot];
        ahb_hwrite = list_write[address_slot];
        ahb_hsize = list_size[address_slot];
      end else begin
        ahb_hsel = idle_select;
        ahb_htrans = 2'b00;
      end
      if (data_slot >= 0) begin
        ahb_hwdata = list_wdata[data_slot];
      end
      advance = ahb_hready;
      if (data_slot >= 0) begin
        if (ahb_hready) begin
          list_rdata[data_slot] = ahb_hrdata;
          list_error[data_slot] = ahb_hresp;
          list_done[data_slot] = 1'b1;
        end else begin
          list_waits[data_slot]++;
        end
      end
    end
  end

  // Response checks: ERROR takes two cycles, and the bus is ready in reset
  logic previous_hreadyout = 1'b1;
  logic previous_hresp = 1'b0;
  int   fabric_reset_cycles = 0;

  always @(negedge hclk) begin
    if (fabric_rst_n) begin
      fabric_reset_cycles = 0;
      check(!$isunknown({ahb_hreadyout, ahb_hresp}), "hreadyout or hresp unknown");
      if (ahb_hresp && ahb_hreadyout) begin
        check(previous_hresp && !previous_hreadyout, "second ERROR cycle without the first");
      end
      if (previous_hresp && !previous_hreadyout) begin
        check(ahb_hresp && ahb_hreadyout, "first ERROR cycle not followed by the second");
      end
    end else begin
      fabric_reset_cycles++;
      if (fabric_reset_cycles > 1) begin
        check(ahb_hreadyout, "hreadyout low in fabric reset");
      end
    end
    previous_hreadyout = ahb_hreadyout;
    previous_hresp = ahb_hresp;
  end

  task automatic queue(input logic [31:0] address, input logic write, input logic [2:0] size,
                       input logic [31:0] data, output int index);
    index = list_count;
    list_address[index] = address;
    list_write[index] = write;
    list_size[index] = size;
    list_wdata[index] = data;
    list_done[index] = 1'b0;
    list_abandoned[index] = 1'b0;
    list_waits[index] = 0;
    list_count = index + 1;
  endtask

  task automatic wait_done(input int index);
    int timeout = 0;
    while (!list_done[index] && !list_abandoned[index] && timeout < 2000) begin
      @(posedge hclk);
      timeout++;
    end
    #0.1;
    check(timeout < 2000, $sformatf("transfer %0d to 0x%03h never completed", index, list_address[index]));
  endtask

  task automatic write_word(input logic [31:0] address, input logic [31:0] data, input bit expect_error,
                            output int waits);
    int index;
    queue(address, 1'b1, WORD, data, index);
    wait_done(index);
    waits = list_waits[index];
    check(list_error[index] == expect_error,
          $sformatf("write 0x%03h: response %s, expected %s", address,
                    list_error[index] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic write_okay(input logic [31:0] address, input logic [31:0] data);
    int waits;
    write_word(address, data, 1'b0, waits);
  endtask

  task automatic read_word(input logic [31:0] address, output logic [31:0] data, output bit error,
                           output int waits);
    int index;
    queue(address, 1'b0, WORD, 32'h0, index);
    wait_done(index);
    data = list_rdata[index];
    error = list_error[index];
    waits = list_waits[index];
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] expected, input bit core_side);
    logic [31:0] data;
    bit          error;
    int          waits;
    read_word(address, data, error, waits);
    check(!error, $sformatf("read 0x%03h: ERROR", address));
    check(data === expected, $sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, data, expected));
    if (core_side) begin
      check(waits > 0, $sformatf("read 0x%03h: no wait state on a core-side register", address));
    end else begin
      check(waits == 0, $sformatf("read 0x%03h: %0d wait states on a fabric register", address, waits));
    end
  endtask

  task automatic expect_error(input logic [31:0] address, input logic write, input logic [2:0] size,
                              input logic [31:0] data, input string what);
    int index;
    queue(address, write, size, data, index);
    wait_done(index);
    check(list_error[index], $sformatf("%s: OKAY, expected ERROR", what));
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait for the core reset flag to clear on the fabric side
  task automatic wait_core_ready();
    int timeout = 0;
    while (core_in_reset && timeout < 200) begin
      @(posedge hclk);
      timeout++;
    end
    check(!core_in_reset, "core reset flag stuck");
  endtask

  // Register map for the access tests
  localparam int RW_COUNT = 28;

  logic [31:0] rw_address [RW_COUNT];
  logic [31:0] rw_mask    [RW_COUNT];
  logic [31:0] rw_reset   [RW_COUNT];

  initial begin
    rw_address[0] = ENABLE;            rw_mask[0] = 32'h0000_000F; rw_reset[0] = 32'h0;
    rw_address[1] = START_SPAN;        rw_mask[1] = 32'hFFFF_FFFF; rw_reset[1] = 32'h0;
    rw_address[2] = CHANNELS;          rw_mask[2] = 32'h0000_03FF; rw_reset[2] = 32'h200;
    rw_address[3] = SEGMENT_BLOCKS;    rw_mask[3] = 32'h0000_00FF; rw_reset[3] = 32'h1;
    rw_address[4] = INTEGRATION_SPANS; rw_mask[4] = 32'h0000_FFFF; rw_reset[4] = 32'h1;
    rw_address[5] = FFT_SCALE;         rw_mask[5] = 32'h0000_00FF; rw_reset[5] = 32'hFF;
    rw_address[6] = REQUANT_SHIFT;     rw_mask[6] = 32'h0000_000F; rw_reset[6] = 32'h0;
    for (int word = 0; word < 16; word++) begin
      rw_address[7 + word] = FOLD_BASE + 32'(4 * word);
      rw_mask[7 + word] = (word % 2 == 1) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
      rw_reset[7 + word] = 32'h0;
    end
    rw_address[23] = SEED_TARGET;      rw_mask[23] = 32'h000F_01FF; rw_reset[23] = 32'h0;
    for (int word = 0; word < 4; word++) begin
      rw_address[24 + word] = SEED_DATA + 32'(4 * word);
      rw_mask[24 + word] = 32'hFFFF_FFFF;
      rw_reset[24 + word] = 32'h0;
    end
  end

  function automatic logic [31:0] expected_status();
    return {7'h0, 1'b0, u_config_core.saturated_seen, status_apply_pending, status_span_error,
            status_format_error, status_discard, status_running};
  endfunction

  // Lane configuration writes after a log position
  task automatic check_lane_writes(input int from, input int lane, input int count,
                                   input logic [11:0] address [8], input logic [31:0] data [8],
                                   input string what);
    int found = 0;
    int first_cycle = 0;
    for (int entry = from; entry < cfg_count; entry++) begin
      if (cfg_lane[entry] == lane) begin
        if (found < count) begin
          check(cfg_log_address[entry] == address[found] && cfg_log_data[entry] == data[found],
                $sformatf("%s lane %0d write %0d: 0x%03h <= 0x%08h, expected 0x%03h <= 0x%08h", what, lane,
                          found, cfg_log_address[entry], cfg_log_data[entry], address[found], data[found]));
          if (found == 0) begin
            first_cycle = cfg_log_cycle[entry];
          end else begin
            check(cfg_log_cycle[entry] == first_cycle + found,
                  $sformatf("%s lane %0d write %0d not in consecutive cycles", what, lane, found));
          end
        end
        found++;
      end
    end
    check(found == count, $sformatf("%s lane %0d: %0d writes, expected %0d", what, lane, found, count));
  endtask

  task automatic write_seed(input logic [8:0] channel, input logic [3:0] mask, input logic [127:0] word);
    write_okay(SEED_TARGET, {12'h0, mask, 7'h0, channel});
    for (int index = 0; index < 4; index++) begin
      write_okay(SEED_DATA + 32'(4 * index), word[32 * index +: 32]);
    end
  endtask

  // Ingest slices: two in a row with random valid and ready
  logic [31:0] slice_in_data = 32'h0;
  logic        slice_in_valid = 1'b0;
  logic        slice_in_ready;
  logic [31:0] slice_middle_data;
  logic        slice_middle_pol;
  logic [8:0]  slice_middle_channel;
  logic [3:0]  slice_middle_span;
  logic        slice_middle_first;
  logic        slice_middle_last;
  logic        slice_middle_valid;
  logic        slice_middle_ready;
  logic [31:0] slice_out_data;
  logic        slice_out_pol;
  logic [8:0]  slice_out_channel;
  logic [3:0]  slice_out_span;
  logic        slice_out_first;
  logic        slice_out_last;
  logic        slice_out_valid;
  logic        slice_out_ready = 1'b0;
  bit          slice_active = 1'b0;
  int          slice_valid_percent = 100;
  int          slice_ready_percent = 100;
  int          slice_sent = 0;
  int          slice_received = 0;
  bit          slice_drop = 1'b0;

  ingest_slice u_slice_edge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_data     (slice_in_data),
    .in_pol      (slice_in_data[0]),
    .in_channel  (slice_in_data[9:1]),
    .in_span     (slice_in_data[13:10]),
    .in_first    (slice_in_data[14]),
    .in_last     (slice_in_data[15]),
    .in_valid    (slice_in_valid),
    .in_ready    (slice_in_ready),
    .out_data    (slice_middle_data),
    .out_pol     (slice_middle_pol),
    .out_channel (slice_middle_channel),
    .out_span    (slice_middle_span),
    .out_first   (slice_middle_first),
    .out_last    (slice_middle_last),
    .out_valid   (slice_middle_valid),
    .out_ready   (slice_middle_ready)
  );

  ingest_slice u_slice_center (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_data     (slice_middle_data),
    .in_pol      (slice_middle_pol),
    .in_channel  (slice_middle_channel),
    .in_span     (slice_middle_span),
    .in_first    (slice_middle_first),
    .in_last     (slice_middle_last),
    .in_valid    (slice_middle_valid),
    .in_ready    (slice_middle_ready),
    .out_data    (slice_out_data),
    .out_pol     (slice_out_pol),
    .out_channel (slice_out_channel),
    .out_span    (slice_out_span),
    .out_first   (slice_out_first),
    .out_last    (slice_out_last),
    .out_valid   (slice_out_valid),
    .out_ready   (slice_out_ready)
  );

  always @(negedge clk) begin
    if (!core_rst_n) begin
      if (core_cycle > 2) begin
        check(!slice_in_ready, "slice ready in core reset");
      end
    end else if (slice_active) begin
      if (slice_drop) begin
        slice_in_valid = 1'b0;
        slice_drop = 1'b0;
      end
      if (!slice_in_valid && ($urandom_range(99) < slice_valid_percent)) begin
        slice_in_valid = 1'b1;
        slice_in_data = slice_sent;
      end
      slice_out_ready = $urandom_range(99) < slice_ready_percent;
      if (slice_in_valid && slice_in_ready) begin
        slice_sent++;
        slice_drop = 1'b1;
      end
      if (slice_out_valid && slice_out_ready) begin
        check({slice_out_last, slice_out_first, slice_out_span, slice_out_channel, slice_out_pol} == slice_out_data[15:0]
              && slice_out_data == slice_received,
              $sformatf("slice word %0d arrived as 0x%08h", slice_received, slice_out_data));
        slice_received++;
      end
    end
  end

  // Handshake phases for the reset cases
  localparam int PHASE_RAISED = 0;
  localparam int PHASE_ACKNOWLEDGED = 1;
  localparam int PHASE_DROPPED = 2;
  localparam int PHASE_ACKNOWLEDGE_DROPPED = 3;

  function automatic string phase_name(input int phase);
    case (phase)
      PHASE_RAISED:       return "request raised";
      PHASE_ACKNOWLEDGED: return "acknowledged";
      PHASE_DROPPED:      return "request dropped";
      default:            return "acknowledge dropped";
    endcase
  endfunction

  task automatic wait_phase(input int phase, input int delay);
    int timeout = 0;
    case (phase)
      PHASE_RAISED: begin
        while (!u_config_cdc.request && timeout < 4000) begin
          @(posedge clk);
          timeout++;
        end
        repeat (delay) @(posedge clk);
      end
      PHASE_ACKNOWLEDGED: begin
        while (!(u_config_cdc.request && u_config_cdc.acknowledge) && timeout < 4000) begin
          @(posedge clk);
          timeout++;
        end
      end
      PHASE_DROPPED: begin
        while (!(!u_config_cdc.request && u_config_cdc.acknowledge) && timeout < 4000) begin
          @(posedge clk);
          timeout++;
        end
      end
      default: begin
        while (!u_config_cdc.acknowledge && timeout < 4000) begin
          @(posedge clk);
          timeout++;
        end
        while (u_config_cdc.acknowledge && timeout < 4000) begin
          @(posedge clk);
          timeout++;
        end
        check(u_config_cdc.acknowledge_sync, "acknowledge dropped phase missed");
      end
    endcase
    check(timeout < 4000, $sformatf("phase %s never reached", phase_name(phase)));
    #0.1;
  endtask

  // One reset in one handshake phase, with a seed write or status read in flight
  task automatic reset_case(input bit core_reset, input int phase, input int delay, input bit seed_request,
                            input int run, output string outcome);
    logic [127:0] word;
    logic [8:0]   channel;
    int           seeds_before [4];
    int           cfg_before;
    int           actions_before;
    int           first_index;
    int           follow_index;
    int           tries;
    int           extra_actions;
    int           delta;
    logic [31:0]  data;
    bit           error;
    int           waits;

    word = {32'(run) ^ 32'hA5A5_0000, 32'h1357_9BDF + 32'(run), 32'hFEED_0000 | 32'(run), 32'hC0DE_0000 | 32'(run)};
    channel = 9'(37 * run + 5);
    write_seed(channel, 4'hF, word);
    for (int lane = 0; lane < 4; lane++) begin
      seeds_before[lane] = seed_words[lane];
    end
    cfg_before = cfg_count;
    actions_before = action_count;

    if (seed_request) begin
      queue(SEED_WRITE, 1'b1, WORD, 32'h0, first_index);
    end else begin
      queue(STATUS, 1'b0, WORD, 32'h0, first_index);
    end
    wait_phase(phase, delay);

    // Reset one side alone
    if (core_reset) begin
      rst_n = 1'b0;
      clk_cycles(32);
      #0.1 rst_n = 1'b1;
      wait (core_rst_n == 1'b1);
    end else begin
      hresetn = 1'b0;
      hclk_cycles(3);
      #0.1 hresetn = 1'b1;
      wait (fabric_rst_n == 1'b1);
    end

    // Access in the first cycle after the reset ends
    queue(STATUS, 1'b0, WORD, 32'h0, follow_index);
    wait_done(first_index);
    wait_done(follow_index);
    extra_actions = 0;
    if (core_reset) begin
      check(list_error[follow_index], "status read right after a core reset not refused");
      tries = 0;
      error = 1'b1;
      while (error && tries < 30) begin
        read_word(STATUS, data, error, waits);
        tries++;
      end
      check(!error, "status read still refused long after the core reset");
      check(data == expected_status(), $sformatf("status after core reset 0x%08h", data));
      extra_actions = 1;
    end else begin
      check(!list_error[follow_index], "status read right after a fabric reset refused");
      check(list_rdata[follow_index] == expected_status(),
            $sformatf("status after fabric reset 0x%08h", list_rdata[follow_index]));
      if (phase == PHASE_RAISED || phase == PHASE_ACKNOWLEDGED) begin
        check(list_abandoned[first_index], "access in flight not abandoned by the fabric reset");
      end
      extra_actions = 1;
    end
    clk_cycles(60);

    // The request in flight happened once and whole, or not at all
    delta = seed_words[0] - seeds_before[0];
    for (int lane = 0; lane < 4; lane++) begin
      check(seed_words[lane] - seeds_before[lane] == delta, $sformatf("lane %0d seed count differs", lane));
      if (seed_words[lane] != seeds_before[lane]) begin
        check(seed_last_word[lane] == word && seed_last_channel[lane] == channel,
              $sformatf("lane %0d seed word 0x%032h channel %0d is not the one requested", lane,
                        seed_last_word[lane], seed_last_channel[lane]));
      end
    end
    if (seed_request) begin
      check(delta == 0 || delta == 1, $sformatf("seed word written %0d times", delta));
      if (list_done[first_index] && !list_error[first_index]) begin
        check(delta == 1, "seed write answered OKAY but not carried out");
      end
      for (int entry = cfg_before; entry < cfg_count; entry++) begin
        check(cfg_log_address[entry][11:2] == {1'b1, channel}
              && cfg_log_data[entry] == word[32 * cfg_log_address[entry][1:0] +: 32],
              $sformatf("write 0x%03h <= 0x%08h is not a beat of the requested seed word",
                        cfg_log_address[entry], cfg_log_data[entry]));
      end
      // A core reset may cut the beats short, and it clears the lanes' collected beats with them
      if (core_reset && delta == 0) begin
        check(cfg_count - cfg_before < 16, "all beats sent but no seed word written");
      end else begin
        check(cfg_count - cfg_before == 16 * delta, "seed beats sent more or less than once");
      end
    end else begin
      check(delta == 0, "status read caused a seed write");
      check(cfg_count == cfg_before, "status read caused a configuration write");
      if (list_done[first_index] && !list_error[first_index]) begin
        check(list_rdata[first_index] == expected_status(),
              $sformatf("status read in flight returned 0x%08h", list_rdata[first_index]));
      end
    end
    check(action_count - actions_before - extra_actions == 0
          || action_count - actions_before - extra_actions == 1,
          $sformatf("%0d core actions for one request", action_count - actions_before - extra_actions));
    if (list_done[first_index] && !list_error[first_index]) begin
      check(action_count - actions_before - extra_actions == 1, "OKAY response without a core action");
    end

    if (list_abandoned[first_index]) begin
      outcome = "abandoned";
    end else if (list_error[first_index]) begin
      outcome = "ERROR";
    end else begin
      outcome = "OKAY";
    end
    outcome = $sformatf("in flight %s, %0d seed words, %0d beats", outcome, delta, cfg_count - cfg_before);

    // A clean seed write afterwards lands exactly once
    word = ~word;
    write_seed(channel + 9'd1, 4'hF, word);
    for (int lane = 0; lane < 4; lane++) begin
      seeds_before[lane] = seed_words[lane];
    end
    write_word(SEED_WRITE, 32'h0, 1'b0, waits);
    clk_cycles(40);
    for (int lane = 0; lane < 4; lane++) begin
      check(seed_words[lane] == seeds_before[lane] + 1 && seed_last_word[lane] == word
            && seed_last_channel[lane] == channel + 9'd1,
            $sformatf("lane %0d: clean seed write after the reset not written once", lane));
    end
  endtask

  // Test sequence
  initial begin
    logic [31:0]  data;
    logic [31:0]  value;
    bit           error;
    int           waits;
    int           index;
    int           from;
    int           sets_from;
    int           starts_from;
    int           failures_before;
    logic [11:0]  lane_address [8];
    logic [31:0]  lane_data [8];
    logic [127:0] word;
    int           run;
    string        outcome;
    string        side;
    string        request;
    string        moment;

    $display("config_tb: configuration path");

    // Power-up
    repeat (3) @(posedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait (fabric_rst_n == 1'b1);
    wait_core_ready();
    hclk_cycles(4);

    // Reset values
    $display("reset values");
    failures_before = failures;
    expect_read(ID, 32'hCDD0_0100, 1'b0);
    for (int entry = 0; entry < RW_COUNT; entry++) begin
      expect_read(rw_address[entry], rw_reset[entry], 1'b0);
    end
    expect_read(COMMAND, 32'h0, 1'b1);
    expect_read(SEED_WRITE, 32'h0, 1'b1);
    expect_read(CORE_STATE, 32'h0, 1'b0);
    expect_read(STATUS, 32'h0, 1'b1);
    $display("  %s", failures == failures_before ? "pass" : "FAIL");

    // Access types
    $display("access types");
    failures_before = failures;
    for (int entry = 0; entry < RW_COUNT; entry++) begin
      write_word(rw_address[entry], 32'hFFFF_FFFF, 1'b0, waits);
      check(waits == 0, $sformatf("write 0x%03h: wait states", rw_address[entry]));
      expect_read(rw_address[entry], rw_mask[entry], 1'b0);
      write_okay(rw_address[entry], 32'h0);
      expect_read(rw_address[entry], 32'h0, 1'b0);
    end
    write_okay(ID, 32'h0);
    write_okay(CORE_STATE, 32'h1);
    write_word(STATUS, 32'hFFFF_FFFF, 1'b0, waits);
    check(waits > 0, "write to STATUS without wait states");
    expect_read(ID, 32'hCDD0_0100, 1'b0);
    expect_read(CORE_STATE, 32'h0, 1'b0);
    for (int entry = 0; entry < RW_COUNT; entry++) begin
      write_okay(rw_address[entry], 32'h9E37_79B9 * (entry + 1));
    end
    for (int entry = 0; entry < RW_COUNT; entry++) begin
      expect_read(rw_address[entry], (32'h9E37_79B9 * (entry + 1)) & rw_mask[entry], 1'b0);
    end
    $display("  %s", failures == failures_before ? "pass" : "FAIL");

    // Pipelined transfers read back a write of the cycle before
    $display("pipelined write and read");
    failures_before = failures;
    begin
      int indices [8];
      queue(START_SPAN, 1'b1, WORD, 32'h1111_2222, indices[0]);
      queue(START_SPAN, 1'b0, WORD, 32'h0, indices[1]);
      queue(FOLD_BASE + 32'h4, 1'b1, WORD, 32'hABCD_EF01, indices[2]);
      queue(FOLD_BASE + 32'h4, 1'b0, WORD, 32'h0, indices[3]);
      queue(START_SPAN, 1'b1, WORD, 32'h3333_4444, indices[4]);
      queue(ENABLE, 1'b1, WORD, 32'h5, indices[5]);
      queue(START_SPAN, 1'b0, WORD, 32'h0, indices[6]);
      queue(ENABLE, 1'b0, WORD, 32'h0, indices[7]);
      wait_done(indices[7]);
      check(list_rdata[indices[1]] == 32'h1111_2222, "read right after write");
      check(list_rdata[indices[3]] == 32'h0000_EF01, "read right after write of a high word");
      check(list_rdata[indices[6]] == 32'h3333_4444, "read two after write");
      check(list_rdata[indices[7]] == 32'h5, "read right after write of ENABLE");
      for (int entry = 0; entry < 8; entry++) begin
        check(list_waits[indices[entry]] == 0 && !list_error[indices[entry]], "pipelined transfer waited or failed");
      end
    end
    $display("  %s", failures == failures_before ? "pass" : "FAIL");

    // Idle transfers and a stretched bus
    $display("idle transfers and hready");
    failures_before = failures;
    idle_select = 1'b1;
    hclk_cycles(4);
    check(ahb_hreadyout && !ahb_hresp, "idle transfer not answered OKAY");
    idle_select = 1'b0;
    write_okay(ENABLE, 32'h3);
    @(posedge hclk);
    #0.1 other_wait = 1'b1;
    queue(ENABLE, 1'b1, WORD, 32'hC, index);
    hclk_cycles(3);
    check(u_config_regs.lane_enable == 4'h3, "transfer taken while hready was low");
    #0.1 other_wait = 1'b0;
    wait_done(index);
    check(u_config_regs.lane_enable == 4'hC, "transfer lost after hready rose");
    $display("  %s", failures == failures_before ? "pass" : "FAIL");

    // ERROR responses
    $display("error responses");
    failures_before = failures;
    write_okay(ENABLE, 32'h0);
    expect_error(ENABLE, 1'b1, 3'b000, 32'hF, "byte write");
    expect_error(ENABLE, 1'b1, 3'b001, 32'hF, "halfword write");
    expect_error(ENABLE, 1'b1, 3'b011, 32'hF, "doubleword write");
    expect_error(ENABLE, 1'b0, 3'b000, 32'h0, "byte read");
    expect_error(ENABLE + 32'h1, 1'b1, WORD, 32'hF, "unaligned write");
    expect_error(ENABLE + 32'h2, 1'b0, WORD, 32'h0, "unaligned read");
    expect_error(32'h100, 1'b0, WORD, 32'h0, "read above 0x100");
    expect_error(32'h8000_0004, 1'b1, WORD, 32'hF, "write far above 0x100");
    expect_error(32'h024, 1'b1, WORD, 32'hF, "write to 0x024");
    expect_error(32'h03C, 1'b0, WORD, 32'h0, "read of 0x03C");
    expect_error(32'h0A0, 1'b0, WORD, 32'h0, "read of 0x0A0");
    expect_error(32'h0FC, 1'b1, WORD, 32'hF, "write to 0x0FC");
    expect_error(COMMAND, 1'b1, WORD, 32'h0, "COMMAND without a command");
    expect_error(COMMAND, 1'b1, WORD, 32'h3, "COMMAND with two commands");
    expect_error(COMMAND, 1'b1, 3'b000, 32'h1, "byte COMMAND");
    expect_read(ENABLE, 32'h0, 1'b0);
    check(action_count == 1, "refused accesses reached the core");
    $display("  %s", failures == failures_before ? "pass" : "FAIL");

    // START to lanes 0, 1 and 3
    $display("start");
    failures_before = failures;
    write_okay(ENABLE, 32'hB);
    write_okay(START_SPAN, 32'h0001_2345);
    write_okay(CHANNELS, 32'h155);
    write_okay(SEGMENT_BLOCKS, 32'h7);
    write_okay(INTEGRATION_SPANS, 32'hBEEF);
    write_okay(FFT_SCALE, 32'h96);
    write_okay(REQUANT_SHIFT, 32'h9);
    for (int beam = 0; beam < 4; beam++) begin
      write_okay(FOLD_BASE + 32'(16 * beam), 32'h1000_0001 * (beam + 1));
      write_okay(FOLD_BASE + 32'(16 * beam + 4), 32'h0000_0A01 + beam);
      write_okay(FOLD_BASE + 32'(16 * beam + 8), 32'h2000_0003 * (beam + 1));
      write_okay(FOLD_BASE + 32'(16 * beam + 12), 32'h0000_0B01 + beam);
    end
    status_config = 4'b0110;
    from = cfg_count;
    sets_from = set_count;
    starts_from = start_count;
    write_word(COMMAND, 32'h2, 1'b0, waits);
    check(waits > 0, "START without wait states");
    clk_cycles(20);
    lane_address[0] = 12'h000;
    lane_data[0] = {10'h0, 4'h9, 10'h155, 8'h07};
    lane_address[1] = 12'h001;
    lane_data[1] = {8'h0, 8'h96, 16'hBEEF};
    lane_address[2] = 12'h003;
    lane_data[2] = 32'h0001_2345;
    lane_address[3] = 12'h002;
    lane_data[3] = 32'h2;
    for (int lane = 0; lane < 4; lane++) begin
      check_lane_writes(from, lane, lane == 2 ? 0 : 4, lane_address, lane_data, "START");
    end
    check(set_count - sets_from == 3, $sformatf("START: %0d fold settings writes", set_count - sets_from));
    for (int entry = sets_from; entry < set_count; entry++) begin
      int beam;
      beam = set_beam[entry];
      check(beam != 2, "START: settings written to a disabled fold");
      check(set_log_index[entry] == !status_config[beam], $sformatf("START: fold %0d set index", beam));
      check(set_log_phase[entry] == {16'h0A01 + 16'(beam), 32'h1000_0001 * (beam + 1)}, $sformatf("START: fold %0d phase", beam));
      check(set_log_step[entry] == {16'h0B01 + 16'(beam), 32'h2000_0003 * (beam + 1)}, $sformatf("START: fold %0d step", beam));
    end
    check(start_count - starts_from == 3, "START: fold starts");
    for (int entry = starts_from; entry < start_count; entry++) begin
      check(start_beam[entry] != 2 && start_log_span[entry] == 32'h0001_2345, "START: fold start beam or span");
    end
    $display("  %s", failures == failures_before ? "pass" : "FAIL");

    // APPLY to the lanes enabled at START, even after ENABLE changes
    $display("apply");
    failures_before = failures;
    write_okay(ENABLE, 32'h4);
    write_okay(CHANNELS, 32'h200);
    write_okay(SEGMENT_BLOCKS, 32'hFF);
    write_okay(INTEGRATION_SPANS, 32'h0003);
    write_okay(FFT_SCALE, 32'h5A);
    write_okay(REQUANT_SHIFT, 32'h3);
    write_okay(FOLD_BASE + 32'h10, 32'h7777_8888);
    status_config = 4'b1001;
    status_apply_pending = 4'b0100;
    from = cfg_count;
    sets_from = set_count;
    starts_from = start_count;
    write_word(COMMAND, 32'h1, 1'b0, waits);
    check(waits > 0, "APPLY without wait states");
    clk_cycles(20);
    lane_data[0] = {10'h0, 4'h3, 10'h200, 8'hFF};
    lane_data[1] = {8'h0, 8'h5A, 16'h0003};
    lane_address[2] = 12'h002;
    lane_data[2] = 32'h1;
    for (int lane = 0; lane < 4; lane++) begin
      check_lane_writes(from, lane, lane == 2 ? 0 : 3, lane_address, lane_data, "APPLY");
    end
    check(set_count - sets_from == 3, "APPLY: fold settings writes");
    for (int entry = sets_from; entry < set_count; entry++) begin
      int beam;
      beam = set_beam[entry];
      check(beam != 2 && set_log_index[entry] == !status_config[beam], "APPLY: fold beam or set index");
      if (beam == 1) begin
        check(set_log_phase[entry] == {16'h0A02, 32'h7777_8888}, "APPLY: fold 1 phase");
      end
    end
    check(start_count == starts_from, "APPLY started a fold");
    $display("  %s", failures == failures_before ? "pass" : "FAIL");

    // APPLY refused while an enabled lane is pending
    $display("apply refused while pending");
    failures_before = failures;
    status_apply_pending = 4'b1000;
    from = cfg_count;
    sets_from = set_count;
    write_word(COMMAND, 32'h1, 1'b1, waits);
    check(waits > 0, "refused APPLY without wait states");
    clk_cycles(20);
    check(cfg_count == from && set_count == sets_from, "refused APPLY wrote something");
    status_apply_pending = 4'b0000;
    write_word(COMMAND, 32'h1, 1'b0, waits);
    clk_cycles(20);
    check(cfg_count == from + 9, "APPLY after the pending cleared");
    $display("  %s", failures == failures_before ? "pass" : "FAIL");

    // Seed write to lanes 1 and 2
    $display("seed write");
    failures_before = failures;
    word = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;
    write_seed(9'h1A5, 4'b0110, word);
    from = cfg_count;
    write_word(SEED_WRITE, 32'h0, 1'b0, waits);
    check(waits > 0, "SEED_WRITE without wait states");
    clk_cycles(20);
    for (int beat = 0; beat < 4; beat++) begin
      lane_address[beat] = {1'b1, 9'h1A5, 2'(beat)};
      lane_data[beat] = word[32 * beat +: 32];
    end
    for (int lane = 0; lane < 4; lane++) begin
      check_lane_writes(from, lane, (lane == 1 || lane == 2) ? 4 : 0, lane_address, lane_data, "SEED_WRITE");
    end
    check(seed_words[1] == 1 && seed_words[2] == 1 && seed_last_word[1] == word, "seed word not collected");
    write_word(SEED_WRITE, 32'h0, 1'b1, waits);
    for (int word_index = 0; word_index < 3; word_index++) begin
      write_okay(SEED_DATA + 32'(4 * word_index), 32'h0);
    end
    write_word(SEED_WRITE, 32'h0, 1'b1, waits);
    write_okay(SEED_DATA + 32'hC, 32'h0);
    write_word(SEED_WRITE, 32'h0, 1'b0, waits);
    clk_cycles(20);
    check(seed_words[1] == 2 && seed_last_word[1] == 128'h0, "seed write after all four words");
    check(cfg_count == from + 16, "seed writes refused but carried out");
    $display("  %s", failures == failures_before ? "pass" : "FAIL");

    // Status
    $display("status");
    failures_before = failures;
    status_running = 4'h5;
    status_discard = 4'hA;
    status_format_error = 4'h3;
    status_span_error = 4'hC;
    status_apply_pending = 4'h6;
    @(negedge clk);
    saturated = 4'h9;
    @(negedge clk);
    saturated = 4'h0;
    clk_cycles(4);
    expect_read(STATUS, 32'h0096_C3A5, 1'b1);
    expect_read(STATUS, 32'h0096_C3A5, 1'b1);
    status_apply_pending = 4'h0;

    // Refuse START while a lane runs
    from = cfg_count;
    write_word(COMMAND, 32'h2, 1'b1, waits);
    clk_cycles(20);
    check(cfg_count == from, "START carried out while a lane runs");
    $display("  %s", failures == failures_before ? "pass" : "FAIL");

    // Core-side registers in core reset
    $display("core-side access in core reset");
    failures_before = failures;
    from = cfg_count;
    run = action_count;
    rst_n = 1'b0;
    clk_cycles(4);
    hclk_cycles(3);
    expect_read(CORE_STATE, 32'h1, 1'b0);
    expect_error(STATUS, 1'b0, WORD, 32'h0, "STATUS in core reset");
    expect_error(COMMAND, 1'b1, WORD, 32'h2, "START in core reset");
    expect_error(COMMAND, 1'b0, WORD, 32'h0, "COMMAND read in core reset");
    expect_error(SEED_WRITE, 1'b1, WORD, 32'h0, "SEED_WRITE in core reset");
    expect_error(STATUS, 1'b1, WORD, 32'h0, "STATUS write in core reset");
    expect_read(ID, 32'hCDD0_0100, 1'b0);
    expect_read(START_SPAN, 32'h0001_2345, 1'b0);
    rst_n = 1'b1;
    wait_core_ready();
    expect_read(CORE_STATE, 32'h0, 1'b0);
    expect_read(START_SPAN, 32'h0001_2345, 1'b0);
    expect_read(STATUS, {7'h0, 1'b0, 4'h0, 4'h0, 4'hC, 4'h3, 4'hA, 4'h5}, 1'b1);
    check(cfg_count == from && action_count == run + 1, "core acted on an access made in core reset");
    $display("  %s", failures == failures_before ? "pass" : "FAIL");

    // A core reset shorter than one hclk cycle still ends a request with ERROR
    $display("short core reset");
    failures_before = failures;
    write_seed(9'h0F0, 4'hF, 128'h5);
    from = cfg_count;
    run = action_count;
    queue(SEED_WRITE, 1'b1, WORD, 32'h0, index);
    wait_phase(PHASE_RAISED, 1);
    rst_n = 1'b0;
    clk_cycles(2);
    #0.1 rst_n = 1'b1;
    wait_done(index);
    check(list_error[index], "seed write across a short core reset answered OKAY");
    wait_core_ready();
    clk_cycles(20);
    check(cfg_count == from && action_count == run, "core took a request raised before its reset");
    $display("  %s", failures == failures_before ? "pass" : "FAIL");

    // Each reset alone in each handshake phase
    run = 0;
    for (int core_reset = 0; core_reset < 2; core_reset++) begin
      for (int seed_request = 1; seed_request >= 0; seed_request--) begin
        for (int phase = 0; phase < 4; phase++) begin
          for (int delay = 0; delay < ((phase == PHASE_RAISED) ? 9 : 1); delay++) begin
            failures_before = failures;
            run++;
            reset_case(core_reset != 0, phase, delay, seed_request != 0, run, outcome);
            side = (core_reset != 0) ? "core" : "fabric";
            request = (seed_request != 0) ? "seed write" : "status read";
            moment = phase_name(phase);
            if (phase == PHASE_RAISED) begin
              moment = $sformatf("%s + %0d", moment, delay);
            end
            $display("%s reset, %s, %s: %s: %s", side, request, moment, outcome,
                     failures == failures_before ? "pass" : "FAIL");
          end
        end
      end
    end
    check(beat_faults == 0, $sformatf("%0d seed beats out of order", beat_faults));

    // Ingest slices
    $display("ingest slices");
    failures_before = failures;
    slice_active = 1'b1;
    slice_valid_percent = 100;
    slice_ready_percent = 100;
    clk_cycles(200);
    check(slice_received >= 190, $sformatf("slices passed %0d words in 200 cycles", slice_received));
    slice_valid_percent = 70;
    slice_ready_percent = 40;
    clk_cycles(3000);
    slice_valid_percent = 0;
    slice_ready_percent = 100;
    clk_cycles(20);
    check(slice_received == slice_sent && slice_sent > 500,
          $sformatf("slices sent %0d, received %0d", slice_sent, slice_received));
    slice_ready_percent = 0;
    clk_cycles(10);
    check(!slice_in_ready, "slice ready while the consumer is stalled");
    slice_active = 1'b0;
    $display("  %s", failures == failures_before ? "pass" : "FAIL");

    $display("%0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("config_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("BENCH FAIL: timeout");
    $error("config_tb timed out");
    $finish;
  end

endmodule
