// FFT twiddle lookup

module fft_twiddle #(
  parameter int STAGE = 4
) (
  input  logic               clk,
  input  logic [7:0]         position,
  output logic signed [16:0] cosine,
  output logic signed [16:0] sine
);

  logic [7:0]         exponent;
  logic signed [16:0] rom_cosine;
  logic signed [16:0] rom_sine;

  // Form the exponent of W256 for the position
  always_ff @(posedge clk) begin
    if (STAGE == 4) begin
      exponent <= position[3:0] * {position[4], position[5], position[6], position[7]};
    end else if (STAGE == 3) begin
      exponent <= position[4] ? {1'b0, position[5], position[6], position[7], 4'd0} : 8'd0;
    end else begin
      exponent <= position[0] ? {1'b0, position[1], position[2], position[3], 4'd0} : 8'd0;
    end
  end

  twiddle_rom u_rom (
    .exponent (exponent),
    .cosine   (rom_cosine),
    .sine     (rom_sine)
  );

  always_ff @(posedge clk) begin
    cosine <= rom_cosine;
    sine <= rom_sine;
  end

endmodule
