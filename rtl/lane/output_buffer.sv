// Output buffer and result port

module output_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            fft_inverse,
  input  logic [3:0]      fft_tag,
  input  logic [7:0]      fft_position,
  input  logic [31:0]     fft_sample,
  input  logic [1:0][3:0] set_shift,
  input  logic            slot_start,
  input  logic [1:0]      slot_index,
  input  logic [8:0]      start_channel,
  input  logic [7:0]      start_block,
  input  logic            start_config,
  input  logic            start_span_last,
  input  logic            start_integration_last,
  input  logic            offset_write,
  input  logic [1:0]      offset_slot,
  input  logic [15:0]     offset_value,
  output logic [3:0]      slot_free,
  output logic [31:0]     result_data,
  output logic [8:0]      result_channel,
  output logic [7:0]      result_block,
  output logic [7:0]      result_index,
  output logic [15:0]     result_offset,
  output logic            result_config,
  output logic            result_span_last,
  output logic            result_integration_last,
  output logic            result_valid,
  input  logic            result_ready,
  output logic            sent,
  output logic            sent_config
);

  // Remove the alternating sign at 17 bits. Times below 64 are never stored.
  logic               negate_valid;
  logic [1:0]         negate_lane;
  logic [5:0]         negate_word;
  logic               negate_pol;
  logic [1:0]         negate_slot;
  logic [3:0]         negate_shift;
  logic signed [16:0] negate_real;
  logic signed [16:0] negate_imag;
  logic signed [16:0] sample_real;
  logic signed [16:0] sample_imag;

  assign sample_real = 17'(signed'(fft_sample[15:0]));
  assign sample_imag = 17'(signed'(fft_sample[31:16]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      negate_valid <= 1'b0;
    end else begin
      negate_valid <= fft_inverse && fft_position[1:0] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    negate_lane <= fft_position[1:0];
    negate_word <= fft_position[7:2];
    negate_pol <= fft_tag[2];
    negate_slot <= fft_tag[1:0];
    negate_shift <= set_shift[fft_tag[3]];
    negate_real <= fft_position[7] ? -sample_real : sample_real;
    negate_imag <= fft_position[7] ? -sample_imag : sample_imag;
  end

  // Shift right by r - 1, keeping one more bit for the rounding half
  logic               shift_valid;
  logic [1:0]         shift_lane;
  logic [5:0]         shift_word;
  logic               shift_pol;
  logic [1:0]         shift_slot;
  logic signed [17:0] shift_real;
  logic signed [17:0] shift_imag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= negate_valid;
    end
  end

  always_ff @(posedge clk) begin
    shift_lane <= negate_lane;
    shift_word <= negate_word;
    shift_pol <= negate_pol;
    shift_slot <= negate_slot;
    shift_real <= signed'({negate_real, 1'b0}) >>> negate_shift;
    shift_imag <= signed'({negate_imag, 1'b0}) >>> negate_shift;
  end

  // Round half up and saturate to 8 bits
  logic        round_valid;
  logic [1:0]  round_lane;
  logic [5:0]  round_word;
  logic        round_pol;
  logic [1:0]  round_slot;
  logic [15:0] round_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    round_lane <= shift_lane;
    round_word <= shift_word;
    round_pol <= shift_pol;
    round_slot <= shift_slot;
    round_sample <= {round8(shift_imag), round8(shift_real)};
  end

  function automatic logic [7:0] round8(logic signed [17:0] value);
    logic signed [16:0] rounded;
    rounded = 17'((value + 18'sd1) >>> 1);
    if (rounded[16:7] == 10'h000 || rounded[16:7] == 10'h3ff) begin
      return rounded[7:0];
    end
    return rounded[16] ? 8'h80 : 8'h7f;
  endfunction

  // Pack times w + 64, w + 128 and w + 192 into one word, written with the last of them
  logic        write_now;
  logic [15:0] hold_middle;
  logic [15:0] hold_high;
  logic [5:0]  write_word;

  assign write_now = round_valid && round_lane == 2'd3;

  always_ff @(posedge clk) begin
    if (round_valid && round_lane == 2'd1) begin
      hold_high <= round_sample;
    end
    if (round_valid && round_lane == 2'd2) begin
      hold_middle <= round_sample;
    end
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_word[i] = round_word[5 - i];
    end
  end

  // Read X and Y of one sample in time order, with room for it in the skid buffer
  logic [3:0] slot_ready;
  logic [1:0] read_slot;
  logic [7:0] read_index;
  logic       read_go;
  logic       read_issued;
  logic       read_returned;
  logic [1:0] occupancy;
  logic       entry_valid;
  logic       spare_valid;

  assign occupancy = 2'(entry_valid) + 2'(spare_valid);
  assign read_go = slot_ready[read_slot] && !write_now
                && 3'(occupancy) + 3'(read_issued) + 3'(read_returned) < 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 2'd0;
      read_index <= 8'd0;
    end else if (read_go) begin
      if (read_index == 8'd191) begin
        read_index <= 8'd0;
        read_slot <= read_slot + 2'd1;
      end else begin
        read_index <= read_index + 8'd1;
      end
    end
  end

  // Drive the macros, writes first
  logic [1:0]  macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [47:0] macro_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 2'b00;
      macro_write <= 1'b0;
    end else begin
      macro_write <= write_now;
      if (write_now) begin
        macro_enable <= round_pol ? 2'b10 : 2'b01;
      end else begin
        macro_enable <= {2{read_go}};
      end
    end
  end

  // Store address and data inverted, for the flops' inverted outputs to drive the macros
  always_ff @(posedge clk) begin
    macro_address <= ~(write_now ? {round_slot, write_word} : {read_slot, read_index[5:0]});
    macro_data <= ~{round_sample, hold_high, hold_middle};
  end

  logic [1:0][63:0] macro_read;

  for (genvar p = 0; p < 2; p++) begin : g_macro
    sram_256x64 u_output (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (macro_enable[p]),
      .write      (macro_write),
      .address    (~macro_address),
      .write_data ({~macro_data, 16'h0000}),
      .read_data  (macro_read[p])
    );
  end

  // Track the read to its data
  logic [1:0] issued_slot;
  logic [1:0] returned_slot;
  logic [7:0] issued_index;
  logic [7:0] returned_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued <= read_go;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_slot <= read_slot;
    returned_slot <= issued_slot;
    issued_index <= read_index;
    returned_index <= issued_index;
  end

  // Track ring slot states
  logic block_read;

  assign block_read = read_returned && returned_index == 8'd191;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ready <= 4'b0000;
      slot_free <= 4'b1111;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (write_now && round_pol && round_word == 6'd63 && round_slot == 2'(s)) begin
          slot_ready[s] <= 1'b1;
        end else if (read_go && read_index == 8'd191 && read_slot == 2'(s)) begin
          slot_ready[s] <= 1'b0;
        end
        if (slot_start && slot_index == 2'(s)) begin
          slot_free[s] <= 1'b0;
        end else if (block_read && returned_slot == 2'(s)) begin
          slot_free[s] <= 1'b1;
        end
      end
    end
  end

  // Keep block tags per ring slot
  logic [3:0][8:0]  tag_channel;
  logic [3:0][7:0]  tag_block;
  logic [3:0]       tag_config;
  logic [3:0]       tag_span_last;
  logic [3:0]       tag_integration_last;
  logic [3:0][15:0] tag_offset;
  logic [3:0]       tag_clock;
  logic [3:0]       offset_clock;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    cdd_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (slot_start && slot_index == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (tag_clock[s])
    );

    logic [8:0]  channel;
    logic [7:0]  block;
    logic        config_index;
    logic        span_last;
    logic        integration_last;
    logic [15:0] offset;

    always_ff @(posedge tag_clock[s]) begin
      channel <= start_channel;
      block <= start_block;
      config_index <= start_config;
      span_last <= start_span_last;
      integration_last <= start_integration_last;
    end

    cdd_clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (offset_write && offset_slot == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (offset_clock[s])
    );

    always_ff @(posedge offset_clock[s]) begin
      offset <= offset_value;
    end

    assign tag_channel[s] = channel;
    assign tag_block[s] = block;
    assign tag_config[s] = config_index;
    assign tag_span_last[s] = span_last;
    assign tag_integration_last[s] = integration_last;
    assign tag_offset[s] = offset;
  end

  // Assemble the returning sample
  logic [1:0]  lane;
  logic [31:0] push_data;
  logic        push_last;
  logic [8:0]  push_channel;
  logic [7:0]  push_block;
  logic [15:0] push_offset;
  logic        push_config;
  logic        push_span_last;
  logic        push_integration_last;

  assign lane = returned_index[7:6] + 2'd1;
  assign push_data = {macro_read[1][16 * lane +: 16], macro_read[0][16 * lane +: 16]};
  assign push_last = returned_index == 8'd191;
  assign push_channel = tag_channel[returned_slot];
  assign push_block = tag_block[returned_slot];
  assign push_offset = tag_offset[returned_slot];
  assign push_config = tag_config[returned_slot];
  assign push_span_last = tag_span_last[returned_slot] && push_last;
  assign push_integration_last = tag_integration_last[returned_slot] && push_last;

  // Two-entry skid buffer, the only logic that result_ready steers
  logic        pop;
  logic        entry_load;
  logic        spare_load;
  logic [31:0] spare_data;
  logic [8:0]  spare_channel;
  logic [7:0]  spare_block;
  logic [7:0]  spare_index;
  logic [15:0] spare_offset;
  logic        spare_config;
  logic        spare_span_last;
  logic        spare_integration_last;

  assign pop = entry_valid && result_ready;
  assign entry_load = !entry_valid || pop;
  assign spare_load = read_returned && (spare_valid || !entry_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (entry_load) begin
        entry_valid <= spare_valid || read_returned;
      end
      spare_valid <= spare_load || (spare_valid && !entry_load);
    end
  end

  // Keep the spare data inverted, which the result register reads from the flops' inverted outputs
  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_data <= ~push_data;
      spare_channel <= push_channel;
      spare_block <= push_block;
      spare_index <= returned_index;
      spare_offset <= push_offset;
      spare_config <= push_config;
      spare_span_last <= push_span_last;
      spare_integration_last <= push_integration_last;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_load) begin
      result_data <= spare_valid ? ~spare_data : push_data;
      result_channel <= spare_valid ? spare_channel : push_channel;
      result_block <= spare_valid ? spare_block : push_block;
      result_index <= spare_valid ? spare_index : returned_index;
      result_offset <= spare_valid ? spare_offset : push_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_config <= 1'b0;
      result_span_last <= 1'b0;
      result_integration_last <= 1'b0;
    end else if (entry_load) begin
      result_config <= spare_valid ? spare_config : push_config;
      result_span_last <= spare_valid ? spare_span_last : push_span_last;
      result_integration_last <= spare_valid ? spare_integration_last : push_integration_last;
    end
  end

  assign result_valid = entry_valid;

  // Report each sample that left, for the apply status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
      sent_config <= 1'b0;
    end else begin
      sent <= pop;
      sent_config <= result_config;
    end
  end

  // Check after the first reset, since the state before it is arbitrary
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      skid_has_room: assert (!(read_returned && spare_valid && !entry_load));
    end
  end

endmodule
