// FFT feedback line in flip-flops

module fft_delay_line #(
  parameter int DEPTH = 1
) (
  input  logic        clk,
  input  logic [31:0] write_value,
  output logic [31:0] read_value
);

  logic [31:0] taps [DEPTH];

  // Invert the sample at every tap. The kit's flops give only an inverted
  // output, which then feeds the next tap directly, with no inverter between.
  always_ff @(posedge clk) begin
    taps[0] <= ~write_value;
    for (int i = 1; i < DEPTH; i++) begin
      taps[i] <= ~taps[i - 1];
    end
  end

  assign read_value = (DEPTH % 2 == 0) ? taps[DEPTH - 1] : ~taps[DEPTH - 1];

endmodule
