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

  // Split q15 of cos(pi/4), 23170, into two constants of three signed digits each
  localparam logic signed [31:0] ROOT_HALF_HIGH = 32'sd22528;
  localparam logic signed [26:0] ROOT_HALF_LOW = 27'sd642;
  localparam logic signed [26:0] ROUND = 27'sd16384;

  logic signed [15:0] a;
  logic signed [15:0] b;
  logic [3:0]         select_re;
  logic [3:0]         select_im;

  assign a = in_data[15:0];
  assign b = in_data[31:16];

  // Pick the signed terms of each part as {use a, negate a, use b, negate b}
  always_comb begin
    case ({inverse, exponent})
      3'b0_01: begin
        select_re = 4'b10_10;
        select_im = 4'b11_10;
      end
      3'b1_01: begin
        select_re = 4'b10_11;
        select_im = 4'b10_10;
      end
      3'b0_10: begin
        select_re = 4'b00_10;
        select_im = 4'b11_00;
      end
      3'b1_10: begin
        select_re = 4'b00_11;
        select_im = 4'b10_00;
      end
      3'b0_11: begin
        select_re = 4'b11_10;
        select_im = 4'b11_11;
      end
      3'b1_11: begin
        select_re = 4'b11_11;
        select_im = 4'b10_11;
      end
      default: begin
        select_re = 4'b10_00;
        select_im = 4'b00_10;
      end
    endcase
  end

  // Add two selected terms, negating by inversion plus a carry
  function automatic logic signed [17:0] signed_pair(
    input logic signed [15:0] first,
    input logic signed [15:0] second,
    input logic [3:0]         select
  );
    logic signed [17:0] first_term;
    logic signed [17:0] second_term;
    first_term = select[3] ? 18'(first) ^ {18{select[2]}} : 18'sd0;
    second_term = select[1] ? 18'(second) ^ {18{select[0]}} : 18'sd0;
    return first_term + second_term + 18'(select[2]) + 18'(select[0]);
  endfunction

  logic signed [17:0] term_re;
  logic signed [17:0] term_im;
  logic               multiply;

  always_ff @(posedge clk) begin
    term_re <= signed_pair(a, b, select_re);
    term_im <= signed_pair(a, b, select_im);
    multiply <= exponent[0];
  end

  logic signed [31:0] high_re;
  logic signed [31:0] high_im;
  logic signed [26:0] low_re;
  logic signed [26:0] low_im;

  // Scale by both constants, or by 2^15 for the exact turns, and add the rounding constant
  always_ff @(posedge clk) begin
    high_re <= multiply ? term_re * ROOT_HALF_HIGH : 32'(term_re) <<< 15;
    high_im <= multiply ? term_im * ROOT_HALF_HIGH : 32'(term_im) <<< 15;
    low_re <= multiply ? term_re * ROOT_HALF_LOW + ROUND : ROUND;
    low_im <= multiply ? term_im * ROOT_HALF_LOW + ROUND : ROUND;
  end

  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;
  logic signed [16:0] rounded_re;
  logic signed [16:0] rounded_im;

  // Add the parts and saturate
  assign sum_re = high_re + 32'(low_re);
  assign sum_im = high_im + 32'(low_im);
  assign rounded_re = sum_re[31:15];
  assign rounded_im = sum_im[31:15];

  always_ff @(posedge clk) begin
    out_data <= {saturate16(20'(rounded_im)), saturate16(20'(rounded_re))};
  end

endmodule
