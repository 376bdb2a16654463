// Saturating profile add

module fold_saturate_add (
  input  logic [31:0] sum,
  input  logic [17:0] value,
  output logic [31:0] result,
  output logic        saturated
);

  logic [32:0] total;

  // Add at 33 bits
  assign total = {sum[31], sum} + {{15{value[17]}}, value};

  // Clamp when the sign bits disagree
  assign saturated = total[32] ^ total[31];
  assign result = saturated ? {total[32], {31{~total[32]}}} : total[31:0];

endmodule
