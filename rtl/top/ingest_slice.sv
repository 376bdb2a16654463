// Ingest register slice

module ingest_slice (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] in_data,
  input  logic        in_pol,
  input  logic [8:0]  in_channel,
  input  logic [3:0]  in_span,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [31:0] out_data,
  output logic        out_pol,
  output logic [8:0]  out_channel,
  output logic [3:0]  out_span,
  output logic        out_first,
  output logic        out_last,
  output logic        out_valid,
  input  logic        out_ready
);

  localparam int WIDTH = 48;

  logic [WIDTH-1:0] in_word;
  logic [WIDTH-1:0] out_word;
  logic [WIDTH-1:0] skid_word;
  logic             skid_valid;
  logic             accept;
  logic             send;
  logic             out_free;
  logic             ready_held;

  assign in_word = {in_last, in_first, in_span, in_channel, in_pol, in_data};
  assign {out_last, out_first, out_span, out_channel, out_pol, out_data} = ~out_word;

  // The reset input asserts asynchronously, so ready falls with it and no
  // word is taken at the first edge of a reset.
  assign in_ready = ready_held & rst_n;

  assign accept = in_valid & in_ready;
  assign send = out_valid & out_ready;
  assign out_free = send | ~out_valid;

  // Offer ready one cycle after the consumer did. At most one word arrives
  // after the consumer stalls, and the skid entry takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_held <= 1'b0;
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_held <= out_ready;
      if (out_free) begin
        out_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Words. The output word is held inverted, and the flops' inverted outputs
  // drive the ports.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_word <= ~(skid_valid ? skid_word : in_word);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_word <= in_word;
    end
  end

endmodule
