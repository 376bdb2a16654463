// Sixteenth-turn rotator unit testbench

module fft_rotator_w16_tb;

  localparam int LATENCY = 4;
  localparam int RANDOM_CYCLES = 200000;
  localparam int REPORT_LIMIT = 10;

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

  logic [15:0] corners [12] = '{16'h8000, 16'h8001, 16'hc000, 16'hffff, 16'h0000, 16'h0001,
                                16'h3fff, 16'h4000, 16'h7ffe, 16'h7fff, 16'h5a82, 16'ha57e};
  int          cycle = 0;
  int          compared = 0;
  int          errors = 0;

  // Compare the two outputs once the pipelines are full
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > LATENCY + 1) begin
      compared++;
      if (constant_data !== general_data) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("fft_rotator_w16_tb: cycle %0d: got %h, general rotator %h", cycle, constant_data, general_data);
        end
      end
    end
  end

  // Drive one sample with its direction, and the turn of the next sample one cycle ahead of it
  task automatic drive(input logic [31:0] data, input logic [2:0] next_turn, input logic sample_inverse);
    @(negedge clk);
    in_data = data;
    data_turn = turn;
    turn = next_turn;
    inverse = sample_inverse;
  endtask

  initial begin
    // Step every pair of corner values through every turn in both directions
    $display("fft_rotator_w16_tb: corner values, all turns and directions");
    for (int direction = 0; direction < 2; direction++) begin
      for (int step = 0; step < 8; step++) begin
        for (int first = 0; first < 12; first++) begin
          for (int second = 0; second < 12; second++) begin
            drive({corners[second], corners[first]}, 3'(step), 1'(direction));
          end
        end
      end
    end

    // Add random samples, with the turn and direction changing at every sample
    $display("fft_rotator_w16_tb: %0d random samples", RANDOM_CYCLES);
    for (int count = 0; count < RANDOM_CYCLES; count++) begin
      drive($urandom, 3'($urandom), 1'($urandom));
    end
    for (int count = 0; count < LATENCY + 2; count++) begin
      drive('0, '0, 1'b0);
    end

    $display("fft_rotator_w16_tb: %0d of %0d outputs equal to the general rotator", compared - errors, compared);
    if (errors == 0 && compared > RANDOM_CYCLES) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
