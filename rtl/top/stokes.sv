// Stokes parameters

module stokes (
  input  logic               clk,
  input  logic        [31:0] sample_data,
  output logic signed [17:0] stokes_i,
  output logic signed [17:0] stokes_q,
  output logic signed [17:0] stokes_u,
  output logic signed [17:0] stokes_v
);

  logic        [31:0] sample_delayed;
  logic        [31:0] sample_late;
  logic        [15:0] x_power;
  logic        [15:0] y_power;
  logic signed [7:0]  x_re;
  logic signed [7:0]  x_im;
  logic signed [7:0]  y_re;
  logic signed [7:0]  y_im;
  logic        [16:0] total;
  logic signed [16:0] difference;
  logic signed [16:0] cross_real;
  logic signed [16:0] cross_imag;

  function automatic logic [14:0] square(input logic signed [7:0] value);
    return 15'(value * value);
  endfunction

  // Delay the sample by two cycles
  // The sample is the narrowest word to hold, so the products wait for the last stage.
  always_ff @(posedge clk) begin
    sample_delayed <= sample_data;
    sample_late <= sample_delayed;
  end

  // Square one stage early
  // This keeps the squares off the late sample, whose bits already feed two products each.
  always_ff @(posedge clk) begin
    x_power <= 16'(square(sample_delayed[7:0])) + 16'(square(sample_delayed[15:8]));
    y_power <= 16'(square(sample_delayed[23:16])) + 16'(square(sample_delayed[31:24]));
  end

  assign x_re = sample_late[7:0];
  assign x_im = sample_late[15:8];
  assign y_re = sample_late[23:16];
  assign y_im = sample_late[31:24];

  // Form the parameters at their exact widths
  always_ff @(posedge clk) begin
    total <= 17'(x_power) + 17'(y_power);
    difference <= signed'(17'(x_power)) - signed'(17'(y_power));
    cross_real <= 17'(x_re * y_re) + 17'(x_im * y_im);
    cross_imag <= 17'(x_re * y_im) - 17'(x_im * y_re);
  end

  // Extend to the port width
  // I is never negative, and U and V are even, so these bits are constants.
  assign stokes_i = {1'b0, total};
  assign stokes_q = 18'(difference);
  assign stokes_u = {cross_real, 1'b0};
  assign stokes_v = {cross_imag, 1'b0};

endmodule
