// FFT twiddle rotator

module fft_rotator
  import fft_pkg::*;
(
  input  logic             clk,
  input  logic [1:0][31:0] in_data,
  input  logic [1:0][16:0] cosine,
  input  logic [1:0][16:0] sine,
  input  logic             inverse,
  output logic [31:0]      out_data
);

  // Rounding half, less the sign extensions that the rows of two products leave out
  localparam logic [33:0] OFFSET = 34'h1_5556_4000;

  // Recode a twiddle into radix-4 digits of {negative, double, single}
  function automatic logic [8:0][2:0] booth_digits(input logic [16:0] twiddle);
    logic [18:0]     bits;
    logic [8:0][2:0] digits;
    bits = {twiddle[16], twiddle, 1'b0};
    for (int j = 0; j < 9; j++) begin
      digits[j][2] = bits[2 * j + 2];
      digits[j][1] = (bits[2 * j + 2] & ~bits[2 * j + 1] & ~bits[2 * j])
                   | (~bits[2 * j + 2] & bits[2 * j + 1] & bits[2 * j]);
      digits[j][0] = bits[2 * j + 1] ^ bits[2 * j];
    end
    return digits;
  endfunction

  // Form the rows of a value times the digits, with each sign bit inverted in place of
  // the extension, which OFFSET takes back
  function automatic logic [8:0][33:0] partial_products(input logic [15:0] value, input logic [8:0][2:0] digits);
    logic [16:0]      multiple;
    logic [8:0][33:0] rows;
    for (int j = 0; j < 9; j++) begin
      multiple = digits[j][0] ? {value[15], value} : (digits[j][1] ? {value, 1'b0} : 17'd0);
      multiple = multiple ^ {17{digits[j][2]}};
      rows[j] = 34'({~multiple[16], multiple[15:0]}) << (2 * j);
    end
    return rows;
  endfunction

  // Add three rows into a sum and a carry row
  function automatic logic [1:0][33:0] compress(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // Reduce the nine rows of a product to two
  function automatic logic [1:0][33:0] reduce(input logic [8:0][33:0] rows);
    logic [1:0][33:0] low;
    logic [1:0][33:0] middle;
    logic [1:0][33:0] high;
    logic [1:0][33:0] left;
    logic [1:0][33:0] right;
    logic [1:0][33:0] joined;
    low = compress(rows[0], rows[1], rows[2]);
    middle = compress(rows[3], rows[4], rows[5]);
    high = compress(rows[6], rows[7], rows[8]);
    left = compress(low[0], low[1], middle[0]);
    right = compress(middle[1], high[0], high[1]);
    joined = compress(left[0], left[1], right[0]);
    return compress(joined[0], joined[1], right[1]);
  endfunction

  // Collect the ones that complete the negated rows of two products, which never carry
  function automatic logic [17:0] corrections(input logic [8:0][2:0] first, input logic [8:0][2:0] second);
    logic [17:0] result;
    for (int j = 0; j < 9; j++) begin
      result[2 * j] = first[j][2] ^ second[j][2];
      result[2 * j + 1] = first[j][2] & second[j][2];
    end
    return result;
  endfunction

  logic [15:0]     a_re;
  logic [15:0]     b_re;
  logic [15:0]     a_im;
  logic [15:0]     b_im;
  logic [8:0][2:0] cosine_re;
  logic [8:0][2:0] cosine_im;
  logic [8:0][2:0] sine_re;
  logic [8:0][2:0] sine_im;

  // Take each part's copies of the operands
  assign a_re = in_data[0][15:0];
  assign b_re = in_data[0][31:16];
  assign a_im = in_data[1][15:0];
  assign b_im = in_data[1][31:16];

  // Turn the sine for the direction, and negate it for the imaginary part, so that both parts add
  always_comb begin
    cosine_re = booth_digits(cosine[0]);
    cosine_im = booth_digits(cosine[1]);
    sine_re = booth_digits(sine[0]);
    sine_im = booth_digits(sine[1]);
    for (int j = 0; j < 9; j++) begin
      sine_re[j][2] = sine_re[j][2] ^ inverse;
      sine_im[j][2] = !(sine_im[j][2] ^ inverse);
    end
  end

  logic [1:0][33:0] ac_full;
  logic [1:0][33:0] bs_full;
  logic [1:0][33:0] bc_full;
  logic [1:0][33:0] as_full;

  assign ac_full = reduce(partial_products(a_re, cosine_re));
  assign bs_full = reduce(partial_products(b_re, sine_re));
  assign bc_full = reduce(partial_products(b_im, cosine_im));
  assign as_full = reduce(partial_products(a_im, sine_im));

  logic [32:0] ac_sum;
  logic [32:6] ac_carry;
  logic [32:0] bs_sum;
  logic [32:6] bs_carry;
  logic [32:0] bc_sum;
  logic [32:6] bc_carry;
  logic [32:0] as_sum;
  logic [32:6] as_carry;
  logic [17:0] re_corrections;
  logic [17:0] im_corrections;

  // Register the reduced products, whose sums end at bit 32 and carries start at bit 6
  always_ff @(posedge clk) begin
    ac_sum <= ac_full[0][32:0];
    ac_carry <= ac_full[1][32:6];
    bs_sum <= bs_full[0][32:0];
    bs_carry <= bs_full[1][32:6];
    bc_sum <= bc_full[0][32:0];
    bc_carry <= bc_full[1][32:6];
    as_sum <= as_full[0][32:0];
    as_carry <= as_full[1][32:6];
    re_corrections <= corrections(cosine_re, sine_re);
    im_corrections <= corrections(cosine_im, sine_im);
  end

  // Merge the two products of a part with their corrections and the offset
  function automatic logic [1:0][33:0] merge(input logic [32:0] first_sum, input logic [32:6] first_carry,
                                             input logic [32:0] second_sum, input logic [32:6] second_carry,
                                             input logic [17:0] correction);
    logic [1:0][33:0] upper;
    logic [1:0][33:0] lower;
    logic [1:0][33:0] joined;
    upper = compress(34'(first_sum), 34'({first_carry, 6'd0}), 34'(second_sum));
    lower = compress(34'({second_carry, 6'd0}), 34'(correction), OFFSET);
    joined = compress(upper[0], upper[1], lower[0]);
    return compress(joined[0], joined[1], lower[1]);
  endfunction

  logic [1:0][33:0] re_merged;
  logic [1:0][33:0] im_merged;
  logic [33:0]      re_sum;
  logic [33:2]      re_carry;
  logic [33:0]      im_sum;
  logic [33:2]      im_carry;

  assign re_merged = merge(ac_sum, ac_carry, bs_sum, bs_carry, re_corrections);
  assign im_merged = merge(bc_sum, bc_carry, as_sum, as_carry, im_corrections);

  // Merge each part, whose carries start at bit 2
  always_ff @(posedge clk) begin
    re_sum <= re_merged[0];
    re_carry <= re_merged[1][33:2];
    im_sum <= im_merged[0];
    im_carry <= im_merged[1][33:2];
  end

  logic [33:0]        total_re;
  logic [33:0]        total_im;
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;

  // Add the rows and drop 15 bits
  assign total_re = re_sum + {re_carry, 2'd0};
  assign total_im = im_sum + {im_carry, 2'd0};

  always_ff @(posedge clk) begin
    rounded_re <= total_re[33:15];
    rounded_im <= total_im[33:15];
  end

  // Saturate
  always_ff @(posedge clk) begin
    out_data <= {saturate16(20'(rounded_im)), saturate16(20'(rounded_re))};
  end

endmodule
