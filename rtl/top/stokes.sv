// Stokes parameters

module stokes (
  input  logic               clk,
  input  logic        [31:0] sample_data,
  output logic signed [17:0] stokes_i,
  output logic signed [17:0] stokes_q,
  output logic signed [17:0] stokes_u,
  output logic signed [17:0] stokes_v
);

  logic signed [7:0] x_re;
  logic signed [7:0] x_im;
  logic signed [7:0] y_re;
  logic signed [7:0] y_im;

  logic signed [15:0] x_re_square;
  logic signed [15:0] x_im_square;
  logic signed [15:0] y_re_square;
  logic signed [15:0] y_im_square;
  logic signed [15:0] re_re;
  logic signed [15:0] im_im;
  logic signed [15:0] re_im;
  logic signed [15:0] im_re;

  logic signed [17:0] x_power;
  logic signed [17:0] y_power;
  logic signed [17:0] cross_real;
  logic signed [17:0] cross_imag;

  assign x_re = sample_data[7:0];
  assign x_im = sample_data[15:8];
  assign y_re = sample_data[23:16];
  assign y_im = sample_data[31:24];

  // Register the eight products
  always_ff @(posedge clk) begin
    x_re_square <= x_re * x_re;
    x_im_square <= x_im * x_im;
    y_re_square <= y_re * y_re;
    y_im_square <= y_im * y_im;
    re_re <= x_re * y_re;
    im_im <= x_im * y_im;
    re_im <= x_re * y_im;
    im_re <= x_im * y_re;
  end

  // Sum the products
  assign x_power = 18'(x_re_square) + 18'(x_im_square);
  assign y_power = 18'(y_re_square) + 18'(y_im_square);
  assign cross_real = 18'(re_re) + 18'(im_im);
  assign cross_imag = 18'(re_im) - 18'(im_re);

  // Register the four parameters
  always_ff @(posedge clk) begin
    stokes_i <= x_power + y_power;
    stokes_q <= x_power - y_power;
    stokes_u <= cross_real <<< 1;
    stokes_v <= cross_imag <<< 1;
  end

endmodule
