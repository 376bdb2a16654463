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

  assign x_re = sample_data[7:0];
  assign x_im = sample_data[15:8];
  assign y_re = sample_data[23:16];
  assign y_im = sample_data[31:24];

  // Multiply by the signed upper and the unsigned lower nibble of the second factor
  function automatic logic signed [11:0] upper_product(input logic signed [7:0] first, input logic signed [7:0] second);
    return first * signed'(second[7:4]);
  endfunction

  function automatic logic signed [11:0] lower_product(input logic signed [7:0] first, input logic signed [7:0] second);
    return first * signed'({1'b0, second[3:0]});
  endfunction

  logic signed [1:0][11:0] x_re_square_part;
  logic signed [1:0][11:0] x_im_square_part;
  logic signed [1:0][11:0] y_re_square_part;
  logic signed [1:0][11:0] y_im_square_part;
  logic signed [1:0][11:0] re_re_part;
  logic signed [1:0][11:0] im_im_part;
  logic signed [1:0][11:0] re_im_part;
  logic signed [1:0][11:0] im_re_part;

  // Register the halves of the eight products
  always_ff @(posedge clk) begin
    x_re_square_part <= {upper_product(x_re, x_re), lower_product(x_re, x_re)};
    x_im_square_part <= {upper_product(x_im, x_im), lower_product(x_im, x_im)};
    y_re_square_part <= {upper_product(y_re, y_re), lower_product(y_re, y_re)};
    y_im_square_part <= {upper_product(y_im, y_im), lower_product(y_im, y_im)};
    re_re_part <= {upper_product(x_re, y_re), lower_product(x_re, y_re)};
    im_im_part <= {upper_product(x_im, y_im), lower_product(x_im, y_im)};
    re_im_part <= {upper_product(x_re, y_im), lower_product(x_re, y_im)};
    im_re_part <= {upper_product(x_im, y_re), lower_product(x_im, y_re)};
  end

  // Join the halves of a product
  function automatic logic signed [17:0] join_parts(input logic signed [1:0][11:0] parts);
    return (18'(signed'(parts[1])) <<< 4) + 18'(signed'(parts[0]));
  endfunction

  logic signed [17:0] x_power;
  logic signed [17:0] y_power;
  logic signed [17:0] cross_real;
  logic signed [17:0] cross_imag;

  // Register the sums of the products
  always_ff @(posedge clk) begin
    x_power <= join_parts(x_re_square_part) + join_parts(x_im_square_part);
    y_power <= join_parts(y_re_square_part) + join_parts(y_im_square_part);
    cross_real <= join_parts(re_re_part) + join_parts(im_im_part);
    cross_imag <= join_parts(re_im_part) - join_parts(im_re_part);
  end

  // Register the four parameters
  always_ff @(posedge clk) begin
    stokes_i <= x_power + y_power;
    stokes_q <= x_power - y_power;
    stokes_u <= cross_real <<< 1;
    stokes_v <= cross_imag <<< 1;
  end

endmodule
