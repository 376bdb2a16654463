// FFT engine unit testbench

module fft_engine_tb;

  localparam int POINTS = 256;
  localparam int MAX_FRAMES = 64;
  localparam int FLUSH_FRAMES = 3;
  localparam int REPORT_LIMIT = 10;

  // Control words hold {valid, inverse, scale[3:0], tag[3:0]} and follow a frame count
  logic [15:0] control_words [MAX_FRAMES + 1];
  logic [31:0] input_words [MAX_FRAMES * POINTS];
  logic [31:0] expected_words [MAX_FRAMES * POINTS];

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        frame_start = 1'b0;
  logic        frame_valid;
  logic        frame_inverse;
  logic [3:0]  frame_scale;
  logic [3:0]  frame_tag;
  logic [31:0] in_sample;
  logic        out_frame_start;
  logic        out_frame_valid;
  logic        out_frame_inverse;
  logic [3:0]  out_frame_tag;
  logic [31:0] out_sample;

  fft_engine dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .frame_start       (frame_start),
    .frame_valid       (frame_valid),
    .frame_inverse     (frame_inverse),
    .frame_scale       (frame_scale),
    .frame_tag         (frame_tag),
    .in_sample         (in_sample),
    .out_frame_start   (out_frame_start),
    .out_frame_valid   (out_frame_valid),
    .out_frame_inverse (out_frame_inverse),
    .out_frame_tag     (out_frame_tag),
    .out_sample        (out_sample)
  );

  always #5 clk = !clk;

  int    frame_count;
  int    errors = 0;
  int    cycle = 0;
  int    start_cycle [MAX_FRAMES + FLUSH_FRAMES + 1];
  int    input_frame = 0;
  string vectors;

  // Count cycles and note when each frame enters
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && frame_start) begin
      start_cycle[input_frame] = cycle;
      input_frame++;
    end
  end

  // Load the vectors and check that they are complete
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/fft";
    end
    $readmemh({vectors, "/control.hex"}, control_words);
    $readmemh({vectors, "/input.hex"}, input_words);
    $readmemh({vectors, "/expected.hex"}, expected_words);
    frame_count = 0;
    if (^control_words[0] === 1'bx || control_words[0] == 16'd0 || control_words[0] > 16'(MAX_FRAMES)) begin
      $display("fft_engine_tb: no usable frame count in %s/control.hex", vectors);
      errors++;
    end else begin
      frame_count = int'(control_words[0]);
      $display("fft_engine_tb: %0d frames from %s, latency %0d cycles", frame_count, vectors, dut.LATENCY);
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      for (int position = 0; position < POINTS && frame_count > 0; position++) begin
        if (^input_words[frame * POINTS + position] === 1'bx || ^expected_words[frame * POINTS + position] === 1'bx) begin
          $display("fft_engine_tb: vector files end before frame %0d position %0d", frame, position);
          errors++;
          frame_count = 0;
        end
      end
    end
  end

  // Drive frames back to back after a gap, then bubbles until the last output is out
  initial begin
    logic [15:0] control;

    frame_valid = 1'bx;
    frame_inverse = 1'bx;
    frame_scale = 4'bx;
    frame_tag = 4'bx;
    in_sample = 32'bx;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (37) @(negedge clk);
    for (int frame = 0; frame < frame_count + FLUSH_FRAMES; frame++) begin
      control = (frame < frame_count) ? control_words[frame + 1] : 16'h0000;
      for (int position = 0; position < POINTS; position++) begin
        frame_start = position == 0;
        frame_valid = (position == 0) ? control[9] : 1'bx;
        frame_inverse = (position == 0) ? control[8] : 1'bx;
        frame_scale = (position == 0) ? control[7:4] : 4'bx;
        frame_tag = (position == 0) ? control[3:0] : 4'bx;
        in_sample = control[9] ? input_words[frame * POINTS + position] : 32'bx;
        @(negedge clk);
      end
    end
    frame_start = 1'b1;
    frame_valid = 1'b0;
    @(negedge clk);
    frame_start = 1'b0;
    repeat (4) @(negedge clk);
    finish_run();
  end

  int          output_frame = -1;
  int          output_position = POINTS;
  logic [15:0] output_control;
  int          frame_errors;
  int          latency = -1;

  // Check every output frame against its input frame
  always @(posedge clk) begin
    if (rst_n && out_frame_start) begin
      output_frame++;
      output_position = 0;
      frame_errors = 0;
      output_control = (output_frame < frame_count) ? control_words[output_frame + 1] : 16'h0000;
      if (latency < 0) begin
        latency = cycle - start_cycle[output_frame];
      end
      if (cycle - start_cycle[output_frame] != latency || latency != dut.LATENCY) begin
        $display("fft_engine_tb: frame %0d leaves after %0d cycles, expected %0d", output_frame, cycle - start_cycle[output_frame], dut.LATENCY);
        errors++;
      end
      if (out_frame_valid !== output_control[9] || (out_frame_valid && (out_frame_inverse !== output_control[8] || out_frame_tag !== output_control[3:0]))) begin
        $display("fft_engine_tb: frame %0d has valid %b inverse %b tag %h, expected %b %b %h", output_frame, out_frame_valid, out_frame_inverse, out_frame_tag, output_control[9], output_control[8], output_control[3:0]);
        errors++;
      end
    end
    if (rst_n && output_position < POINTS) begin
      if (output_control[9] && out_sample !== expected_words[output_frame * POINTS + output_position]) begin
        if (errors < REPORT_LIMIT) begin
          $display("fft_engine_tb: frame %0d position %0d: got %h, expected %h", output_frame, output_position, out_sample, expected_words[output_frame * POINTS + output_position]);
        end
        errors++;
        frame_errors++;
      end
      if (output_position == POINTS - 1 && output_frame < frame_count) begin
        if (!output_control[9]) begin
          $display("fft_engine_tb: frame %0d bubble passed", output_frame);
        end else begin
          $display("fft_engine_tb: frame %0d %s scale %h tag %h: %0d of %0d samples match", output_frame, output_control[8] ? "inverse" : "forward", output_control[7:4], output_control[3:0], POINTS - frame_errors, POINTS);
        end
      end
      output_position++;
    end
  end

  // Stop if the engine never delivers
  initial begin
    #((MAX_FRAMES + FLUSH_FRAMES + 8) * POINTS * 10);
    $display("fft_engine_tb: timeout after %0d cycles", cycle);
    errors++;
    finish_run();
  end

  task automatic finish_run();
    if (output_frame + 1 < frame_count) begin
      $display("fft_engine_tb: only %0d of %0d frames came out", output_frame + 1, frame_count);
      errors++;
    end
    if (errors == 0 && frame_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("fft_engine_tb: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
