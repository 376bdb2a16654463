// Lane configuration and pass sequencer

module lane_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_valid,
  input  logic [11:0]      cfg_address,
  input  logic [31:0]      cfg_data,
  output logic             config_valid,
  output logic [11:0]      config_address,
  output logic [31:0]      config_data,
  output logic             start,
  output logic [3:0]       start_span,
  output logic             active_config,
  output logic             apply_waiting,
  input  logic             apply_switch,
  output logic [1:0][7:0]  set_blocks,
  output logic [1:0][9:0]  set_channels,
  output logic [1:0][3:0]  set_shift,
  output logic [1:0][15:0] set_spans,
  input  logic [1:0]       buffer_full,
  input  logic [1:0][8:0]  buffer_channel,
  input  logic [1:0][7:0]  buffer_block,
  input  logic [1:0]       buffer_config,
  input  logic [1:0]       buffer_span_last,
  input  logic [1:0]       buffer_integration_last,
  output logic             block_start,
  output logic             block_start_buffer,
  output logic             block_release,
  output logic             block_release_buffer,
  input  logic [3:0]       slot_free,
  output logic             slot_start,
  output logic [1:0]       slot_index,
  output logic [8:0]       start_channel,
  output logic [7:0]       start_block,
  output logic             start_config,
  output logic             start_span_last,
  output logic             start_integration_last,
  output logic [1:0]       offset_slot,
  output logic             forward_read,
  output logic             forward_buffer,
  output logic             forward_pol,
  output logic [7:0]       forward_address,
  output logic             reorder_read,
  output logic             reorder_pol,
  output logic [7:0]       reorder_address,
  output logic             seed_read,
  output logic [8:0]       seed_channel,
  output logic             reseed,
  output logic             input_inverse,
  output logic             frame_start,
  output logic             frame_valid,
  output logic             frame_inverse,
  output logic [3:0]       frame_scale,
  output logic [3:0]       frame_tag,
  input  logic             out_frame_start,
  input  logic             out_frame_valid,
  input  logic             out_frame_inverse,
  input  logic [3:0]       out_frame_tag,
  output logic             out_forward,
  output logic             out_inverse,
  output logic [3:0]       out_tag,
  output logic [7:0]       out_position,
  input  logic             sent,
  input  logic             sent_config,
  output logic             status_apply_pending,
  output logic             status_config
);

  // Register the configuration port
  always_ff @(posedge clk) begin
    config_valid <= cfg_valid;
    config_address <= cfg_address;
    config_data <= cfg_data;
  end

  // Decode lane registers
  logic settings_low;
  logic settings_high;
  logic command;
  logic span_write;
  logic apply;

  assign settings_low = config_valid && config_address == 12'h000;
  assign settings_high = config_valid && config_address == 12'h001;
  assign command = config_valid && config_address == 12'h002;
  assign span_write = config_valid && config_address == 12'h003;
  assign apply = command && config_data[0];
  assign start = command && config_data[1];

  always_ff @(posedge clk) begin
    if (span_write) begin
      start_span <= config_data[3:0];
    end
  end

  // Keep two configuration sets, written only to the set not in use
  logic [1:0][3:0] set_forward_scale;
  logic [1:0][3:0] set_inverse_scale;
  logic [1:0]      low_clock;
  logic [1:0]      high_clock;

  for (genvar i = 0; i < 2; i++) begin : g_set
    cdd_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (settings_low && active_config != 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (low_clock[i])
    );

    logic [7:0]  blocks;
    logic [9:0]  channels;
    logic [3:0]  shift;
    logic [15:0] spans;
    logic [3:0]  forward_scale;
    logic [3:0]  inverse_scale;

    always_ff @(posedge low_clock[i]) begin
      blocks <= config_data[7:0];
      channels <= config_data[17:8];
      shift <= config_data[21:18];
    end

    cdd_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (settings_high && active_config != 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (high_clock[i])
    );

    always_ff @(posedge high_clock[i]) begin
      spans <= config_data[15:0];
      forward_scale <= config_data[19:16];
      inverse_scale <= config_data[23:20];
    end

    assign set_blocks[i] = blocks;
    assign set_channels[i] = channels;
    assign set_shift[i] = shift;
    assign set_spans[i] = spans;
    assign set_forward_scale[i] = forward_scale;
    assign set_inverse_scale[i] = inverse_scale;
  end

  // Hold an APPLY until the next integration, then until the first sample of the new set leaves
  logic apply_draining;
  logic next_waiting;
  logic next_draining;

  always_comb begin
    next_waiting = apply_waiting;
    next_draining = apply_draining;
    if (start) begin
      next_waiting = 1'b0;
      next_draining = 1'b0;
    end else if (apply_switch) begin
      next_waiting = 1'b0;
      next_draining = 1'b1;
    end else begin
      if (apply && !apply_waiting && !apply_draining) begin
        next_waiting = 1'b1;
      end
      if (sent && sent_config == active_config) begin
        next_draining = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_config <= 1'b0;
      apply_waiting <= 1'b0;
      apply_draining <= 1'b0;
      status_apply_pending <= 1'b0;
    end else begin
      if (start || apply_switch) begin
        active_config <= !active_config;
      end
      apply_waiting <= next_waiting;
      apply_draining <= next_draining;
      status_apply_pending <= next_waiting || next_draining;
    end
  end

  assign status_config = active_config;

  // Count the period, free-running from reset
  logic [9:0] phase;
  logic [9:0] forward_phase;
  logic [9:0] reorder_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 10'd0;
    end else begin
      phase <= phase + 10'd1;
    end
  end

  // Start a block at the period start when its buffer is full and its ring slot is free
  logic       read_buffer;
  logic [1:0] write_slot;
  logic       period_start;
  logic       current_valid;
  logic       current_buffer;
  logic       current_config;
  logic [1:0] current_slot;
  logic [8:0] current_channel;
  logic       previous_valid;
  logic       previous_config;
  logic [1:0] previous_slot;

  assign period_start = phase == 10'd0;
  assign block_start = period_start && buffer_full[read_buffer] && slot_free[write_slot];
  assign block_start_buffer = read_buffer;
  assign slot_start = block_start;
  assign slot_index = write_slot;
  assign start_channel = buffer_channel[read_buffer];
  assign start_block = buffer_block[read_buffer];
  assign start_config = buffer_config[read_buffer];
  assign start_span_last = buffer_span_last[read_buffer];
  assign start_integration_last = buffer_integration_last[read_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_buffer <= 1'b0;
      write_slot <= 2'd0;
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else if (period_start) begin
      previous_valid <= current_valid;
      current_valid <= block_start;
      if (block_start) begin
        read_buffer <= !read_buffer;
        write_slot <= write_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (period_start) begin
      previous_config <= current_config;
      previous_slot <= current_slot;
      if (block_start) begin
        current_buffer <= read_buffer;
        current_config <= buffer_config[read_buffer];
        current_slot <= write_slot;
        current_channel <= buffer_channel[read_buffer];
      end
    end
  end

  // Read the forward passes five cycles after the inverse ones, which have the
  // multiplier in their path, so that both reach the engine at the same time
  assign forward_phase = phase - 10'd4;
  assign forward_read = current_valid && !forward_phase[8];
  assign forward_buffer = current_buffer;
  assign forward_pol = forward_phase[9];
  assign forward_address = forward_phase[7:0];

  // Free the buffer after the last read of its Y forward pass
  assign block_release = current_valid && phase == 10'd771;
  assign block_release_buffer = current_buffer;

  // Read Y of the previous block, then X of the current one, for the inverse passes,
  // one cycle before each pass window
  assign reorder_phase = phase + 10'd1;
  assign reorder_read = reorder_phase[8] && (reorder_phase[9] ? current_valid : previous_valid);
  assign reorder_pol = !reorder_phase[9];
  assign reorder_address = reorder_phase[7:0];

  // Read the seed word ahead of the X inverse pass and reseed three cycles before each inverse pass
  assign seed_read = current_valid && phase == 10'd760;
  assign seed_channel = current_channel;
  assign offset_slot = current_slot;
  assign reseed = phase[8:0] == 9'd253;

  // Steer the engine input, which is loaded seven cycles after the inverse read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_inverse <= 1'b1;
    end else if (phase[7:0] == 8'd5) begin
      input_inverse <= phase[8];
    end
  end

  // Mark each frame, with position 0 eight cycles after the inverse read
  logic [1:0] pass;
  logic       pass_valid;
  logic       pass_config;
  logic [1:0] pass_slot;

  assign pass = phase[9:8];
  assign pass_valid = pass == 2'd1 ? previous_valid : current_valid;
  assign pass_config = pass == 2'd1 ? previous_config : current_config;
  assign pass_slot = pass == 2'd1 ? previous_slot : current_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      frame_start <= phase[7:0] == 8'd6;
      if (phase[7:0] == 8'd6) begin
        frame_valid <= pass_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase[7:0] == 8'd6) begin
      frame_inverse <= pass[0];
      frame_scale <= pass[0] ? set_inverse_scale[pass_config] : set_forward_scale[pass_config];
      frame_tag <= {pass_config, pass[1] ^ pass[0], pass_slot};
    end
  end

  // Follow the output frames of the engine
  logic [7:0] out_count;
  logic       out_valid_held;
  logic       out_inverse_held;
  logic [3:0] out_tag_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_held <= 1'b0;
    end else if (out_frame_start) begin
      out_valid_held <= out_frame_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_count <= out_frame_start ? 8'd1 : out_count + 8'd1;
    if (out_frame_start) begin
      out_inverse_held <= out_frame_inverse;
      out_tag_held <= out_frame_tag;
    end
  end

  assign out_position = out_frame_start ? 8'd0 : out_count;
  assign out_tag = out_frame_start ? out_frame_tag : out_tag_held;
  assign out_forward = out_frame_start ? out_frame_valid && !out_frame_inverse : out_valid_held && !out_inverse_held;
  assign out_inverse = out_frame_start ? out_frame_valid && out_frame_inverse : out_valid_held && out_inverse_held;

endmodule
