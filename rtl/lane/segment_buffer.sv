// Segment buffer

module segment_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        forward_read,
  input  logic        forward_buffer,
  input  logic        forward_pol,
  input  logic [7:0]  forward_address,
  input  logic        copy_read,
  input  logic        copy_source,
  input  logic [5:0]  copy_index,
  input  logic        ingest_write,
  input  logic        ingest_buffer,
  input  logic [7:0]  ingest_address,
  input  logic [63:0] ingest_data,
  output logic [31:0] forward_sample
);

  // Follow copy reads to their data, which is written to the other macro
  logic       copy_issued;
  logic       copy_returned;
  logic       issued_source;
  logic       returned_source;
  logic [5:0] issued_index;
  logic [5:0] returned_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_issued <= 1'b0;
      copy_returned <= 1'b0;
    end else begin
      copy_issued <= copy_read;
      copy_returned <= copy_issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_source <= copy_source;
    returned_source <= issued_source;
    issued_index <= copy_index;
    returned_index <= issued_index;
  end

  // Pick one access per macro, in the order forward read, copy read, copy write and
  // ingest write. Copy and ingest never write in one cycle, so the macros share the
  // data register.
  logic [1:0][63:0] macro_read;
  logic [1:0]       next_enable;
  logic [1:0]       next_write;
  logic [1:0][7:0]  next_address;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      next_enable[b] = 1'b1;
      next_write[b] = 1'b0;
      next_address[b] = forward_address;
      if (forward_read && forward_buffer == 1'(b)) begin
        next_address[b] = forward_address;
      end else if (copy_read && copy_source == 1'(b)) begin
        next_address[b] = {2'b11, copy_index};
      end else if (copy_returned && returned_source != 1'(b)) begin
        next_write[b] = 1'b1;
        next_address[b] = {2'b00, returned_index};
      end else if (ingest_write && ingest_buffer == 1'(b)) begin
        next_write[b] = 1'b1;
        next_address[b] = ingest_address;
      end else begin
        next_enable[b] = 1'b0;
      end
    end
  end

  logic [1:0]       macro_enable;
  logic [1:0]       macro_write;
  logic [1:0][7:0]  macro_address;
  logic [63:0]      macro_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 2'b00;
      macro_write <= 2'b00;
    end else begin
      macro_enable <= next_enable;
      macro_write <= next_write;
    end
  end

  // Store the addresses inverted, for the flops' inverted outputs to drive the macros
  always_ff @(posedge clk) begin
    macro_address <= ~next_address;
    macro_data <= copy_returned ? macro_read[returned_source] : ingest_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_macro
    sram_256x64 u_segment (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (macro_enable[b]),
      .write      (macro_write[b]),
      .address    (~macro_address[b]),
      .write_data (macro_data),
      .read_data  (macro_read[b])
    );
  end

  // Select the polarization of the forward pass
  logic issued_buffer;
  logic returned_buffer;
  logic issued_pol;
  logic returned_pol;

  always_ff @(posedge clk) begin
    issued_buffer <= forward_buffer;
    returned_buffer <= issued_buffer;
    issued_pol <= forward_pol;
    returned_pol <= issued_pol;
  end

  assign forward_sample = returned_pol ? macro_read[returned_buffer][63:32] : macro_read[returned_buffer][31:0];

  // The lane's buffer states keep every other pair of requests apart. The
  // checks wait for a reset, since the state before it is arbitrary.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      copy_not_paused: assert (!(forward_read && copy_read && forward_buffer == copy_source));
      copy_before_ingest: assert (!(copy_returned && ingest_write && ingest_buffer != returned_source));
      ingest_not_read: assert (!(forward_read && ingest_write && forward_buffer == ingest_buffer));
    end
  end

endmodule
