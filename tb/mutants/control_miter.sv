// Sequencer against its mutant

module control_miter (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_valid,
  input  logic [11:0] cfg_address,
  input  logic [31:0] cfg_data,
  input  logic apply_switch,
  input  logic [1:0] buffer_full,
  input  logic [1:0][8:0] buffer_channel,
  input  logic [1:0][7:0] buffer_block,
  input  logic [1:0] buffer_config,
  input  logic [1:0] buffer_span_last,
  input  logic [1:0] buffer_integration_last,
  input  logic [3:0] slot_free,
  input  logic out_frame_start,
  input  logic out_frame_valid,
  input  logic out_frame_inverse,
  input  logic [3:0] out_frame_tag,
  input  logic sent,
  input  logic sent_config
);

  logic original_config_valid;
  logic [11:0] original_config_address;
  logic [31:0] original_config_data;
  logic original_start;
  logic [3:0] original_start_span;
  logic original_active_config;
  logic original_apply_waiting;
  logic [1:0][7:0] original_set_blocks;
  logic [1:0][9:0] original_set_channels;
  logic [1:0][3:0] original_set_shift;
  logic [1:0][15:0] original_set_spans;
  logic original_block_start;
  logic original_block_start_buffer;
  logic original_block_release;
  logic original_block_release_buffer;
  logic original_slot_start;
  logic [1:0] original_slot_index;
  logic [8:0] original_start_channel;
  logic [7:0] original_start_block;
  logic original_start_config;
  logic original_start_span_last;
  logic original_start_integration_last;
  logic [1:0] original_offset_slot;
  logic original_forward_read;
  logic original_forward_buffer;
  logic original_forward_pol;
  logic [7:0] original_forward_address;
  logic original_reorder_read;
  logic original_reorder_pol;
  logic [7:0] original_reorder_address;
  logic original_seed_read;
  logic [8:0] original_seed_channel;
  logic original_reseed;
  logic original_input_inverse;
  logic original_frame_start;
  logic original_frame_valid;
  logic original_frame_inverse;
  logic [3:0] original_frame_scale;
  logic [3:0] original_frame_tag;
  logic original_out_forward;
  logic original_out_inverse;
  logic [3:0] original_out_tag;
  logic [7:0] original_out_position;
  logic original_status_apply_pending;
  logic original_status_config;
  logic mutant_config_valid;
  logic [11:0] mutant_config_address;
  logic [31:0] mutant_config_data;
  logic mutant_start;
  logic [3:0] mutant_start_span;
  logic mutant_active_config;
  logic mutant_apply_waiting;
  logic [1:0][7:0] mutant_set_blocks;
  logic [1:0][9:0] mutant_set_channels;
  logic [1:0][3:0] mutant_set_shift;
  logic [1:0][15:0] mutant_set_spans;
  logic mutant_block_start;
  logic mutant_block_start_buffer;
  logic mutant_block_release;
  logic mutant_block_release_buffer;
  logic mutant_slot_start;
  logic [1:0] mutant_slot_index;
  logic [8:0] mutant_start_channel;
  logic [7:0] mutant_start_block;
  logic mutant_start_config;
  logic mutant_start_span_last;
  logic mutant_start_integration_last;
  logic [1:0] mutant_offset_slot;
  logic mutant_forward_read;
  logic mutant_forward_buffer;
  logic mutant_forward_pol;
  logic [7:0] mutant_forward_address;
  logic mutant_reorder_read;
  logic mutant_reorder_pol;
  logic [7:0] mutant_reorder_address;
  logic mutant_seed_read;
  logic [8:0] mutant_seed_channel;
  logic mutant_reseed;
  logic mutant_input_inverse;
  logic mutant_frame_start;
  logic mutant_frame_valid;
  logic mutant_frame_inverse;
  logic [3:0] mutant_frame_scale;
  logic [3:0] mutant_frame_tag;
  logic mutant_out_forward;
  logic mutant_out_inverse;
  logic [3:0] mutant_out_tag;
  logic [7:0] mutant_out_position;
  logic mutant_status_apply_pending;
  logic mutant_status_config;

  lane_control u_original (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .cfg_valid (cfg_valid),
    .cfg_address (cfg_address),
    .cfg_data (cfg_data),
    .config_valid (original_config_valid),
    .config_address (original_config_address),
    .config_data (original_config_data),
    .start (original_start),
    .start_span (original_start_span),
    .active_config (original_active_config),
    .apply_waiting (original_apply_waiting),
    .apply_switch (apply_switch),
    .set_blocks (original_set_blocks),
    .set_channels (original_set_channels),
    .set_shift (original_set_shift),
    .set_spans (original_set_spans),
    .buffer_full (buffer_full),
    .buffer_channel (buffer_channel),
    .buffer_block (buffer_block),
    .buffer_config (buffer_config),
    .buffer_span_last (buffer_span_last),
    .buffer_integration_last (buffer_integration_last),
    .block_start (original_block_start),
    .block_start_buffer (original_block_start_buffer),
    .block_release (original_block_release),
    .block_release_buffer (original_block_release_buffer),
    .slot_free (slot_free),
    .slot_start (original_slot_start),
    .slot_index (original_slot_index),
    .start_channel (original_start_channel),
    .start_block (original_start_block),
    .start_config (original_start_config),
    .start_span_last (original_start_span_last),
    .start_integration_last (original_start_integration_last),
    .offset_slot (original_offset_slot),
    .forward_read (original_forward_read),
    .forward_buffer (original_forward_buffer),
    .forward_pol (original_forward_pol),
    .forward_address (original_forward_address),
    .reorder_read (original_reorder_read),
    .reorder_pol (original_reorder_pol),
    .reorder_address (original_reorder_address),
    .seed_read (original_seed_read),
    .seed_channel (original_seed_channel),
    .reseed (original_reseed),
    .input_inverse (original_input_inverse),
    .frame_start (original_frame_start),
    .frame_valid (original_frame_valid),
    .frame_inverse (original_frame_inverse),
    .frame_scale (original_frame_scale),
    .frame_tag (original_frame_tag),
    .out_frame_start (out_frame_start),
    .out_frame_valid (out_frame_valid),
    .out_frame_inverse (out_frame_inverse),
    .out_frame_tag (out_frame_tag),
    .out_forward (original_out_forward),
    .out_inverse (original_out_inverse),
    .out_tag (original_out_tag),
    .out_position (original_out_position),
    .sent (sent),
    .sent_config (sent_config),
    .status_apply_pending (original_status_apply_pending),
    .status_config (original_status_config)
  );

  lane_control_mutant u_mutant (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (scan_en),
    .cfg_valid (cfg_valid),
    .cfg_address (cfg_address),
    .cfg_data (cfg_data),
    .config_valid (mutant_config_valid),
    .config_address (mutant_config_address),
    .config_data (mutant_config_data),
    .start (mutant_start),
    .start_span (mutant_start_span),
    .active_config (mutant_active_config),
    .apply_waiting (mutant_apply_waiting),
    .apply_switch (apply_switch),
    .set_blocks (mutant_set_blocks),
    .set_channels (mutant_set_channels),
    .set_shift (mutant_set_shift),
    .set_spans (mutant_set_spans),
    .buffer_full (buffer_full),
    .buffer_channel (buffer_channel),
    .buffer_block (buffer_block),
    .buffer_config (buffer_config),
    .buffer_span_last (buffer_span_last),
    .buffer_integration_last (buffer_integration_last),
    .block_start (mutant_block_start),
    .block_start_buffer (mutant_block_start_buffer),
    .block_release (mutant_block_release),
    .block_release_buffer (mutant_block_release_buffer),
    .slot_free (slot_free),
    .slot_start (mutant_slot_start),
    .slot_index (mutant_slot_index),
    .start_channel (mutant_start_channel),
    .start_block (mutant_start_block),
    .start_config (mutant_start_config),
    .start_span_last (mutant_start_span_last),
    .start_integration_last (mutant_start_integration_last),
    .offset_slot (mutant_offset_slot),
    .forward_read (mutant_forward_read),
    .forward_buffer (mutant_forward_buffer),
    .forward_pol (mutant_forward_pol),
    .forward_address (mutant_forward_address),
    .reorder_read (mutant_reorder_read),
    .reorder_pol (mutant_reorder_pol),
    .reorder_address (mutant_reorder_address),
    .seed_read (mutant_seed_read),
    .seed_channel (mutant_seed_channel),
    .reseed (mutant_reseed),
    .input_inverse (mutant_input_inverse),
    .frame_start (mutant_frame_start),
    .frame_valid (mutant_frame_valid),
    .frame_inverse (mutant_frame_inverse),
    .frame_scale (mutant_frame_scale),
    .frame_tag (mutant_frame_tag),
    .out_frame_start (out_frame_start),
    .out_frame_valid (out_frame_valid),
    .out_frame_inverse (out_frame_inverse),
    .out_frame_tag (out_frame_tag),
    .out_forward (mutant_out_forward),
    .out_inverse (mutant_out_inverse),
    .out_tag (mutant_out_tag),
    .out_position (mutant_out_position),
    .sent (sent),
    .sent_config (sent_config),
    .status_apply_pending (mutant_status_apply_pending),
    .status_config (mutant_status_config)
  );

  // Compare every output, and the attributes of a frame only while it is valid
  always_comb begin
    assert (original_config_valid == mutant_config_valid);
    assert (original_config_address == mutant_config_address);
    assert (original_config_data == mutant_config_data);
    assert (original_start == mutant_start);
    assert (original_start_span == mutant_start_span);
    assert (original_active_config == mutant_active_config);
    assert (original_apply_waiting == mutant_apply_waiting);
    assert (original_set_blocks == mutant_set_blocks);
    assert (original_set_channels == mutant_set_channels);
    assert (original_set_shift == mutant_set_shift);
    assert (original_set_spans == mutant_set_spans);
    assert (original_block_start == mutant_block_start);
    assert (original_block_start_buffer == mutant_block_start_buffer);
    assert (original_block_release == mutant_block_release);
    assert (original_block_release_buffer == mutant_block_release_buffer);
    assert (original_slot_start == mutant_slot_start);
    assert (original_slot_index == mutant_slot_index);
    assert (original_start_channel == mutant_start_channel);
    assert (original_start_block == mutant_start_block);
    assert (original_start_config == mutant_start_config);
    assert (original_start_span_last == mutant_start_span_last);
    assert (original_start_integration_last == mutant_start_integration_last);
    assert (original_offset_slot == mutant_offset_slot);
    assert (original_forward_read == mutant_forward_read);
    assert (original_forward_buffer == mutant_forward_buffer);
    assert (original_forward_pol == mutant_forward_pol);
    assert (original_forward_address == mutant_forward_address);
    assert (original_reorder_read == mutant_reorder_read);
    assert (original_reorder_pol == mutant_reorder_pol);
    assert (original_reorder_address == mutant_reorder_address);
    assert (original_seed_read == mutant_seed_read);
    assert (original_seed_channel == mutant_seed_channel);
    assert (original_reseed == mutant_reseed);
    assert (original_input_inverse == mutant_input_inverse);
    assert (original_frame_start == mutant_frame_start);
    assert (original_frame_valid == mutant_frame_valid);
    assert (original_frame_inverse == mutant_frame_inverse);
    assert (original_out_forward == mutant_out_forward);
    assert (original_out_inverse == mutant_out_inverse);
    assert (original_out_tag == mutant_out_tag);
    assert (original_out_position == mutant_out_position);
    assert (original_status_apply_pending == mutant_status_apply_pending);
    assert (original_status_config == mutant_status_config);
    if (original_frame_valid) begin
      assert (original_frame_scale == mutant_frame_scale);
      assert (original_frame_tag == mutant_frame_tag);
    end
  end

endmodule
