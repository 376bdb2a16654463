// Reset bypass mux

module cdd_reset_mux (
  input  logic test_mode,
  input  logic test_reset_n,
  input  logic reset_n,
  output logic reset_n_out
);

  logic test_mode_n;

  // Build the mux from fixed cells
  // A mux left to synthesis came out as a hazard-free OA222 whose consensus
  // term joins the raw reset to the output in functional mode. Here the raw
  // reset reaches the output only through a gate that test_mode opens.
  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (test_reset_n),
    .B1 (test_mode_n),
    .B2 (reset_n),
    .Y  (reset_n_out)
  );

endmodule
