// Stage 1 in its lane context

module stage1_context
  import fft_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_valid,
  input  logic [11:0]  cfg_address,
  input  logic [31:0]  cfg_data,
  input  logic         apply_switch,
  input  logic [1:0]   buffer_full,
  input  logic [1:0]   buffer_config,
  input  logic [3:0]   slot_free,
  input  logic         out_frame_start,
  input  logic         sent,
  input  logic         sent_config,
  input  fft_control_t in_control,
  input  logic [31:0]  in_data,
  input  logic [31:0]  line_read,
  output logic [31:0]  line_write,
  output logic         out_start,
  output fft_control_t out_control,
  output logic [31:0]  out_data
);

  logic frame_start;
  logic input_start;

  // Take the frame starts from the sequencer, as the lane does
  lane_control u_control (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .cfg_valid (cfg_valid), .cfg_address (cfg_address),
    .cfg_data (cfg_data), .config_valid (), .config_address (), .config_data (), .start (), .start_span (),
    .active_config (), .apply_waiting (), .apply_switch (apply_switch), .set_blocks (), .set_channels (),
    .set_shift (), .set_spans (), .buffer_full (buffer_full), .buffer_channel ('0), .buffer_block ('0),
    .buffer_config (buffer_config), .buffer_span_last ('0), .buffer_integration_last ('0), .block_start (),
    .block_start_buffer (), .block_release (), .block_release_buffer (), .slot_free (slot_free),
    .slot_start (), .slot_index (), .start_channel (), .start_block (), .start_config (), .start_span_last (),
    .start_integration_last (), .offset_slot (), .forward_read (), .forward_buffer (), .forward_pol (),
    .forward_address (), .reorder_read (), .reorder_pol (), .reorder_address (), .seed_read (),
    .seed_channel (), .reseed (), .input_inverse (), .frame_start (frame_start), .frame_valid (),
    .frame_inverse (), .frame_scale (), .frame_tag (), .out_frame_start (out_frame_start),
    .out_frame_valid (1'b0), .out_frame_inverse (1'b0), .out_frame_tag ('0), .out_forward (), .out_inverse (),
    .out_tag (), .out_position (), .sent (sent), .sent_config (sent_config), .status_apply_pending (),
    .status_config ()
  );

  // Register the start, as the engine's input does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_start <= 1'b0;
    end else begin
      input_start <= frame_start;
    end
  end

  fft_stage #(
    .STAGE (1)
  ) u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_start    (input_start),
    .in_control  (in_control),
    .in_data     (in_data),
    .line_write  (line_write),
    .line_read   (line_read),
    .out_start   (out_start),
    .out_control (out_control),
    .out_data    (out_data)
  );

endmodule
