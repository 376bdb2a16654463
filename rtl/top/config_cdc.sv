// Configuration handshake between hclk and clk

module config_cdc (
  input  logic              hclk,
  input  logic              fabric_rst_n,
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  input  logic              request_launch,
  input  logic [1:0]        request_kind,
  input  logic [3:0]        lane_enable,
  input  logic [31:0]       start_span,
  input  logic [9:0]        channels,
  input  logic [7:0]        segment_blocks,
  input  logic [15:0]       integration_spans,
  input  logic [7:0]        fft_scale,
  input  logic [3:0]        requant_shift,
  input  logic [3:0][47:0]  fold_phase,
  input  logic [3:0][47:0]  fold_frequency,
  input  logic [8:0]        seed_channel,
  input  logic [3:0]        seed_mask,
  input  logic [127:0]      seed_data,
  output logic              request_idle,
  output logic              response_valid,
  output logic              response_error,
  output logic [24:0]       response_data,
  output logic              core_in_reset,

  output logic              action_start,
  output logic [1:0]        held_kind,
  output logic [3:0]        held_enable,
  output logic [31:0]       held_start_span,
  output logic [9:0]        held_channels,
  output logic [7:0]        held_segment_blocks,
  output logic [15:0]       held_integration_spans,
  output logic [7:0]        held_fft_scale,
  output logic [3:0]        held_requant_shift,
  output logic [3:0][47:0]  held_fold_phase,
  output logic [3:0][47:0]  held_fold_frequency,
  output logic [8:0]        held_seed_channel,
  output logic [3:0]        held_seed_mask,
  output logic [127:0]      held_seed_data,
  input  logic              action_done,
  input  logic              action_error,
  input  logic [24:0]       action_data
);

  // Request kinds
  localparam logic [1:0] REQUEST_APPLY = 2'd0;
  localparam logic [1:0] REQUEST_START = 2'd1;
  localparam logic [1:0] REQUEST_SEED  = 2'd2;

  // The reset flag outlasts the core reset by 15 core cycles, over three hclk cycles
  localparam int STRETCH_BITS = 4;

  logic                    request;
  logic                    acknowledge_sync;
  logic                    command_clock;
  logic                    seed_clock;

  logic                    request_sync;
  logic                    armed;
  logic                    busy;
  logic                    acknowledge;
  logic [STRETCH_BITS-1:0] stretch_count;
  logic                    core_reset_flag;

  // Fabric side: request until the acknowledge or the core reset flag is seen
  always_ff @(posedge hclk) begin
    if (!fabric_rst_n) begin
      request <= 1'b0;
    end else if (request_launch) begin
      request <= 1'b1;
    end else if (response_valid) begin
      request <= 1'b0;
    end
  end

  // The acknowledge synchronizer resets to 1, so after a fabric reset the
  // fabric side waits for a fresh low acknowledge before it reloads the
  // holding registers. When the fabric reset is held low across a rising
  // hclk edge, that reload comes at least six hclk cycles after the request
  // rose: nine core cycles with hclk at two thirds of clk, the fastest
  // allowed. The core reads the holding registers for the last time at most
  // eight core cycles after the request rose, so it has finished with them.
  // A fabric reset that covers no rising hclk edge gives only five hclk
  // cycles, which is too short at that ratio.
  cdd_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (fabric_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  cdd_sync #(.RESET_VALUE(1'b1)) u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (fabric_rst_n),
    .data_in  (core_reset_flag),
    .data_out (core_in_reset)
  );

  assign request_idle = ~request & ~acknowledge_sync;
  assign response_valid = request & (acknowledge_sync | core_in_reset);
  assign response_error = ~acknowledge_sync | action_error;
  assign response_data = action_data;

  // Holding registers, loaded only while the handshake is idle
  cdd_clock_gate u_command_gate (
    .clk         (hclk),
    .enable      (request_launch & ((request_kind == REQUEST_APPLY) | (request_kind == REQUEST_START))),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    held_enable <= lane_enable;
    held_start_span <= start_span;
    held_channels <= channels;
    held_segment_blocks <= segment_blocks;
    held_integration_spans <= integration_spans;
    held_fft_scale <= fft_scale;
    held_requant_shift <= requant_shift;
    held_fold_phase <= fold_phase;
    held_fold_frequency <= fold_frequency;
  end

  cdd_clock_gate u_seed_gate (
    .clk         (hclk),
    .enable      (request_launch & (request_kind == REQUEST_SEED)),
    .test_enable (scan_en),
    .gated_clk   (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    held_seed_channel <= seed_channel;
    held_seed_mask <= seed_mask;
    held_seed_data <= seed_data;
  end

  always_ff @(posedge hclk) begin
    if (request_launch) begin
      held_kind <= request_kind;
    end
  end

  // Core side: the request synchronizer resets to 1, so a request that was
  // already high when the core reset ended must fall before it is taken.
  cdd_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign action_start = armed & request_sync & ~busy & ~acknowledge;

  // Arm on a low request once the core reset flag has fallen, act once,
  // acknowledge when done. The fabric sees the flag only through its
  // synchronizer, so it can launch a request in the first hclk cycles of a
  // core reset and then answer it with ERROR; the core must not act on it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync && !core_reset_flag) begin
        armed <= 1'b1;
      end else if (action_start) begin
        armed <= 1'b0;
      end

      if (action_start) begin
        busy <= 1'b1;
      end else if (action_done) begin
        busy <= 1'b0;
      end

      // Skip the acknowledge of a request that was withdrawn while in progress
      if (action_done && !armed) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Hold the core reset flag long enough for hclk to sample it
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stretch_count <= '1;
      core_reset_flag <= 1'b1;
    end else begin
      if (stretch_count != '0) begin
        stretch_count <= stretch_count - 1'b1;
      end
      core_reset_flag <= stretch_count != '0;
    end
  end

endmodule
