// Latch state for the cell models

module cell_latch (
  input  logic enable,
  input  logic data,
  input  logic clear,
  input  logic preset,
  output logic state
);

  always_latch begin
    if (clear) begin
      state = 1'b0;
    end else if (preset) begin
      state = 1'b1;
    end else if (enable) begin
      state = data;
    end
  end

endmodule
