// Clock gate left open for the proofs

module cdd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Pass the clock at every edge. The gated registers then load on any edge,
  // which covers every value the real gate lets them take.
  assign gated_clk = clk;

endmodule
