// Lane ingest

module lane_ingest (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [31:0]      ingest_data,
  input  logic             ingest_pol,
  input  logic [8:0]       ingest_channel,
  input  logic [3:0]       ingest_span,
  input  logic             ingest_first,
  input  logic             ingest_last,
  input  logic             ingest_valid,
  output logic             ingest_ready,
  input  logic             start,
  input  logic [3:0]       start_span,
  input  logic             active_config,
  input  logic             apply_waiting,
  output logic             apply_switch,
  input  logic [1:0][7:0]  set_blocks,
  input  logic [1:0][9:0]  set_channels,
  input  logic [1:0][15:0] set_spans,
  input  logic             block_start,
  input  logic             block_start_buffer,
  input  logic             block_release,
  input  logic             block_release_buffer,
  input  logic             forward_read,
  input  logic             forward_buffer,
  output logic [1:0]       buffer_full,
  output logic [1:0][8:0]  buffer_channel,
  output logic [1:0][7:0]  buffer_block,
  output logic [1:0]       buffer_config,
  output logic [1:0]       buffer_span_last,
  output logic [1:0]       buffer_integration_last,
  output logic             write_enable,
  output logic             write_buffer,
  output logic [7:0]       write_address,
  output logic [63:0]      write_data,
  output logic             copy_read,
  output logic             copy_source,
  output logic [5:0]       copy_index,
  output logic             status_running,
  output logic             status_discard,
  output logic             status_format_error,
  output logic             status_span_error
);

  typedef enum logic [1:0] {
    OFF,
    DISCARD,
    IDLE,
    SEGMENT
  } mode_t;

  typedef enum logic [1:0] {
    FREE,
    FILL,
    FULL,
    BUSY
  } buffer_state_t;

  // Register the port
  logic        word_valid;
  logic        word_sampled_ready;
  logic [31:0] word_data;
  logic        word_pol;
  logic [8:0]  word_channel;
  logic [3:0]  word_span;
  logic        word_first;
  logic        word_last;
  logic        accepted;

  always_ff @(posedge clk) begin
    word_valid <= ingest_valid;
    word_data <= ingest_data;
    word_pol <= ingest_pol;
    word_channel <= ingest_channel;
    word_span <= ingest_span;
    word_first <= ingest_first;
    word_last <= ingest_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_sampled_ready <= 1'b0;
    end else begin
      word_sampled_ready <= ingest_ready;
    end
  end

  // Drop a word that meets START
  assign accepted = word_valid && word_sampled_ready && !start;

  // Keep the segment state
  mode_t            mode;
  buffer_state_t    state [2];
  logic             target;
  logic             block_open;
  logic             copy_waiting;
  logic             copy_active;
  logic [8:0]       segment_channel;
  logic [8:0]       expected_channel;
  logic [7:0]       block_index;
  logic [7:0]       address;
  logic             parity;
  logic [31:0]      x_sample;
  logic [3:0]       span_count;
  logic [15:0]      spans_left;
  logic             first_span;

  logic [7:0]       blocks;
  logic [9:0]       channels;
  logic [9:0]       channel_after;
  logic             last_block;
  logic             last_channel;

  assign blocks = set_blocks[active_config];
  assign channels = set_channels[active_config];
  assign channel_after = {1'b0, segment_channel} + 10'd1;
  assign last_block = block_index + 8'd1 == blocks;
  assign last_channel = channel_after == channels;

  // Begin a segment on its first word
  logic       begin_segment;
  logic       new_span;
  logic       new_integration;
  logic       switch_set;
  logic       next_config;
  logic [3:0] next_span;

  always_comb begin
    begin_segment = 1'b0;
    if (accepted && word_first) begin
      if (mode == IDLE) begin
        begin_segment = 1'b1;
      end
      if (mode == DISCARD && word_channel == 9'd0 && word_span == span_count) begin
        begin_segment = 1'b1;
      end
    end
  end

  assign new_span = expected_channel == 9'd0;
  assign new_integration = new_span && (first_span || spans_left == 16'd1);
  assign switch_set = begin_segment && new_integration && apply_waiting;
  assign next_config = switch_set ? !active_config : active_config;
  assign next_span = first_span ? span_count : span_count + 4'd1;
  assign apply_switch = switch_set;

  // Follow the words of a segment
  logic segment_word;
  logic pair_done;
  logic block_done;
  logic expected_last;

  assign segment_word = accepted && mode == SEGMENT;
  assign pair_done = segment_word && parity;
  assign block_done = pair_done && address == 8'd255;
  assign expected_last = last_block && address == 8'd255 && parity;

  // Copy the overlap into the next block's buffer once it is free
  logic copy_begin;
  logic copy_grant;
  logic copy_done;

  assign copy_begin = copy_waiting && state[target] == FREE && !start;
  assign copy_grant = copy_active && !(forward_read && forward_buffer == !target) && !start;
  assign copy_done = copy_grant && copy_index == 6'd63;

  assign copy_read = copy_grant;
  assign copy_source = !target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= OFF;
      target <= 1'b0;
      block_open <= 1'b0;
      copy_waiting <= 1'b0;
      copy_active <= 1'b0;
      copy_index <= 6'd0;
      expected_channel <= 9'd0;
      first_span <= 1'b1;
      span_count <= 4'd0;
    end else if (start) begin
      mode <= DISCARD;
      block_open <= 1'b0;
      copy_waiting <= 1'b0;
      copy_active <= 1'b0;
      expected_channel <= 9'd0;
      first_span <= 1'b1;
      span_count <= start_span;
    end else begin
      if (begin_segment) begin
        mode <= SEGMENT;
        block_open <= 1'b1;
        first_span <= 1'b0;
        if (new_span) begin
          span_count <= next_span;
        end
      end

      if (block_done) begin
        target <= !target;
        block_open <= 1'b0;
        if (last_block) begin
          mode <= IDLE;
          expected_channel <= last_channel ? 9'd0 : channel_after[8:0];
        end else begin
          copy_waiting <= 1'b1;
        end
      end

      if (copy_begin) begin
        copy_waiting <= 1'b0;
        copy_active <= 1'b1;
        copy_index <= 6'd0;
      end

      if (copy_grant) begin
        copy_index <= copy_index + 6'd1;
      end

      if (copy_done) begin
        copy_active <= 1'b0;
        block_open <= 1'b1;
      end
    end
  end

  // Count spans of the integration
  always_ff @(posedge clk) begin
    if (begin_segment && new_span) begin
      spans_left <= new_integration ? set_spans[next_config] : spans_left - 16'd1;
    end
  end

  // Place each pair in the block
  always_ff @(posedge clk) begin
    if (begin_segment) begin
      segment_channel <= expected_channel;
      block_index <= 8'd0;
      address <= 8'd0;
      parity <= 1'b1;
      x_sample <= word_data;
    end else if (segment_word) begin
      parity <= !parity;
      if (!parity) begin
        x_sample <= word_data;
      end else if (address == 8'd255) begin
        block_index <= block_index + 8'd1;
      end else begin
        address <= address + 8'd1;
      end
    end else if (copy_done) begin
      address <= 8'd64;
      parity <= 1'b0;
    end
  end

  assign write_enable = pair_done;
  assign write_buffer = target;
  assign write_address = address;
  assign write_data = {word_data, x_sample};

  // Track buffer states, shared with the sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0] <= FREE;
      state[1] <= FREE;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start && state[b] == FILL) begin
          state[b] <= FREE;
        end else if ((begin_segment || copy_begin) && target == 1'(b)) begin
          state[b] <= FILL;
        end else if (block_done && target == 1'(b)) begin
          state[b] <= FULL;
        end else if (block_start && block_start_buffer == 1'(b)) begin
          state[b] <= BUSY;
        end else if (block_release && block_release_buffer == 1'(b)) begin
          state[b] <= FREE;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_full[b] = state[b] == FULL;
    end
  end

  // Block tags, loaded as each block completes
  logic [1:0] tag_clock;

  for (genvar b = 0; b < 2; b++) begin : g_tag
    cdd_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (block_done && target == 1'(b)),
      .test_enable (scan_en),
      .gated_clk   (tag_clock[b])
    );

    logic [8:0] channel;
    logic [7:0] block;
    logic       config_index;
    logic       span_last;
    logic       integration_last;

    always_ff @(posedge tag_clock[b]) begin
      channel <= segment_channel;
      block <= block_index;
      config_index <= active_config;
      span_last <= last_block && last_channel;
      integration_last <= last_block && last_channel && spans_left == 16'd1;
    end

    assign buffer_channel[b] = channel;
    assign buffer_block[b] = block;
    assign buffer_config[b] = config_index;
    assign buffer_span_last[b] = span_last;
    assign buffer_integration_last[b] = integration_last;
  end

  // Hold ready low before a block fills and while no buffer is free
  logic [2:0] room;
  logic       ready_next;

  always_comb begin
    if (address == 8'd255) begin
      room = parity ? 3'd1 : 3'd2;
    end else if (address == 8'd254 && parity) begin
      room = 3'd3;
    end else begin
      room = 3'd4;
    end
    case (mode)
      DISCARD, IDLE: ready_next = state[target] == FREE;
      SEGMENT: ready_next = block_open && room > 3'(accepted) + 3'(ingest_ready);
      default: ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_ready <= 1'b0;
    end else begin
      ingest_ready <= ready_next && !start;
    end
  end

  // Check the words against the count
  logic format_mismatch;

  always_comb begin
    format_mismatch = 1'b0;
    if (begin_segment) begin
      format_mismatch = word_channel != expected_channel || word_pol || word_last;
    end
    if (segment_word) begin
      format_mismatch = word_first || word_pol != parity || word_last != expected_last || word_channel != segment_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_format_error <= 1'b0;
      status_span_error <= 1'b0;
      status_running <= 1'b0;
      status_discard <= 1'b0;
    end else begin
      if (format_mismatch) begin
        status_format_error <= 1'b1;
      end
      if (begin_segment && new_span && word_span != next_span) begin
        status_span_error <= 1'b1;
      end
      if (start) begin
        status_running <= 1'b0;
        status_discard <= 1'b1;
      end else if (begin_segment && mode == DISCARD) begin
        status_running <= 1'b1;
        status_discard <= 1'b0;
      end
    end
  end

endmodule
