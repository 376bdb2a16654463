// Chirp seed and fold offset memory

module seed_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        config_valid,
  input  logic [11:0] config_address,
  input  logic [31:0] config_data,
  input  logic        read_request,
  input  logic [8:0]  read_channel,
  output logic [47:0] seed_d1,
  output logic [39:0] seed_d2,
  output logic [23:0] seed_d3,
  output logic [15:0] seed_offset,
  output logic        offset_valid
);

  // Decode seed beats
  logic       beat_valid;
  logic [1:0] beat;
  logic [8:0] beat_channel;

  assign beat_valid = config_valid && config_address[11];
  assign beat = config_address[1:0];
  assign beat_channel = config_address[10:2];

  // Follow the beat order of one channel
  logic       collecting;
  logic [1:0] next_beat;
  logic [8:0] collect_channel;
  logic       in_order;
  logic       write_now;

  assign in_order = beat == 2'd0 || (collecting && beat == next_beat && beat_channel == collect_channel);
  assign write_now = beat_valid && beat == 2'd3 && in_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      next_beat <= 2'd0;
    end else if (beat_valid) begin
      collecting <= in_order && beat != 2'd3;
      next_beat <= beat + 2'd1;
    end
  end

  // Collect the four beats, each register group clocked only by its own beat
  logic [3:0]       beat_enable;
  logic [3:0]       beat_clock;
  logic [3:0][31:0] beat_data;

  for (genvar w = 0; w < 4; w++) begin : g_beat
    assign beat_enable[w] = beat_valid && beat == 2'(w);

    cdd_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (beat_clock[w])
    );

    logic [31:0] data;

    // Store the beat inverted. The flop's inverted output then drives the macro.
    always_ff @(posedge beat_clock[w]) begin
      data <= ~config_data;
    end

    assign beat_data[w] = ~data;
  end

  always_ff @(posedge beat_clock[0]) begin
    collect_channel <= beat_channel;
  end

  // Drive the macros, writes first. A read loses at most one cycle, because the
  // beats of one word take four cycles.
  logic       read_pending;
  logic       read_now;
  logic [1:0] macro_enable;
  logic       macro_write;
  logic [7:0] macro_address;

  assign read_now = (read_request || read_pending) && !write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      macro_enable <= 2'b00;
      macro_write <= 1'b0;
    end else begin
      read_pending <= (read_request || read_pending) && write_now;
      if (write_now) begin
        macro_enable <= beat_channel[8] ? 2'b10 : 2'b01;
        macro_write <= 1'b1;
      end else if (read_now) begin
        macro_enable <= read_channel[8] ? 2'b10 : 2'b01;
        macro_write <= 1'b0;
      end else begin
        macro_enable <= 2'b00;
        macro_write <= 1'b0;
      end
    end
  end

  // Store the address inverted, for the flops' inverted outputs to drive the macros
  always_ff @(posedge clk) begin
    macro_address <= ~(write_now ? beat_channel[7:0] : read_channel[7:0]);
  end

  logic [1:0][127:0] macro_read;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_256x128 u_seed (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (macro_enable[m]),
      .write      (macro_write),
      .address    (~macro_address),
      .write_data (beat_data),
      .read_data  (macro_read[m])
    );
  end

  // Track the read to its data
  logic read_issued;
  logic read_returned;
  logic issued_macro;
  logic returned_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      offset_valid <= 1'b0;
    end else begin
      read_issued <= read_now;
      read_returned <= read_issued;
      offset_valid <= read_returned;
    end
  end

  always_ff @(posedge clk) begin
    issued_macro <= read_channel[8];
    returned_macro <= issued_macro;
  end

  // Hold the word for both inverse passes of the block
  logic         hold_clock;
  logic [127:0] hold;

  cdd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_returned),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold <= macro_read[returned_macro];
  end

  assign seed_offset = hold[15:0];
  assign seed_d3 = hold[39:16];
  assign seed_d2 = hold[79:40];
  assign seed_d1 = hold[127:80];

endmodule
