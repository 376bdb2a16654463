// FFT stage

module fft_stage
  import fft_pkg::*;
#(
  parameter int STAGE = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_start,
  input  fft_control_t in_control,
  input  logic [31:0]  in_data,
  output logic [31:0]  line_write,
  input  logic [31:0]  line_read,
  output logic         out_start,
  output fft_control_t out_control,
  output logic [31:0]  out_data
);

  localparam int DELAY = 256 >> STAGE;
  localparam int HALF_BIT = 8 - STAGE;
  localparam int SCALE_BIT = (STAGE == 1) ? 0 : STAGE / 2 - 1;
  localparam int ROTATION_LATENCY = rotation_latency(STAGE);

  logic [7:0] count;
  logic [7:0] position;
  logic       running;

  // Count input positions from the frame start
  assign position = in_start ? 8'd0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 8'd0;
      running <= 1'b0;
    end else begin
      count <= position + 8'd1;
      if (in_start) begin
        running <= 1'b1;
      end
    end
  end

  // Check that frames follow each other every 256 cycles
  always_ff @(posedge clk) begin
    if (rst_n && running) begin
      frame_period: assert (in_start == (count == 8'd0));
    end
  end

  logic               second_half;
  logic               halve;
  logic signed [15:0] u_re;
  logic signed [15:0] u_im;
  logic signed [15:0] v_re;
  logic signed [15:0] v_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic [31:0]        sum;
  logic [31:0]        difference;
  logic [31:0]        butterfly_data;

  // Pair each sample with the one DELAY positions earlier
  assign second_half = position[HALF_BIT];
  assign halve = (STAGE == 1) ? 1'b1 : in_control.scale[SCALE_BIT];
  assign u_re = line_read[15:0];
  assign u_im = line_read[31:16];
  assign v_re = in_data[15:0];
  assign v_im = in_data[31:16];

  // Add and subtract
  assign sum_re = u_re + v_re;
  assign sum_im = u_im + v_im;
  assign difference_re = u_re - v_re;
  assign difference_im = u_im - v_im;
  assign sum = {butterfly_scale(sum_im, halve), butterfly_scale(sum_re, halve)};
  assign difference = {butterfly_scale(difference_im, halve), butterfly_scale(difference_re, halve)};

  // Feed the first half into the line and the differences after it
  assign line_write = second_half ? difference : in_data;

  always_ff @(posedge clk) begin
    butterfly_data <= second_half ? sum : line_read;
  end

  fft_control_t butterfly_control;

  // Switch frame attributes with the first butterfly output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      butterfly_control <= '0;
    end else if (running && position == 8'(DELAY)) begin
      butterfly_control <= in_control;
    end
  end

  // Rotate the butterfly output
  if (STAGE == 1 || STAGE == 5) begin : g_quarter
    localparam int TOP = (STAGE == 1) ? 7 : 3;

    logic [7:0]         rotation_position;
    logic               turn;
    logic signed [15:0] a;
    logic signed [15:0] b;
    logic [31:0]        turned;

    // Decode the turn one cycle ahead of the data
    assign rotation_position = position - 8'(DELAY);

    always_ff @(posedge clk) begin
      turn <= rotation_position[TOP] & rotation_position[TOP - 1];
    end

    // Rotate by -j forward and +j inverse
    assign a = butterfly_data[15:0];
    assign b = butterfly_data[31:16];
    assign turned = butterfly_control.inverse ? {a, negate16(b)} : {negate16(a), b};

    always_ff @(posedge clk) begin
      out_data <= turn ? turned : butterfly_data;
    end
  end else if (STAGE == 2 || STAGE == 6) begin : g_eighth
    localparam int TOP = (STAGE == 2) ? 7 : 3;

    logic [7:0] rotation_position;
    logic [1:0] exponent;

    // Decode the exponent one cycle ahead of the data
    assign rotation_position = position - 8'(DELAY);

    always_ff @(posedge clk) begin
      exponent <= rotation_position[TOP - 2] ? {rotation_position[TOP - 1], rotation_position[TOP]} : 2'd0;
    end

    fft_rotator_w8 u_rotator (
      .clk      (clk),
      .in_data  (butterfly_data),
      .exponent (exponent),
      .inverse  (butterfly_control.inverse),
      .out_data (out_data)
    );
  end else if (STAGE == 3 || STAGE == 4 || STAGE == 7) begin : g_general
    logic [7:0]         twiddle_position;
    logic signed [16:0] cosine;
    logic signed [16:0] sine;

    // Start the twiddle lookup two cycles ahead of the data
    assign twiddle_position = position - 8'(DELAY - 1);

    fft_twiddle #(
      .STAGE (STAGE)
    ) u_twiddle (
      .clk      (clk),
      .position (twiddle_position),
      .cosine   (cosine),
      .sine     (sine)
    );

    fft_rotator u_rotator (
      .clk      (clk),
      .in_data  (butterfly_data),
      .cosine   (cosine),
      .sine     (sine),
      .inverse  (butterfly_control.inverse),
      .out_data (out_data)
    );
  end else begin : g_last
    assign out_data = butterfly_data;
  end

  // Switch frame attributes with the first stage output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_start <= 1'b0;
      out_control <= '0;
    end else begin
      out_start <= running && position == 8'(DELAY + ROTATION_LATENCY);
      if (running && position == 8'(DELAY + ROTATION_LATENCY)) begin
        out_control <= (ROTATION_LATENCY == 0) ? in_control : butterfly_control;
      end
    end
  end

endmodule
