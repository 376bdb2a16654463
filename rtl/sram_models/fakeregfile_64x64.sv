// Behavioral model of fakeregfile_64x64

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];

  // Registered read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The macro gives no defined result for one address read and written in one cycle.
  // Only a certain collision is flagged, and none in the first 16 edges, since the
  // controls may start at any value before the reset has reached their flops.
  logic [4:0] edges = 5'd0;

  always_ff @(posedge rclk) begin
    if (!edges[4]) begin
      edges <= edges + 5'd1;
    end
    assert (!edges[4] || !(ren_in === 1'b1 && wen_in === 1'b1 && !$isunknown({raddr_in, waddr_in}) && raddr_in == waddr_in))
      else $error("fakeregfile_64x64: read and write of address %0d in one cycle", raddr_in);
  end

endmodule
