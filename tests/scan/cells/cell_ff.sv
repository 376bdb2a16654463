// Flip-flop state for the cell models

module cell_ff (
  input  logic clock,
  input  logic next,
  input  logic clear,
  input  logic preset,
  output logic state
);

  always_ff @(posedge clock or posedge clear or posedge preset) begin
    if (clear) begin
      state <= 1'b0;
    end else if (preset) begin
      state <= 1'b1;
    end else begin
      state <= next;
    end
  end

endmodule
