// FFT sixteenth-turn rotator

module fft_rotator_w16
  import fft_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] in_data,
  input  logic [2:0]  turn,
  input  logic        inverse,
  output logic [31:0] out_data
);

  // Rounding half, less the sign extension that the rows leave out, for each kind of turn
  localparam logic [31:0] OFFSET_SIXTEENTH = 32'h925D_5A05;
  localparam logic [31:0] OFFSET_EIGHTH = 32'h7FFE_6580;
  localparam logic [31:0] OFFSET_EXACT = 32'hC000_4000;

  logic signed [15:0] a;
  logic signed [15:0] b;
  logic [2:0]         forward_re;
  logic [2:0]         forward_im;
  logic               data_sixteenth;
  logic               data_eighth;

  assign a = in_data[15:0];
  assign b = in_data[31:16];

  // Pick the terms of each part in the forward direction as {swap, negate major, negate minor}.
  // The major term is a, or b when swapped, and takes the larger of the twiddle's two magnitudes.
  // The turn comes one cycle ahead of the data, so that the choice is registered.
  always_ff @(posedge clk) begin
    case (turn)
      3'd1, 3'd2: {forward_re, forward_im} <= {3'b000, 3'b101};
      3'd3, 3'd4: {forward_re, forward_im} <= {3'b100, 3'b010};
      3'd5: {forward_re, forward_im} <= {3'b101, 3'b011};
      3'd6: {forward_re, forward_im} <= {3'b010, 3'b011};
      3'd7: {forward_re, forward_im} <= {3'b010, 3'b111};
      default: {forward_re, forward_im} <= {3'b000, 3'b100};
    endcase
    data_sixteenth <= turn[0];
    data_eighth <= turn[1] & !turn[0];
  end

  logic [2:0] select_re;
  logic [2:0] select_im;

  // Turn the direction by negating the term in b of the real part and the term in a of the
  // imaginary part. At the exact turns this may negate an unused minor term.
  assign select_re = {forward_re[2], forward_re[1:0] ^ {inverse & forward_re[2], inverse & !forward_re[2]}};
  assign select_im = {forward_im[2], forward_im[1:0] ^ {inverse & !forward_im[2], inverse & forward_im[2]}};

  logic [15:0] major_re;
  logic [15:0] minor_re;
  logic [1:0]  negate_re;
  logic [15:0] major_im;
  logic [15:0] minor_im;
  logic [1:0]  negate_im;
  logic        sixteenth;
  logic        eighth;

  // Register the terms, negated by inversion, and the kind of turn. The carries that complete the
  // negations are added with the offset, as multiples of the constants.
  always_ff @(posedge clk) begin
    major_re <= (select_re[2] ? b : a) ^ {16{select_re[1]}};
    minor_re <= (select_re[2] ? a : b) ^ {16{select_re[0]}};
    negate_re <= select_re[1:0];
    major_im <= (select_im[2] ? b : a) ^ {16{select_im[1]}};
    minor_im <= (select_im[2] ? a : b) ^ {16{select_im[0]}};
    negate_im <= select_im[1:0];
    sixteenth <= data_sixteenth;
    eighth <= data_eighth;
  end

  // Add three rows into a sum and a carry row
  function automatic logic [1:0][31:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // Place a term at a shift, or leave the row empty
  function automatic logic [31:0] row(input logic [15:0] term, input int shift, input logic used);
    return used ? 32'(term) << shift : 32'd0;
  endfunction

  // Form the rows of both products of a part and reduce them, with the offset, to two.
  // The signed digits of the constants are
  //   30273 = 2^15 - 2^11 - 2^9 + 2^6 + 2^0 and 12539 = 2^14 - 2^12 + 2^8 - 2^2 - 2^0,
  //   23170 = 2^15 - 2^13 - 2^10 - 2^8 - 2^7 + 2^1 for the major term,
  //   23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1 for the minor term,
  // and 2^15 for the major term alone at the exact turns. Each term enters with its sign bit
  // inverted, and a negative digit takes the term's complement.
  function automatic logic [1:0][31:0] multiply(
    input logic [15:0] major,
    input logic [15:0] minor,
    input logic        sixteenth,
    input logic        eighth,
    input logic [31:0] constant
  );
    logic [15:0]           major_up;
    logic [15:0]           major_down;
    logic [15:0]           minor_up;
    logic [15:0]           minor_down;
    logic [11:0][31:0]     rows;
    logic [3:0][1:0][31:0] first;
    logic [2:0][1:0][31:0] second;
    logic [1:0][1:0][31:0] third;
    logic [1:0][31:0]      fourth;
    major_up = {~major[15], major[14:0]};
    major_down = ~major_up;
    minor_up = {~minor[15], minor[14:0]};
    minor_down = ~minor_up;

    rows[0] = row(major_up, 15, 1'b1);
    rows[1] = row(major_down, 11, sixteenth) | row(major_down, 13, eighth);
    rows[2] = row(major_down, 9, sixteenth) | row(major_down, 10, eighth);
    rows[3] = row(major_up, 6, sixteenth) | row(major_down, 8, eighth);
    rows[4] = row(major_up, 0, sixteenth) | row(major_down, 7, eighth);
    rows[5] = row(major_up, 1, eighth);
    rows[6] = row(minor_up, 14, sixteenth | eighth);
    rows[7] = row(minor_down, 12, sixteenth) | row(minor_up, 12, eighth);
    rows[8] = row(minor_up, 8, sixteenth) | row(minor_up, 11, eighth);
    rows[9] = row(minor_down, 2, sixteenth) | row(minor_up, 9, eighth);
    rows[10] = row(minor_down, 0, sixteenth) | row(minor_up, 7, eighth);
    rows[11] = row(minor_up, 1, eighth);

    for (int j = 0; j < 4; j++) begin
      first[j] = compress(rows[3 * j], rows[3 * j + 1], rows[3 * j + 2]);
    end
    second[0] = compress(first[0][0], first[0][1], first[1][0]);
    second[1] = compress(first[1][1], first[2][0], first[2][1]);
    second[2] = compress(first[3][0], first[3][1], constant);
    third[0] = compress(second[0][0], second[0][1], second[1][0]);
    third[1] = compress(second[1][1], second[2][0], second[2][1]);
    fourth = compress(third[0][0], third[0][1], third[1][0]);
    return compress(fourth[0], fourth[1], third[1][1]);
  endfunction

  // Form the offset of a part with the carries left out of the negated terms
  function automatic logic [31:0] offset(input logic sixteenth, input logic eighth, input logic [1:0] negate);
    if (sixteenth) begin
      return OFFSET_SIXTEENTH + (negate[1] ? 32'd30273 : 32'd0) + (negate[0] ? 32'd12539 : 32'd0);
    end
    if (eighth) begin
      return OFFSET_EIGHTH + (negate[1] ? 32'd23170 : 32'd0) + (negate[0] ? 32'd23170 : 32'd0);
    end
    return OFFSET_EXACT + (negate[1] ? 32'd32768 : 32'd0);
  endfunction

  logic [1:0][31:0] reduced_re;
  logic [1:0][31:0] reduced_im;
  logic [15:0]      low_re;
  logic [15:0]      low_im;

  assign reduced_re = multiply(major_re, minor_re, sixteenth, eighth, offset(sixteenth, eighth, negate_re));
  assign reduced_im = multiply(major_im, minor_im, sixteenth, eighth, offset(sixteenth, eighth, negate_im));

  // Add the 15 bits that rounding drops, and keep only their carry
  assign low_re = 16'(reduced_re[0][14:0]) + 16'(reduced_re[1][14:0]);
  assign low_im = 16'(reduced_im[0][14:0]) + 16'(reduced_im[1][14:0]);

  logic [16:0] sum_re;
  logic [16:0] carry_row_re;
  logic        low_carry_re;
  logic [16:0] sum_im;
  logic [16:0] carry_row_im;
  logic        low_carry_im;

  always_ff @(posedge clk) begin
    sum_re <= reduced_re[0][31:15];
    carry_row_re <= reduced_re[1][31:15];
    low_carry_re <= low_re[15];
    sum_im <= reduced_im[0][31:15];
    carry_row_im <= reduced_im[1][31:15];
    low_carry_im <= low_im[15];
  end

  logic signed [16:0] rounded_re;
  logic signed [16:0] rounded_im;

  // Add the rows with the carry from below
  always_ff @(posedge clk) begin
    rounded_re <= sum_re + carry_row_re + 17'(low_carry_re);
    rounded_im <= sum_im + carry_row_im + 17'(low_carry_im);
  end

  // Saturate
  always_ff @(posedge clk) begin
    out_data <= {saturate16(20'(rounded_im)), saturate16(20'(rounded_re))};
  end

endmodule
