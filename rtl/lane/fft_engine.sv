// FFT engine

module fft_engine
  import fft_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        frame_valid,
  input  logic        frame_inverse,
  input  logic [3:0]  frame_scale,
  input  logic [3:0]  frame_tag,
  input  logic [31:0] in_sample,
  output logic        out_frame_start,
  output logic        out_frame_valid,
  output logic        out_frame_inverse,
  output logic [3:0]  out_frame_tag,
  output logic [31:0] out_sample
);

  localparam int LATENCY = 1 + stage_latency(1) + stage_latency(2) + stage_latency(3) + stage_latency(4)
                         + stage_latency(5) + stage_latency(6) + stage_latency(7) + stage_latency(8);

  logic         input_start;
  fft_control_t input_control;
  logic [31:0]  input_data;

  // Register the input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_start <= 1'b0;
      input_control <= '0;
    end else begin
      input_start <= frame_start;
      if (frame_start) begin
        input_control <= '{valid: frame_valid, inverse: frame_inverse, scale: frame_scale, tag: frame_tag};
      end
    end
  end

  always_ff @(posedge clk) begin
    input_data <= in_sample;
  end

  logic         stage_start [9];
  fft_control_t stage_control [9];
  logic [31:0]  stage_data [9];
  logic [31:0]  line_write [1:8];
  logic [31:0]  line_read [1:8];

  assign stage_start[0] = input_start;
  assign stage_control[0] = input_control;
  assign stage_data[0] = input_data;

  // Stage 1 with its line in a register file, two samples a word
  fft_stage #(
    .STAGE (1)
  ) u_stage1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_start    (stage_start[0]),
    .in_control  (stage_control[0]),
    .in_data     (stage_data[0]),
    .line_write  (line_write[1]),
    .line_read   (line_read[1]),
    .out_start   (stage_start[1]),
    .out_control (stage_control[1]),
    .out_data    (stage_data[1])
  );

  logic        stage1_read_enable;
  logic [5:0]  stage1_read_address;
  logic [63:0] stage1_read_data;
  logic        stage1_write_enable;
  logic [5:0]  stage1_write_address;
  logic [63:0] stage1_write_data;

  fft_regfile_line #(
    .DEPTH (128)
  ) u_stage1_access (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_value   (line_write[1]),
    .read_value    (line_read[1]),
    .read_enable   (stage1_read_enable),
    .read_address  (stage1_read_address),
    .read_data     (stage1_read_data),
    .write_enable  (stage1_write_enable),
    .write_address (stage1_write_address),
    .write_data    (stage1_write_data)
  );

  regfile_64x64 u_stage1_line (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (stage1_read_enable),
    .read_address  (stage1_read_address),
    .read_data     (stage1_read_data),
    .write_enable  (stage1_write_enable),
    .write_address (stage1_write_address),
    .write_data    (stage1_write_data)
  );

  // Stage 2 with its line in a register file, two samples a word
  fft_stage #(
    .STAGE (2)
  ) u_stage2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_start    (stage_start[1]),
    .in_control  (stage_control[1]),
    .in_data     (stage_data[1]),
    .line_write  (line_write[2]),
    .line_read   (line_read[2]),
    .out_start   (stage_start[2]),
    .out_control (stage_control[2]),
    .out_data    (stage_data[2])
  );

  logic        stage2_read_enable;
  logic [5:0]  stage2_read_address;
  logic [63:0] stage2_read_data;
  logic        stage2_write_enable;
  logic [5:0]  stage2_write_address;
  logic [63:0] stage2_write_data;

  fft_regfile_line #(
    .DEPTH (64)
  ) u_stage2_access (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_value   (line_write[2]),
    .read_value    (line_read[2]),
    .read_enable   (stage2_read_enable),
    .read_address  (stage2_read_address),
    .read_data     (stage2_read_data),
    .write_enable  (stage2_write_enable),
    .write_address (stage2_write_address),
    .write_data    (stage2_write_data)
  );

  regfile_64x64 u_stage2_line (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (stage2_read_enable),
    .read_address  (stage2_read_address),
    .read_data     (stage2_read_data),
    .write_enable  (stage2_write_enable),
    .write_address (stage2_write_address),
    .write_data    (stage2_write_data)
  );

  // Stages 3 to 8 with their lines in flip-flops
  for (genvar s = 3; s <= 8; s++) begin : g_stage
    fft_stage #(
      .STAGE (s)
    ) u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .in_start    (stage_start[s - 1]),
      .in_control  (stage_control[s - 1]),
      .in_data     (stage_data[s - 1]),
      .line_write  (line_write[s]),
      .line_read   (line_read[s]),
      .out_start   (stage_start[s]),
      .out_control (stage_control[s]),
      .out_data    (stage_data[s])
    );

    fft_delay_line #(
      .DEPTH (256 >> s)
    ) u_line (
      .clk         (clk),
      .write_value (line_write[s]),
      .read_value  (line_read[s])
    );
  end

  // Drive the outputs from the last stage registers
  assign out_frame_start = stage_start[8];
  assign out_frame_valid = stage_control[8].valid;
  assign out_frame_inverse = stage_control[8].inverse;
  assign out_frame_tag = stage_control[8].tag;
  assign out_sample = stage_data[8];

endmodule
