// FFT feedback line in a register file

module fft_regfile_line #(
  parameter int DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] write_value,
  output logic [31:0] read_value,
  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data
);

  logic [31:0] write_register;

  always_ff @(posedge clk) begin
    write_register <= write_value;
  end

  // Read each word DEPTH - 4 cycles after its write, because the input, pairing, macro and unpacking registers add four
  localparam logic [5:0] READ_AHEAD = 6'(64 - (DEPTH - 4) / 2);

  logic        phase;
  logic [31:0] earlier;
  logic [31:0] later;
  logic [31:0] unpacked;

  // Write and read one word of two samples every other cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      write_address <= 6'd0;
      read_address <= READ_AHEAD;
    end else begin
      phase <= !phase;
      if (phase) begin
        write_address <= write_address + 6'd1;
        read_address <= read_address + 6'd1;
      end
    end
  end

  // Hold the first sample of each pair inverted. The flops' inverted outputs then
  // link the two registers and drive the macro, with no inverter between.
  always_ff @(posedge clk) begin
    earlier <= ~write_register;
  end

  assign write_enable = phase;
  assign read_enable = phase;
  assign write_data = {write_register, ~earlier};

  // Capture a word, then shift its second sample down
  always_ff @(posedge clk) begin
    later <= read_data[63:32];
    unpacked <= phase ? later : read_data[31:0];
  end

  assign read_value = unpacked;

endmodule
