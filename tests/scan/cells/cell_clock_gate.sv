// Clock gate for the cell models

module cell_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  logic enable_latched;

  // Hold the enable while the clock is high
  always_latch begin
    if (!clock) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clock = clock & enable_latched;

endmodule
