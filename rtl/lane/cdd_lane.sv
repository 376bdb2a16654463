// Dedispersion lane

module cdd_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] ingest_data,
  input  logic        ingest_pol,
  input  logic [8:0]  ingest_channel,
  input  logic [3:0]  ingest_span,
  input  logic        ingest_first,
  input  logic        ingest_last,
  input  logic        ingest_valid,
  output logic        ingest_ready,
  output logic [31:0] result_data,
  output logic [8:0]  result_channel,
  output logic [7:0]  result_block,
  output logic [7:0]  result_index,
  output logic [15:0] result_offset,
  output logic        result_config,
  output logic        result_span_last,
  output logic        result_integration_last,
  output logic        result_valid,
  input  logic        result_ready,
  input  logic        cfg_valid,
  input  logic [11:0] cfg_address,
  input  logic [31:0] cfg_data,
  output logic        status_running,
  output logic        status_discard,
  output logic        status_format_error,
  output logic        status_span_error,
  output logic        status_apply_pending,
  output logic        status_config,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Register the reset at the pin and use it as the lane's synchronous reset
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  assign scan_out = 4'b0000;

  // Configuration and sequencer
  logic             config_valid;
  logic [11:0]      config_address;
  logic [31:0]      config_data;
  logic             start;
  logic [3:0]       start_span;
  logic             active_config;
  logic             apply_waiting;
  logic             apply_switch;
  logic [1:0][7:0]  set_blocks;
  logic [1:0][9:0]  set_channels;
  logic [1:0][3:0]  set_shift;
  logic [1:0][15:0] set_spans;
  logic [1:0]       buffer_full;
  logic [1:0][8:0]  buffer_channel;
  logic [1:0][7:0]  buffer_block;
  logic [1:0]       buffer_config;
  logic [1:0]       buffer_span_last;
  logic [1:0]       buffer_integration_last;
  logic             block_start;
  logic             block_start_buffer;
  logic             block_release;
  logic             block_release_buffer;
  logic [3:0]       slot_free;
  logic             slot_start;
  logic [1:0]       slot_index;
  logic [8:0]       start_channel;
  logic [7:0]       start_block;
  logic             start_config;
  logic             start_span_last;
  logic             start_integration_last;
  logic [1:0]       offset_slot;
  logic             forward_read;
  logic             forward_buffer;
  logic             forward_pol;
  logic [7:0]       forward_address;
  logic             reorder_read;
  logic             reorder_pol;
  logic [7:0]       reorder_address;
  logic             seed_read;
  logic [8:0]       seed_channel;
  logic             reseed;
  logic             input_inverse;
  logic             frame_start;
  logic             frame_valid;
  logic             frame_inverse;
  logic [3:0]       frame_scale;
  logic [3:0]       frame_tag;
  logic             out_frame_start;
  logic             out_frame_valid;
  logic             out_frame_inverse;
  logic [3:0]       out_frame_tag;
  logic [31:0]      out_sample;
  logic             out_forward;
  logic             out_inverse;
  logic [3:0]       out_tag;
  logic [7:0]       out_position;
  logic             sent;
  logic             sent_config;

  lane_control u_control (
    .clk                     (clk),
    .rst_n                   (lane_rst_n),
    .scan_en                 (scan_en),
    .cfg_valid               (cfg_valid),
    .cfg_address             (cfg_address),
    .cfg_data                (cfg_data),
    .config_valid            (config_valid),
    .config_address          (config_address),
    .config_data             (config_data),
    .start                   (start),
    .start_span              (start_span),
    .active_config           (active_config),
    .apply_waiting           (apply_waiting),
    .apply_switch            (apply_switch),
    .set_blocks              (set_blocks),
    .set_channels            (set_channels),
    .set_shift               (set_shift),
    .set_spans               (set_spans),
    .buffer_full             (buffer_full),
    .buffer_channel          (buffer_channel),
    .buffer_block            (buffer_block),
    .buffer_config           (buffer_config),
    .buffer_span_last        (buffer_span_last),
    .buffer_integration_last (buffer_integration_last),
    .block_start             (block_start),
    .block_start_buffer      (block_start_buffer),
    .block_release           (block_release),
    .block_release_buffer    (block_release_buffer),
    .slot_free               (slot_free),
    .slot_start              (slot_start),
    .slot_index              (slot_index),
    .start_channel           (start_channel),
    .start_block             (start_block),
    .start_config            (start_config),
    .start_span_last         (start_span_last),
    .start_integration_last  (start_integration_last),
    .offset_slot             (offset_slot),
    .forward_read            (forward_read),
    .forward_buffer          (forward_buffer),
    .forward_pol             (forward_pol),
    .forward_address         (forward_address),
    .reorder_read            (reorder_read),
    .reorder_pol             (reorder_pol),
    .reorder_address         (reorder_address),
    .seed_read               (seed_read),
    .seed_channel            (seed_channel),
    .reseed                  (reseed),
    .input_inverse           (input_inverse),
    .frame_start             (frame_start),
    .frame_valid             (frame_valid),
    .frame_inverse           (frame_inverse),
    .frame_scale             (frame_scale),
    .frame_tag               (frame_tag),
    .out_frame_start         (out_frame_start),
    .out_frame_valid         (out_frame_valid),
    .out_frame_inverse       (out_frame_inverse),
    .out_frame_tag           (out_frame_tag),
    .out_forward             (out_forward),
    .out_inverse             (out_inverse),
    .out_tag                 (out_tag),
    .out_position            (out_position),
    .sent                    (sent),
    .sent_config             (sent_config),
    .status_apply_pending    (status_apply_pending),
    .status_config           (status_config)
  );

  // Ingest and segment buffer
  logic        ingest_write;
  logic        ingest_buffer;
  logic [7:0]  ingest_address;
  logic [63:0] ingest_pair;
  logic        copy_read;
  logic        copy_source;
  logic [5:0]  copy_index;
  logic [31:0] forward_sample;

  lane_ingest u_ingest (
    .clk                     (clk),
    .rst_n                   (lane_rst_n),
    .scan_en                 (scan_en),
    .ingest_data             (ingest_data),
    .ingest_pol              (ingest_pol),
    .ingest_channel          (ingest_channel),
    .ingest_span             (ingest_span),
    .ingest_first            (ingest_first),
    .ingest_last             (ingest_last),
    .ingest_valid            (ingest_valid),
    .ingest_ready            (ingest_ready),
    .start                   (start),
    .start_span              (start_span),
    .active_config           (active_config),
    .apply_waiting           (apply_waiting),
    .apply_switch            (apply_switch),
    .set_blocks              (set_blocks),
    .set_channels            (set_channels),
    .set_spans               (set_spans),
    .block_start             (block_start),
    .block_start_buffer      (block_start_buffer),
    .block_release           (block_release),
    .block_release_buffer    (block_release_buffer),
    .forward_read            (forward_read),
    .forward_buffer          (forward_buffer),
    .buffer_full             (buffer_full),
    .buffer_channel          (buffer_channel),
    .buffer_block            (buffer_block),
    .buffer_config           (buffer_config),
    .buffer_span_last        (buffer_span_last),
    .buffer_integration_last (buffer_integration_last),
    .write_enable            (ingest_write),
    .write_buffer            (ingest_buffer),
    .write_address           (ingest_address),
    .write_data              (ingest_pair),
    .copy_read               (copy_read),
    .copy_source             (copy_source),
    .copy_index              (copy_index),
    .status_running          (status_running),
    .status_discard          (status_discard),
    .status_format_error     (status_format_error),
    .status_span_error       (status_span_error)
  );

  segment_buffer u_segment (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .forward_read    (forward_read),
    .forward_buffer  (forward_buffer),
    .forward_pol     (forward_pol),
    .forward_address (forward_address),
    .copy_read       (copy_read),
    .copy_source     (copy_source),
    .copy_index      (copy_index),
    .ingest_write    (ingest_write),
    .ingest_buffer   (ingest_buffer),
    .ingest_address  (ingest_address),
    .ingest_data     (ingest_pair),
    .forward_sample  (forward_sample)
  );

  // Spectrum reorder, chirp and multiply
  logic [31:0] spectrum;
  logic [47:0] seed_d1;
  logic [39:0] seed_d2;
  logic [23:0] seed_d3;
  logic [15:0] seed_offset;
  logic        offset_valid;
  logic [15:0] chirp_cosine;
  logic [15:0] chirp_sine;
  logic [31:0] chirped;

  reorder_buffer u_reorder (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .fft_forward  (out_forward),
    .fft_pol      (out_tag[2]),
    .fft_position (out_position),
    .fft_sample   (out_sample),
    .read         (reorder_read),
    .read_pol     (reorder_pol),
    .read_address (reorder_address),
    .spectrum     (spectrum)
  );

  seed_memory u_seed (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .scan_en        (scan_en),
    .config_valid   (config_valid),
    .config_address (config_address),
    .config_data    (config_data),
    .read_request   (seed_read),
    .read_channel   (seed_channel),
    .seed_d1        (seed_d1),
    .seed_d2        (seed_d2),
    .seed_d3        (seed_d3),
    .seed_offset    (seed_offset),
    .offset_valid   (offset_valid)
  );

  chirp_generator u_chirp (
    .clk     (clk),
    .reseed  (reseed),
    .seed_d1 (seed_d1),
    .seed_d2 (seed_d2),
    .seed_d3 (seed_d3),
    .cosine  (chirp_cosine),
    .sine    (chirp_sine)
  );

  chirp_multiplier u_multiplier (
    .clk      (clk),
    .spectrum (spectrum),
    .cosine   (chirp_cosine),
    .sine     (chirp_sine),
    .product  (chirped)
  );

  // Feed the engine from the segment buffer or the multiplier. The sample is
  // held inverted, and the flops' inverted outputs drive the engine directly.
  logic [31:0] in_sample;

  always_ff @(posedge clk) begin
    in_sample <= ~(input_inverse ? chirped : forward_sample);
  end

  fft_engine u_fft (
    .clk               (clk),
    .rst_n             (lane_rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .frame_valid       (frame_valid),
    .frame_inverse     (frame_inverse),
    .frame_scale       (frame_scale),
    .frame_tag         (frame_tag),
    .in_sample         (~in_sample),
    .out_frame_start   (out_frame_start),
    .out_frame_valid   (out_frame_valid),
    .out_frame_inverse (out_frame_inverse),
    .out_frame_tag     (out_frame_tag),
    .out_sample        (out_sample)
  );

  // Output ring and result port
  output_buffer u_output (
    .clk                     (clk),
    .rst_n                   (lane_rst_n),
    .scan_en                 (scan_en),
    .fft_inverse             (out_inverse),
    .fft_tag                 (out_tag),
    .fft_position            (out_position),
    .fft_sample              (out_sample),
    .set_shift               (set_shift),
    .slot_start              (slot_start),
    .slot_index              (slot_index),
    .start_channel           (start_channel),
    .start_block             (start_block),
    .start_config            (start_config),
    .start_span_last         (start_span_last),
    .start_integration_last  (start_integration_last),
    .offset_write            (offset_valid),
    .offset_slot             (offset_slot),
    .offset_value            (seed_offset),
    .slot_free               (slot_free),
    .result_data             (result_data),
    .result_channel          (result_channel),
    .result_block            (result_block),
    .result_index            (result_index),
    .result_offset           (result_offset),
    .result_config           (result_config),
    .result_span_last        (result_span_last),
    .result_integration_last (result_integration_last),
    .result_valid            (result_valid),
    .result_ready            (result_ready),
    .sent                    (sent),
    .sent_config             (sent_config)
  );

endmodule
