// FFT feedback line in flip-flops

module fft_delay_line #(
  parameter int DEPTH = 1
) (
  input  logic        clk,
  input  logic [31:0] write_value,
  output logic [31:0] read_value
);

  logic [31:0] taps [DEPTH];

  always_ff @(posedge clk) begin
    taps[0] <= write_value;
    for (int i = 1; i < DEPTH; i++) begin
      taps[i] <= taps[i - 1];
    end
  end

  assign read_value = taps[DEPTH - 1];

endmodule
