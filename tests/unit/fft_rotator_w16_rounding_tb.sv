// Sixteenth-turn rotator rounding testbench

module fft_rotator_w16_rounding_tb;

  localparam int LATENCY = 4;
  localparam int REPORT_LIMIT = 10;
  localparam logic [15:0] FIXED_PART = 16'h3039;

  logic             clk = 1'b0;
  logic [31:0]      in_data = '0;
  logic [2:0]       turn = '0;
  logic             inverse = 1'b0;
  logic [2:0]       data_turn = '0;
  logic [7:0]       exponent;
  logic [16:0]      rom_cosine;
  logic [16:0]      rom_sine;
  logic [1:0][16:0] cosine;
  logic [1:0][16:0] sine;
  logic [31:0]      general_data;
  logic [31:0]      constant_data;

  // Look up the twiddle for the general rotator, which takes it with the data
  assign exponent = {1'b0, data_turn, 4'd0};

  twiddle_rom u_rom (
    .exponent (exponent),
    .cosine   (rom_cosine),
    .sine     (rom_sine)
  );

  assign cosine = {2{rom_cosine}};
  assign sine = {2{rom_sine}};

  fft_rotator u_general (
    .clk      (clk),
    .in_data  ({2{in_data}}),
    .cosine   (cosine),
    .sine     (sine),
    .inverse  (inverse),
    .out_data (general_data)
  );

  fft_rotator_w16 dut (
    .clk      (clk),
    .in_data  (in_data),
    .turn     (turn),
    .inverse  (inverse),
    .out_data (constant_data)
  );

  always #5 clk = !clk;

  // Samples whose real part lies just below a rounding step. At the eighth turns the real part is
  // 23170 x / 2^15 rounded half up, and for these x the sum before rounding ends 16 / 2^15 or
  // less below the step. The first was found by the equivalence checker, and the other two
  // reached stage 7 of lane 1 in the top bench.
  typedef struct {
    string       source;
    logic [31:0] data;
    logic [2:0]  turn;
    logic        inverse;
    logic [15:0] real_part;
  } directed_t;

  directed_t directed [3] = '{
    '{"equivalence checker", 32'he470_2588, 3'd2, 1'b0, 16'h070c},
    '{"top bench, saturate", 32'hb609_ffff, 3'd6, 1'b1, 16'h344d},
    '{"top bench, fold", 32'h0298_ffd7, 3'd2, 1'b1, 16'hfe0d}
  };

  int          cycle = 0;
  int          compared = 0;
  int          errors = 0;
  int          mismatches = 0;
  int          directed_checked = 0;
  logic [16:0] expected_now = '0;
  logic [16:0] expected_pipe [LATENCY];

  // Carry the expected real part of a directed sample along with it
  always @(posedge clk) begin
    expected_pipe[0] <= expected_now;
    for (int stage = 1; stage < LATENCY; stage++) begin
      expected_pipe[stage] <= expected_pipe[stage - 1];
    end
  end

  // Compare both outputs once the pipelines are full, and directed samples with their value
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > LATENCY + 1) begin
      compared++;
      if (constant_data !== general_data) begin
        errors++;
        mismatches++;
        if (errors <= REPORT_LIMIT) begin
          $display("fft_rotator_w16_rounding_tb: cycle %0d: got %h, general rotator %h", cycle, constant_data,
                   general_data);
        end
      end
      if (expected_pipe[LATENCY - 1][16]) begin
        directed_checked++;
        if (constant_data[15:0] !== expected_pipe[LATENCY - 1][15:0]) begin
          errors++;
          $display("fft_rotator_w16_rounding_tb: cycle %0d: real part %h, expected %h", cycle, constant_data[15:0],
                   expected_pipe[LATENCY - 1][15:0]);
        end
      end
    end
  end

  // Drive one sample with its direction, and the turn of the next sample one cycle ahead of it
  task automatic drive(input logic [31:0] data, input logic [2:0] next_turn, input logic sample_inverse,
                       input logic [16:0] expected);
    @(negedge clk);
    in_data = data;
    data_turn = turn;
    turn = next_turn;
    inverse = sample_inverse;
    expected_now = expected;
  endtask

  logic [31:0] held_data = '0;
  logic        held_inverse = 1'b0;
  logic [16:0] held_expected = '0;

  // Rotate one sample by its own turn. The sample is held for one call, so that its turn
  // can go one cycle ahead of it.
  task automatic rotate(input logic [31:0] data, input logic [2:0] sample_turn, input logic sample_inverse,
                        input logic [16:0] expected = '0);
    drive(held_data, sample_turn, held_inverse, held_expected);
    held_data = data;
    held_inverse = sample_inverse;
    held_expected = expected;
  endtask

  initial begin
    // Send the directed samples, each between two exact turns
    $display("fft_rotator_w16_rounding_tb: %0d directed samples", $size(directed));
    foreach (directed[i]) begin
      $display("fft_rotator_w16_rounding_tb: %h at turn %0d, %s: %s", directed[i].data, directed[i].turn,
               directed[i].inverse ? "inverse" : "forward", directed[i].source);
      rotate('0, 3'd0, 1'b0);
      rotate(directed[i].data, directed[i].turn, directed[i].inverse, {1'b1, directed[i].real_part});
      rotate('0, 3'd0, 1'b0);
    end

    // Sweep each part through all its values with the other held, at every turn and in both
    // directions. Every turn's constant is odd or twice an odd number, so each sweep lands on
    // every rounding fraction the turn can give.
    for (int swept = 0; swept < 2; swept++) begin
      $display("fft_rotator_w16_rounding_tb: part %s swept, all turns and directions", swept ? "b" : "a");
      for (int direction = 0; direction < 2; direction++) begin
        for (int step = 0; step < 8; step++) begin
          for (int value = 0; value < 65536; value++) begin
            rotate(swept ? {16'(value), FIXED_PART} : {FIXED_PART, 16'(value)}, 3'(step), 1'(direction));
          end
        end
      end
    end
    for (int count = 0; count < LATENCY + 2; count++) begin
      rotate('0, 3'd0, 1'b0);
    end

    $display("fft_rotator_w16_rounding_tb: %0d of %0d outputs equal to the general rotator, %0d directed samples checked",
             compared - mismatches, compared, directed_checked);
    $display("fft_rotator_w16_rounding_tb: %0d errors", errors);
    if (errors == 0 && directed_checked == $size(directed) && compared > 2 * 2 * 8 * 65536) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
