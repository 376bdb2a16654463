// Spectrum reorder buffer

module reorder_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fft_forward,
  input  logic        fft_pol,
  input  logic [7:0]  fft_position,
  input  logic [31:0] fft_sample,
  input  logic        read,
  input  logic        read_pol,
  input  logic [7:0]  read_address,
  output logic [31:0] spectrum
);

  // Store bin b of stream position m at spectrum position b + 128
  logic [7:0] bin_address;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bin_address[i] = fft_position[7 - i];
    end
    bin_address[7] = !fft_position[0];
  end

  // Drive the macros. The pass schedule keeps writes and reads of one macro apart.
  logic [1:0]      write_enable;
  logic [1:0]      read_enable;
  logic [1:0]      macro_enable;
  logic [1:0]      macro_write;
  logic [1:0][7:0] macro_address;
  logic [31:0]     macro_data;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      write_enable[p] = fft_forward && fft_pol == 1'(p);
      read_enable[p] = read && read_pol == 1'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 2'b00;
      macro_write <= 2'b00;
    end else begin
      macro_enable <= write_enable | read_enable;
      macro_write <= write_enable;
    end
  end

  // Store address and data inverted, for the flops' inverted outputs to drive the macros
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      macro_address[p] <= ~(write_enable[p] ? bin_address : read_address);
    end
    macro_data <= ~fft_sample;
  end

  logic [1:0][31:0] macro_read;

  for (genvar p = 0; p < 2; p++) begin : g_macro
    sram7_256x32 u_spectrum (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (macro_enable[p]),
      .write      (macro_write[p]),
      .address    (~macro_address[p]),
      .write_data (~macro_data),
      .read_data  (macro_read[p])
    );
  end

  // Register the spectrum for the multiplier
  logic issued_pol;
  logic returned_pol;

  always_ff @(posedge clk) begin
    issued_pol <= read_pol;
    returned_pol <= issued_pol;
    spectrum <= macro_read[returned_pol];
  end

  // Check after the first reset, since the state before it is arbitrary
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      no_collision: assert ((write_enable & read_enable) == 2'b00);
    end
  end

endmodule
