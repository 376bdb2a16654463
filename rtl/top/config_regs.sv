// Configuration registers

module config_regs (
  input  logic              hclk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:2]        read_address,
  output logic              read_used,
  output logic [1:0]        read_kind,
  output logic [31:0]       read_data,

  input  logic              write_valid,
  input  logic [7:2]        write_address,
  input  logic [31:0]       write_data,

  input  logic              core_in_reset,
  input  logic              seed_clear,
  output logic              seed_complete,

  output logic [3:0]        lane_enable,
  output logic [31:0]       start_span,
  output logic [9:0]        channels,
  output logic [7:0]        segment_blocks,
  output logic [15:0]       integration_spans,
  output logic [7:0]        fft_scale,
  output logic [3:0]        requant_shift,
  output logic [3:0][47:0]  fold_phase,
  output logic [3:0][47:0]  fold_frequency,
  output logic [8:0]        seed_channel,
  output logic [3:0]        seed_mask,
  output logic [127:0]      seed_data
);

  // Word addresses
  localparam logic [7:2] ADDRESS_ID                = 6'h00;
  localparam logic [7:2] ADDRESS_ENABLE            = 6'h01;
  localparam logic [7:2] ADDRESS_COMMAND           = 6'h02;
  localparam logic [7:2] ADDRESS_START_SPAN        = 6'h03;
  localparam logic [7:2] ADDRESS_CHANNELS          = 6'h04;
  localparam logic [7:2] ADDRESS_SEGMENT_BLOCKS    = 6'h05;
  localparam logic [7:2] ADDRESS_INTEGRATION_SPANS = 6'h06;
  localparam logic [7:2] ADDRESS_FFT_SCALE         = 6'h07;
  localparam logic [7:2] ADDRESS_REQUANT_SHIFT     = 6'h08;
  localparam logic [7:2] ADDRESS_SEED_TARGET       = 6'h20;
  localparam logic [7:2] ADDRESS_SEED_DATA         = 6'h21;
  localparam logic [7:2] ADDRESS_SEED_WRITE        = 6'h25;
  localparam logic [7:2] ADDRESS_STATUS            = 6'h26;
  localparam logic [7:2] ADDRESS_CORE_STATE        = 6'h27;

  localparam logic [31:0] ID_VALUE = 32'hCDD0_0100;

  // Register kinds
  localparam logic [1:0] KIND_FABRIC  = 2'd0;
  localparam logic [1:0] KIND_COMMAND = 2'd1;
  localparam logic [1:0] KIND_SEED    = 2'd2;
  localparam logic [1:0] KIND_STATUS  = 2'd3;

  logic [3:0]  enable_next;
  logic [31:0] start_span_next;
  logic [9:0]  channels_next;
  logic [7:0]  segment_blocks_next;
  logic [15:0] integration_spans_next;
  logic [7:0]  fft_scale_next;
  logic [3:0]  requant_shift_next;
  logic [8:0]  seed_channel_next;
  logic [3:0]  seed_mask_next;
  logic [31:0] fold_next [16];
  logic [31:0] seed_next [4];
  logic [3:0]  seed_written;

  logic        start_span_clock;

  logic [63:0] write_hit;

  // Decode this cycle's write, so that a read right behind a write sees it
  assign write_hit = write_valid ? (64'h1 << write_address) : 64'h0;

  assign enable_next = write_hit[ADDRESS_ENABLE] ? write_data[3:0] : lane_enable;
  assign start_span_next = write_hit[ADDRESS_START_SPAN] ? write_data : start_span;
  assign channels_next = write_hit[ADDRESS_CHANNELS] ? write_data[9:0] : channels;
  assign segment_blocks_next = write_hit[ADDRESS_SEGMENT_BLOCKS] ? write_data[7:0] : segment_blocks;
  assign integration_spans_next = write_hit[ADDRESS_INTEGRATION_SPANS] ? write_data[15:0] : integration_spans;
  assign fft_scale_next = write_hit[ADDRESS_FFT_SCALE] ? write_data[7:0] : fft_scale;
  assign requant_shift_next = write_hit[ADDRESS_REQUANT_SHIFT] ? write_data[3:0] : requant_shift;
  assign seed_channel_next = write_hit[ADDRESS_SEED_TARGET] ? write_data[8:0] : seed_channel;
  assign seed_mask_next = write_hit[ADDRESS_SEED_TARGET] ? write_data[19:16] : seed_mask;

  // Narrow registers
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      lane_enable <= 4'h0;
      channels <= 10'h200;
      segment_blocks <= 8'h01;
      integration_spans <= 16'h0001;
      fft_scale <= 8'hFF;
      requant_shift <= 4'h0;
      seed_channel <= 9'h000;
      seed_mask <= 4'h0;
    end else begin
      lane_enable <= enable_next;
      channels <= channels_next;
      segment_blocks <= segment_blocks_next;
      integration_spans <= integration_spans_next;
      fft_scale <= fft_scale_next;
      requant_shift <= requant_shift_next;
      seed_channel <= seed_channel_next;
      seed_mask <= seed_mask_next;
    end
  end

  // Start span
  cdd_clock_gate u_start_span_gate (
    .clk         (hclk),
    .enable      (write_hit[ADDRESS_START_SPAN] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_span_clock)
  );

  always_ff @(posedge start_span_clock) begin
    if (!rst_n) begin
      start_span <= 32'h0;
    end else begin
      start_span <= write_data;
    end
  end

  // Fold words, four per beam: phase low and high, frequency low and high
  for (genvar word = 0; word < 16; word++) begin : g_fold
    localparam logic [7:2] ADDRESS = 6'h10 + 6'(word);
    localparam int WIDTH = (word % 2 == 1) ? 16 : 32;

    logic             word_clock;
    logic [WIDTH-1:0] value;

    cdd_clock_gate u_gate (
      .clk         (hclk),
      .enable      (write_hit[ADDRESS] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data[WIDTH-1:0];
      end
    end

    assign fold_next[word] = 32'(write_hit[ADDRESS] ? write_data[WIDTH-1:0] : value);
  end

  for (genvar beam = 0; beam < 4; beam++) begin : g_beam
    assign fold_phase[beam] = {g_fold[4 * beam + 1].value, g_fold[4 * beam].value};
    assign fold_frequency[beam] = {g_fold[4 * beam + 3].value, g_fold[4 * beam + 2].value};
  end

  // Seed data words
  for (genvar word = 0; word < 4; word++) begin : g_seed
    localparam logic [7:2] ADDRESS = ADDRESS_SEED_DATA + 6'(word);

    logic        word_clock;
    logic [31:0] value;
    logic        written;

    cdd_clock_gate u_gate (
      .clk         (hclk),
      .enable      (write_hit[ADDRESS] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (!rst_n) begin
        value <= 32'h0;
      end else begin
        value <= write_data;
      end
    end

    // Track words written since the last seed write
    always_ff @(posedge hclk) begin
      if (!rst_n) begin
        written <= 1'b0;
      end else if (write_hit[ADDRESS]) begin
        written <= 1'b1;
      end else if (seed_clear) begin
        written <= 1'b0;
      end
    end

    assign seed_next[word] = write_hit[ADDRESS] ? write_data : value;
    assign seed_data[32 * word +: 32] = value;
    assign seed_written[word] = written;
  end

  assign seed_complete = &seed_written;

  // Decode and read
  always_comb begin
    read_used = 1'b1;
    read_kind = KIND_FABRIC;
    read_data = 32'h0;
    case (read_address)
      ADDRESS_ID:                read_data = ID_VALUE;
      ADDRESS_ENABLE:            read_data = {28'h0, enable_next};
      ADDRESS_COMMAND:           read_kind = KIND_COMMAND;
      ADDRESS_START_SPAN:        read_data = start_span_next;
      ADDRESS_CHANNELS:          read_data = {22'h0, channels_next};
      ADDRESS_SEGMENT_BLOCKS:    read_data = {24'h0, segment_blocks_next};
      ADDRESS_INTEGRATION_SPANS: read_data = {16'h0, integration_spans_next};
      ADDRESS_FFT_SCALE:         read_data = {24'h0, fft_scale_next};
      ADDRESS_REQUANT_SHIFT:     read_data = {28'h0, requant_shift_next};
      ADDRESS_SEED_TARGET:       read_data = {12'h0, seed_mask_next, 7'h0, seed_channel_next};
      ADDRESS_SEED_DATA:         read_data = seed_next[0];
      ADDRESS_SEED_DATA + 6'd1:  read_data = seed_next[1];
      ADDRESS_SEED_DATA + 6'd2:  read_data = seed_next[2];
      ADDRESS_SEED_DATA + 6'd3:  read_data = seed_next[3];
      ADDRESS_SEED_WRITE:        read_kind = KIND_SEED;
      ADDRESS_STATUS:            read_kind = KIND_STATUS;
      ADDRESS_CORE_STATE:        read_data = {31'h0, core_in_reset};
      default: begin
        if (read_address[7:6] == 2'b01) begin
          read_data = fold_next[read_address[5:2]];
        end else begin
          read_used = 1'b0;
        end
      end
    endcase
  end

endmodule
