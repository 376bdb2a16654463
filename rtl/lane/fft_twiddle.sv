// FFT twiddle lookup

module fft_twiddle (
  input  logic             clk,
  input  logic [7:0]       position,
  output logic [1:0][16:0] cosine,
  output logic [1:0][16:0] sine
);

  logic [7:0]         held_position;
  logic [7:0]         exponent;
  logic signed [16:0] rom_cosine;
  logic signed [16:0] rom_sine;

  // Form the exponent of W256 for the position in two cycles, registering the position before
  // the product of its halves
  always_ff @(posedge clk) begin
    held_position <= position;
    exponent <= held_position[3:0] * {held_position[4], held_position[5], held_position[6], held_position[7]};
  end

  twiddle_rom u_rom (
    .exponent (exponent),
    .cosine   (rom_cosine),
    .sine     (rom_sine)
  );

  // Register one copy of each twiddle for each part of the rotation, which halves the load on each
  always_ff @(posedge clk) begin
    cosine <= {2{rom_cosine}};
    sine <= {2{rom_sine}};
  end

endmodule
