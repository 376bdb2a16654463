// Profile readout

module readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] profile_data,
  input  logic [3:0]   profile_last,
  input  logic [3:0]   profile_valid,
  output logic [3:0]   profile_ready,
  output logic [63:0]  readout_data,
  output logic         readout_last,
  output logic         readout_valid,
  input  logic         readout_ready
);

  logic        busy;
  logic [1:0]  owner;
  logic [1:0]  pick;
  logic        waiting;
  logic [1:0]  candidate;
  logic        in_valid;
  logic        in_ready;
  logic        in_fire;
  logic [63:0] in_data;
  logic        in_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        out_free;
  logic        valid_held;

  // Pick the next beam after the last owner
  always_comb begin
    pick = owner;
    waiting = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = owner + 2'(step);
      if (!waiting && profile_valid[candidate]) begin
        pick = candidate;
        waiting = 1'b1;
      end
    end
  end

  // Hold the owner for a whole profile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      owner <= 2'd3;
    end else if (!busy) begin
      busy <= waiting;
      owner <= pick;
    end else if (in_fire & in_last) begin
      busy <= 1'b0;
    end
  end

  assign in_valid = busy & profile_valid[owner];
  assign in_data = profile_data[64 * owner +: 64];
  assign in_last = profile_last[owner];
  assign in_ready = busy & ~skid_valid;
  assign in_fire = in_valid & in_ready;

  always_comb begin
    profile_ready = 4'd0;
    profile_ready[owner] = in_ready;
  end

  // Output register with a skid entry behind it. The reset input asserts
  // asynchronously, so valid falls with it and no word leaves at the first
  // edge of a reset.
  assign readout_valid = valid_held & rst_n;
  assign out_free = ~valid_held | readout_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_held <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      valid_held <= skid_valid | in_fire;
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        readout_data <= skid_data;
        readout_last <= skid_last;
      end else begin
        readout_data <= in_data;
        readout_last <= in_last;
      end
    end
    if (in_fire & ~out_free) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

endmodule
