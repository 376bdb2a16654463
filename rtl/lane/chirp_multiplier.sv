// Chirp multiplier

module chirp_multiplier (
  input  logic        clk,
  input  logic [31:0] spectrum,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  output logic [31:0] product
);

  // Rounding half, less the sign extensions that the rows of two products leave out
  localparam logic [33:0] OFFSET = 34'h3_5556_4000;

  // Recode a chirp value into radix-4 digits of {negative, double, single}
  function automatic logic [7:0][2:0] booth_digits(input logic [15:0] chirp);
    logic [16:0]     bits;
    logic [7:0][2:0] digits;
    bits = {chirp, 1'b0};
    for (int j = 0; j < 8; j++) begin
      digits[j][2] = bits[2 * j + 2];
      digits[j][1] = (bits[2 * j + 2] & ~bits[2 * j + 1] & ~bits[2 * j])
                   | (~bits[2 * j + 2] & bits[2 * j + 1] & bits[2 * j]);
      digits[j][0] = bits[2 * j + 1] ^ bits[2 * j];
    end
    return digits;
  endfunction

  // Form the rows of a value times the digits, with each sign bit inverted in place of
  // the extension, which OFFSET takes back
  function automatic logic [7:0][33:0] partial_products(input logic [15:0] value, input logic [7:0][2:0] digits);
    logic [16:0]      multiple;
    logic [7:0][33:0] rows;
    for (int j = 0; j < 8; j++) begin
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

  // Reduce the eight rows of a product to two
  function automatic logic [1:0][33:0] reduce(input logic [7:0][33:0] rows);
    logic [1:0][33:0] low;
    logic [1:0][33:0] middle;
    logic [1:0][33:0] left;
    logic [1:0][33:0] right;
    logic [1:0][33:0] joined;
    low = compress(rows[0], rows[1], rows[2]);
    middle = compress(rows[3], rows[4], rows[5]);
    left = compress(low[0], low[1], middle[0]);
    right = compress(middle[1], rows[6], rows[7]);
    joined = compress(left[0], left[1], right[0]);
    return compress(joined[0], joined[1], right[1]);
  endfunction

  // Collect the ones that complete the negated rows of two products, which never carry
  function automatic logic [15:0] corrections(input logic [7:0][2:0] first, input logic [7:0][2:0] second);
    logic [15:0] result;
    for (int j = 0; j < 8; j++) begin
      result[2 * j] = first[j][2] ^ second[j][2];
      result[2 * j + 1] = first[j][2] & second[j][2];
    end
    return result;
  endfunction

  logic [15:0]     a;
  logic [15:0]     b;
  logic [7:0][2:0] cosine_digits;
  logic [7:0][2:0] sine_digits;
  logic [7:0][2:0] negated_digits;

  assign a = spectrum[15:0];
  assign b = spectrum[31:16];

  // Negate the sine digits for the real part, so that both parts add
  always_comb begin
    cosine_digits = booth_digits(cosine);
    sine_digits = booth_digits(sine);
    for (int j = 0; j < 8; j++) begin
      negated_digits[j] = {~sine_digits[j][2], sine_digits[j][1:0]};
    end
  end

  logic [1:0][33:0] ac_full;
  logic [1:0][33:0] bs_full;
  logic [1:0][33:0] as_full;
  logic [1:0][33:0] bc_full;

  assign ac_full = reduce(partial_products(a, cosine_digits));
  assign bs_full = reduce(partial_products(b, negated_digits));
  assign as_full = reduce(partial_products(a, sine_digits));
  assign bc_full = reduce(partial_products(b, cosine_digits));

  logic [30:0] ac_sum;
  logic [30:6] ac_carry;
  logic [30:0] bs_sum;
  logic [30:6] bs_carry;
  logic [30:0] as_sum;
  logic [30:6] as_carry;
  logic [30:0] bc_sum;
  logic [30:6] bc_carry;
  logic [15:0] real_corrections;
  logic [15:0] imag_corrections;

  // Register the reduced products, whose sums end at bit 30 and carries start at bit 6
  always_ff @(posedge clk) begin
    ac_sum <= ac_full[0][30:0];
    ac_carry <= ac_full[1][30:6];
    bs_sum <= bs_full[0][30:0];
    bs_carry <= bs_full[1][30:6];
    as_sum <= as_full[0][30:0];
    as_carry <= as_full[1][30:6];
    bc_sum <= bc_full[0][30:0];
    bc_carry <= bc_full[1][30:6];
    real_corrections <= corrections(cosine_digits, negated_digits);
    imag_corrections <= corrections(sine_digits, cosine_digits);
  end

  // Merge the two products of a part with their corrections and the offset
  function automatic logic [1:0][33:0] merge(input logic [30:0] first_sum, input logic [30:6] first_carry,
                                             input logic [30:0] second_sum, input logic [30:6] second_carry,
                                             input logic [15:0] correction);
    logic [1:0][33:0] upper;
    logic [1:0][33:0] lower;
    logic [1:0][33:0] joined;
    upper = compress(34'(first_sum), 34'({first_carry, 6'd0}), 34'(second_sum));
    lower = compress(34'({second_carry, 6'd0}), 34'(correction), OFFSET);
    joined = compress(upper[0], upper[1], lower[0]);
    return compress(joined[0], joined[1], lower[1]);
  endfunction

  logic [1:0][33:0] real_merged;
  logic [1:0][33:0] imag_merged;
  logic [31:0]      real_sum;
  logic [32:2]      real_carry;
  logic [31:0]      imag_sum;
  logic [32:2]      imag_carry;

  assign real_merged = merge(ac_sum, ac_carry, bs_sum, bs_carry, real_corrections);
  assign imag_merged = merge(as_sum, as_carry, bc_sum, bc_carry, imag_corrections);

  // Merge each part. The carries run from bit 2 to bit 32, and the offset keeps the
  // top two bits of the sums set.
  always_ff @(posedge clk) begin
    real_sum <= real_merged[0][31:0];
    real_carry <= real_merged[1][32:2];
    imag_sum <= imag_merged[0][31:0];
    imag_carry <= imag_merged[1][32:2];
  end

  logic [33:0]        real_total;
  logic [33:0]        imag_total;
  logic signed [18:0] real_rounded;
  logic signed [18:0] imag_rounded;

  // Add the rows and drop 15 bits
  assign real_total = {2'b11, real_sum} + {1'b0, real_carry, 2'd0};
  assign imag_total = {2'b11, imag_sum} + {1'b0, imag_carry, 2'd0};

  always_ff @(posedge clk) begin
    real_rounded <= real_total[33:15];
    imag_rounded <= imag_total[33:15];
  end

  // Saturate. The product is held inverted, and the flops' inverted outputs
  // drive the engine's input multiplexer directly.
  logic [31:0] inverted_product;

  always_ff @(posedge clk) begin
    inverted_product[15:0] <= ~saturate16(real_rounded);
    inverted_product[31:16] <= ~saturate16(imag_rounded);
  end

  assign product = ~inverted_product;

  function automatic logic [15:0] saturate16(logic signed [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end
    return value[18] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
