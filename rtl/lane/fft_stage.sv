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

  // Check that frames follow each other every 256 cycles. The check waits
  // for a reset, since a register that starts at random may show the reset
  // released before one has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen && running) begin
      frame_period: assert (in_start == (count == 8'd0));
    end
  end

  logic               second_half;
  logic               halve;
  logic signed [15:0] u_re;
  logic signed [15:0] u_im;
  logic signed [15:0] v_re;
  logic signed [15:0] v_im;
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
  assign sum = {butterfly(u_im, v_im, 1'b0, halve), butterfly(u_re, v_re, 1'b0, halve)};
  assign difference = {butterfly(u_im, v_im, 1'b1, halve), butterfly(u_re, v_re, 1'b1, halve)};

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

  logic rotation_inverse;

  // Take the direction of a new frame one cycle before the butterfly output does, for the
  // rotations that register their choice of terms ahead of the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation_inverse <= 1'b0;
    end else if (running && position == 8'(DELAY - 1)) begin
      rotation_inverse <= in_control.inverse;
    end
  end

  // Rotate the butterfly output
  if (STAGE == 1 || STAGE == 5) begin : g_quarter
    localparam int TOP = (STAGE == 1) ? 7 : 3;

    logic [7:0]         rotation_position;
    logic               turn;
    logic               swap_re;
    logic               swap_im;
    logic               negate_re;
    logic               negate_im;
    logic signed [15:0] a;
    logic signed [15:0] b;

    // Decode the turn one cycle ahead of the data, into choices for each part, to rotate
    // by -j forward and +j inverse
    assign rotation_position = position - 8'(DELAY);
    assign turn = rotation_position[TOP] & rotation_position[TOP - 1];

    always_ff @(posedge clk) begin
      swap_re <= turn & !rotation_inverse;
      negate_re <= turn & rotation_inverse;
      swap_im <= turn & rotation_inverse;
      negate_im <= turn & !rotation_inverse;
    end

    assign a = butterfly_data[15:0];
    assign b = butterfly_data[31:16];

    always_ff @(posedge clk) begin
      out_data[15:0] <= negate_re ? negate16(b) : (swap_re ? b : a);
      out_data[31:16] <= negate_im ? negate16(a) : (swap_im ? a : b);
    end
  end else if (STAGE == 2 || STAGE == 6) begin : g_eighth
    localparam int TOP = (STAGE == 2) ? 7 : 3;

    logic [7:0] rotation_position;
    logic [1:0] exponent;

    // Decode the exponent two cycles ahead of the data, since the rotator registers its choice of terms
    assign rotation_position = position - 8'(DELAY - 1);

    always_ff @(posedge clk) begin
      exponent <= rotation_position[TOP - 2] ? {rotation_position[TOP - 1], rotation_position[TOP]} : 2'd0;
    end

    fft_rotator_w8 u_rotator (
      .clk      (clk),
      .in_data  (butterfly_data),
      .exponent (exponent),
      .inverse  (rotation_inverse),
      .out_data (out_data)
    );
  end else if (STAGE == 3 || STAGE == 7) begin : g_sixteenth
    localparam int LOW = (STAGE == 3) ? 4 : 0;

    logic [7:0] turn_position;
    logic [3:0] held_position;
    logic [2:0] turn;

    // Decode the turn in the two cycles that the general rotator's twiddle lookup takes, from the
    // same position, so that a frame start out of step rotates every sample as it did there
    assign turn_position = position - 8'(DELAY - 2);

    always_ff @(posedge clk) begin
      held_position <= turn_position[LOW + 3:LOW];
      turn <= held_position[0] ? {held_position[1], held_position[2], held_position[3]} : 3'd0;
    end

    fft_rotator_w16 u_rotator (
      .clk      (clk),
      .in_data  (butterfly_data),
      .turn     (turn),
      .inverse  (butterfly_control.inverse),
      .out_data (out_data)
    );
  end else if (STAGE == 4) begin : g_general
    logic [7:0]       twiddle_position;
    logic [1:0][16:0] cosine;
    logic [1:0][16:0] sine;
    logic [31:0]      butterfly_copy;

    // Start the twiddle lookup three cycles ahead of the data
    assign twiddle_position = position - 8'(DELAY - 2);

    fft_twiddle u_twiddle (
      .clk      (clk),
      .position (twiddle_position),
      .cosine   (cosine),
      .sine     (sine)
    );

    // Copy the butterfly output for the imaginary part of the rotation, which halves the load on each
    always_ff @(posedge clk) begin
      butterfly_copy <= second_half ? sum : line_read;
    end

    fft_rotator u_rotator (
      .clk      (clk),
      .in_data  ({butterfly_copy, butterfly_data}),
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
