// Core-side configuration distributor

module config_core (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              action_start,
  input  logic [1:0]        action_kind,
  input  logic [3:0]        held_enable,
  input  logic [31:0]       held_start_span,
  input  logic [9:0]        held_channels,
  input  logic [7:0]        held_segment_blocks,
  input  logic [15:0]       held_integration_spans,
  input  logic [7:0]        held_fft_scale,
  input  logic [3:0]        held_requant_shift,
  input  logic [3:0][47:0]  held_fold_phase,
  input  logic [3:0][47:0]  held_fold_frequency,
  input  logic [8:0]        held_seed_channel,
  input  logic [3:0]        held_seed_mask,
  input  logic [127:0]      held_seed_data,
  output logic              action_done,
  output logic              action_error,
  output logic [24:0]       action_data,

  output logic [3:0]        cfg_valid,
  output logic [11:0]       cfg_address,
  output logic [31:0]       cfg_data,
  input  logic [3:0]        status_running,
  input  logic [3:0]        status_discard,
  input  logic [3:0]        status_format_error,
  input  logic [3:0]        status_span_error,
  input  logic [3:0]        status_apply_pending,
  input  logic [3:0]        status_config,

  output logic [3:0]        set_write,
  output logic [3:0]        set_index,
  output logic [47:0]       set_phase,
  output logic [47:0]       set_step,
  output logic [3:0]        start,
  output logic [31:0]       start_span,
  input  logic [3:0]        saturated
);

  // Request kinds
  localparam logic [1:0] REQUEST_APPLY  = 2'd0;
  localparam logic [1:0] REQUEST_START  = 2'd1;
  localparam logic [1:0] REQUEST_STATUS = 2'd3;

  // Lane register addresses
  localparam logic [11:0] LANE_SETTINGS_0 = 12'h000;
  localparam logic [11:0] LANE_SETTINGS_1 = 12'h001;
  localparam logic [11:0] LANE_COMMAND    = 12'h002;
  localparam logic [11:0] LANE_START_SPAN = 12'h003;

  logic        busy;
  logic [2:0]  step;
  logic [1:0]  kind;
  logic [3:0]  target;
  logic [3:0]  config_in_use;
  logic [3:0]  lanes_enabled;
  logic [3:0]  saturated_seen;
  logic        data_clock;

  logic        request_refused;
  logic        step_cfg;
  logic        step_fold;
  logic        step_start;
  logic        step_last;
  logic [11:0] step_address;
  logic [31:0] step_data;

  // Refuse an APPLY while an enabled lane still holds the previous one,
  // and a START while any lane runs, because blocks of the old run are still in flight.
  assign request_refused = ((action_kind == REQUEST_APPLY) & ((lanes_enabled & status_apply_pending) != 4'h0))
                         | ((action_kind == REQUEST_START) & ((status_running | status_discard) != 4'h0));

  // Decode the step
  always_comb begin
    step_cfg = 1'b0;
    step_fold = 1'b0;
    step_start = 1'b0;
    step_last = 1'b0;
    step_address = LANE_SETTINGS_0;
    step_data = {10'h0, held_requant_shift, held_channels, held_segment_blocks};
    case (kind)
      REQUEST_APPLY: begin
        step_fold = 1'b1;
        step_cfg = step != 3'd3;
        step_last = step == 3'd3;
        if (step == 3'd1) begin
          step_address = LANE_SETTINGS_1;
          step_data = {8'h0, held_fft_scale, held_integration_spans};
        end else if (step == 3'd2) begin
          step_address = LANE_COMMAND;
          step_data = 32'h1;
        end
      end

      REQUEST_START: begin
        step_fold = step != 3'd4;
        step_cfg = step != 3'd4;
        step_start = step == 3'd4;
        step_last = step == 3'd4;
        if (step == 3'd1) begin
          step_address = LANE_SETTINGS_1;
          step_data = {8'h0, held_fft_scale, held_integration_spans};
        end else if (step == 3'd2) begin
          step_address = LANE_START_SPAN;
          step_data = held_start_span;
        end else if (step == 3'd3) begin
          step_address = LANE_COMMAND;
          step_data = 32'h2;
        end
      end

      // Seed beats
      default: begin
        step_cfg = 1'b1;
        step_last = step == 3'd3;
        step_address = {1'b1, held_seed_channel, step[1:0]};
        step_data = held_seed_data[32 * step[1:0] +: 32];
      end
    endcase
  end

  // Sequence the lane and fold writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 3'd0;
      action_done <= 1'b0;
      cfg_valid <= 4'h0;
      set_write <= 4'h0;
      start <= 4'h0;
      lanes_enabled <= 4'h0;
      saturated_seen <= 4'h0;
    end else begin
      action_done <= 1'b0;
      cfg_valid <= 4'h0;
      set_write <= 4'h0;
      start <= 4'h0;
      saturated_seen <= saturated_seen | saturated;

      if (action_start) begin
        step <= 3'd0;
        if ((action_kind == REQUEST_STATUS) || request_refused) begin
          action_done <= 1'b1;
        end else begin
          busy <= 1'b1;
        end
        if ((action_kind == REQUEST_START) && !request_refused) begin
          lanes_enabled <= held_enable;
        end
      end else if (busy) begin
        step <= step + 3'd1;
        cfg_valid <= target & {4{step_cfg}};
        set_write <= target & {4{step_fold}} & (4'b0001 << step[1:0]);
        start <= target & {4{step_start}};
        if (step_last) begin
          busy <= 1'b0;
          action_done <= 1'b1;
        end
      end
    end
  end

  // Data registers run only while a request is in progress
  cdd_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (action_start | busy),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  // Seed writes and status reads share the handshake, so no seed write is
  // in progress when the status is sampled, and bit 24 always reads 0.
  always_ff @(posedge data_clock) begin
    if (action_start) begin
      kind <= action_kind;
      config_in_use <= status_config;
      action_error <= request_refused;
      action_data <= {1'b0, saturated_seen, status_apply_pending, status_span_error,
                      status_format_error, status_discard, status_running};
      case (action_kind)
        REQUEST_APPLY: target <= lanes_enabled;
        REQUEST_START: target <= held_enable;
        default:       target <= held_seed_mask;
      endcase
    end else begin
      cfg_address <= step_address;
      cfg_data <= step_data;
      set_index <= ~config_in_use;
      set_phase <= held_fold_phase[step[1:0]];
      set_step <= held_fold_frequency[step[1:0]];
      start_span <= held_start_span;
    end
  end

endmodule
