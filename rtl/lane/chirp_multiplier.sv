// Chirp multiplier

module chirp_multiplier (
  input  logic        clk,
  input  logic [31:0] spectrum,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  output logic [31:0] product
);

  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [15:0] c;
  logic signed [15:0] s;

  assign a = spectrum[15:0];
  assign b = spectrum[31:16];
  assign c = cosine;
  assign s = sine;

  // Form partial products on the low and high bytes of c and s
  logic signed [24:0] ac_low;
  logic signed [24:0] bs_low;
  logic signed [24:0] as_low;
  logic signed [24:0] bc_low;
  logic signed [23:0] ac_high;
  logic signed [23:0] bs_high;
  logic signed [23:0] as_high;
  logic signed [23:0] bc_high;

  always_ff @(posedge clk) begin
    ac_low <= a * signed'({1'b0, c[7:0]});
    bs_low <= b * signed'({1'b0, s[7:0]});
    as_low <= a * signed'({1'b0, s[7:0]});
    bc_low <= b * signed'({1'b0, c[7:0]});
    ac_high <= a * signed'(c[15:8]);
    bs_high <= b * signed'(s[15:8]);
    as_high <= a * signed'(s[15:8]);
    bc_high <= b * signed'(c[15:8]);
  end

  // Combine the byte products, with the rounding half on the low side
  localparam logic signed [25:0] HALF = 26'sd16384;

  logic signed [24:0] real_high;
  logic signed [24:0] imag_high;
  logic signed [25:0] real_low;
  logic signed [25:0] imag_low;

  always_ff @(posedge clk) begin
    real_high <= 25'(ac_high) - 25'(bs_high);
    imag_high <= 25'(as_high) + 25'(bc_high);
    real_low <= 26'(ac_low) - 26'(bs_low) + HALF;
    imag_low <= 26'(as_low) + 26'(bc_low) + HALF;
  end

  // Add the halves, drop 15 bits and saturate
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;

  assign real_sum = (34'(real_high) <<< 8) + 34'(real_low);
  assign imag_sum = (34'(imag_high) <<< 8) + 34'(imag_low);

  always_ff @(posedge clk) begin
    product[15:0] <= saturate16(real_sum[33:15]);
    product[31:16] <= saturate16(imag_sum[33:15]);
  end

  function automatic logic [15:0] saturate16(logic signed [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111) begin
      return value[15:0];
    end
    return value[18] ? 16'h8000 : 16'h7fff;
  endfunction

endmodule
