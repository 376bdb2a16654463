// FFT twiddle rotator

module fft_rotator
  import fft_pkg::*;
(
  input  logic               clk,
  input  logic [31:0]        in_data,
  input  logic signed [16:0] cosine,
  input  logic signed [16:0] sine,
  input  logic               inverse,
  output logic [31:0]        out_data
);

  localparam logic signed [33:0] ROUND = 34'sd16384;

  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [4:0]  cosine_high;
  logic signed [6:0]  cosine_middle;
  logic signed [6:0]  cosine_low;
  logic signed [4:0]  sine_high;
  logic signed [6:0]  sine_middle;
  logic signed [6:0]  sine_low;

  // Slice the twiddles into a signed upper and two unsigned lower parts
  assign a = in_data[15:0];
  assign b = in_data[31:16];
  assign cosine_high = cosine[16:12];
  assign cosine_middle = {1'b0, cosine[11:6]};
  assign cosine_low = {1'b0, cosine[5:0]};
  assign sine_high = sine[16:12];
  assign sine_middle = {1'b0, sine[11:6]};
  assign sine_low = {1'b0, sine[5:0]};

  logic signed [20:0] ac_high;
  logic signed [22:0] ac_middle;
  logic signed [22:0] ac_low;
  logic signed [20:0] bs_high;
  logic signed [22:0] bs_middle;
  logic signed [22:0] bs_low;
  logic signed [20:0] bc_high;
  logic signed [22:0] bc_middle;
  logic signed [22:0] bc_low;
  logic signed [20:0] as_high;
  logic signed [22:0] as_middle;
  logic signed [22:0] as_low;
  logic               product_inverse;

  // Form the partial products
  always_ff @(posedge clk) begin
    ac_high <= a * cosine_high;
    ac_middle <= a * cosine_middle;
    ac_low <= a * cosine_low;
    bs_high <= b * sine_high;
    bs_middle <= b * sine_middle;
    bs_low <= b * sine_low;
    bc_high <= b * cosine_high;
    bc_middle <= b * cosine_middle;
    bc_low <= b * cosine_low;
    as_high <= a * sine_high;
    as_middle <= a * sine_middle;
    as_low <= a * sine_low;
    product_inverse <= inverse;
  end

  logic signed [32:0] ac_sum;
  logic signed [32:0] bs_sum;
  logic signed [32:0] bc_sum;
  logic signed [32:0] as_sum;
  logic               sum_inverse;

  // Add the slices of each product
  always_ff @(posedge clk) begin
    ac_sum <= (33'(ac_high) <<< 12) + (33'(ac_middle) <<< 6) + 33'(ac_low);
    bs_sum <= (33'(bs_high) <<< 12) + (33'(bs_middle) <<< 6) + 33'(bs_low);
    bc_sum <= (33'(bc_high) <<< 12) + (33'(bc_middle) <<< 6) + 33'(bc_low);
    as_sum <= (33'(as_high) <<< 12) + (33'(as_middle) <<< 6) + 33'(as_low);
    sum_inverse <= product_inverse;
  end

  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;

  // Combine the products for the direction, round and saturate
  assign sum_re = sum_inverse ? 34'(ac_sum) - 34'(bs_sum) + ROUND : 34'(ac_sum) + 34'(bs_sum) + ROUND;
  assign sum_im = sum_inverse ? 34'(bc_sum) + 34'(as_sum) + ROUND : 34'(bc_sum) - 34'(as_sum) + ROUND;
  assign rounded_re = sum_re[33:15];
  assign rounded_im = sum_im[33:15];

  always_ff @(posedge clk) begin
    out_data <= {saturate16(20'(rounded_im)), saturate16(20'(rounded_re))};
  end

endmodule
