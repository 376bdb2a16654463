// FFT eighth-turn rotator

module fft_rotator_w8
  import fft_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] in_data,
  input  logic [1:0]  exponent,
  input  logic        inverse,
  output logic [31:0] out_data
);

  // Rounding half, less the sign extension that the scaled rows leave out,
  // for q15 of cos(pi/4), 23170, and for 2^15 at the exact turns
  localparam logic [31:0] OFFSET_MULTIPLY = 32'h4AFC_4000;
  localparam logic [31:0] OFFSET_EXACT = 32'h0000_4000;

  logic signed [15:0] a;
  logic signed [15:0] b;
  logic [3:0]         select_re;
  logic [3:0]         select_im;
  logic               multiply;

  assign a = in_data[15:0];
  assign b = in_data[31:16];

  // Pick the signed terms of each part as {use a, negate a, use b, negate b}.
  // The exponent and the direction come one cycle ahead of the data, so that the choice is registered.
  always_ff @(posedge clk) begin
    case ({inverse, exponent})
      3'b0_01: begin
        select_re <= 4'b10_10;
        select_im <= 4'b11_10;
      end
      3'b1_01: begin
        select_re <= 4'b10_11;
        select_im <= 4'b10_10;
      end
      3'b0_10: begin
        select_re <= 4'b00_10;
        select_im <= 4'b11_00;
      end
      3'b1_10: begin
        select_re <= 4'b00_11;
        select_im <= 4'b10_00;
      end
      3'b0_11: begin
        select_re <= 4'b11_10;
        select_im <= 4'b11_11;
      end
      3'b1_11: begin
        select_re <= 4'b11_11;
        select_im <= 4'b10_11;
      end
      default: begin
        select_re <= 4'b10_00;
        select_im <= 4'b00_10;
      end
    endcase
    multiply <= exponent[0];
  end

  // Add two selected terms, negating by inversion plus a carry. The carry of the
  // second term is left out here and added with the offset after scaling.
  function automatic logic signed [17:0] signed_pair(
    input logic signed [15:0] first,
    input logic signed [15:0] second,
    input logic [3:0]         select
  );
    logic signed [17:0] first_term;
    logic signed [17:0] second_term;
    first_term = select[3] ? 18'(first) ^ {18{select[2]}} : 18'sd0;
    second_term = select[1] ? 18'(second) ^ {18{select[0]}} : 18'sd0;
    return first_term + second_term + 18'(select[2]);
  endfunction

  logic signed [17:0] term_re;
  logic signed [17:0] term_im;
  logic               carry_re;
  logic               carry_im;
  logic               term_multiply;

  always_ff @(posedge clk) begin
    term_re <= signed_pair(a, b, select_re);
    term_im <= signed_pair(a, b, select_im);
    carry_re <= select_re[0];
    carry_im <= select_im[0];
    term_multiply <= multiply;
  end

  // Add three rows into a sum and a carry row
  function automatic logic [1:0][31:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // Scale a term into two rows. The multiplier 23170 is 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1,
  // and the term enters with its sign bit inverted.
  function automatic logic [1:0][31:0] scale(input logic [17:0] term, input logic scaled);
    logic [31:0]      value;
    logic [1:0][31:0] high;
    logic [1:0][31:0] low;
    logic [1:0][31:0] joined;
    value = 32'({~term[17], term[16:0]});
    high = compress(value << 14, value << 12, value << 11);
    low = compress(value << 9, value << 7, value << 1);
    joined = compress(high[0], high[1], low[0]);
    if (scaled) begin
      return compress(joined[0], joined[1], low[1]);
    end
    return {32'd0, value << 15};
  endfunction

  // Form the offset with the left-out carry times the multiplier
  function automatic logic [31:0] offset(input logic carry, input logic scaled);
    if (scaled) begin
      return OFFSET_MULTIPLY + (carry ? 32'd23170 : 32'd0);
    end
    return OFFSET_EXACT + (carry ? 32'd32768 : 32'd0);
  endfunction

  logic [1:0][31:0] scaled_re;
  logic [1:0][31:0] scaled_im;
  logic [31:1]      sum_re;
  logic [31:9]      carry_row_re;
  logic             offset_carry_re;
  logic [31:1]      sum_im;
  logic [31:9]      carry_row_im;
  logic             offset_carry_im;
  logic             offset_multiply;

  assign scaled_re = scale(term_re, term_multiply);
  assign scaled_im = scale(term_im, term_multiply);

  // Register the rows, whose sums start at bit 1 and carries at bit 9
  always_ff @(posedge clk) begin
    sum_re <= scaled_re[0][31:1];
    carry_row_re <= scaled_re[1][31:9];
    offset_carry_re <= carry_re;
    sum_im <= scaled_im[0][31:1];
    carry_row_im <= scaled_im[1][31:9];
    offset_carry_im <= carry_im;
    offset_multiply <= term_multiply;
  end

  logic [31:0]        total_re;
  logic [31:0]        total_im;
  logic signed [16:0] rounded_re;
  logic signed [16:0] rounded_im;

  // Add the rows and the offset, and drop 15 bits
  assign total_re = {sum_re, 1'b0} + {carry_row_re, 9'd0} + offset(offset_carry_re, offset_multiply);
  assign total_im = {sum_im, 1'b0} + {carry_row_im, 9'd0} + offset(offset_carry_im, offset_multiply);

  always_ff @(posedge clk) begin
    rounded_re <= total_re[31:15];
    rounded_im <= total_im[31:15];
  end

  // Saturate
  always_ff @(posedge clk) begin
    out_data <= {saturate16(20'(rounded_im)), saturate16(20'(rounded_re))};
  end

endmodule
