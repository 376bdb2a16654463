// Output buffer unit testbench

module output_buffer_tb;

  localparam int BLOCK_RESULTS = 192;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic            fft_inverse = 1'b0;
  logic [3:0]      fft_tag = '0;
  logic [7:0]      fft_position = '0;
  logic [31:0]     fft_sample = '0;
  logic [1:0][3:0] set_shift = {4'd3, 4'd1};
  logic            slot_start = 1'b0;
  logic [1:0]      slot_index = '0;
  logic [8:0]      start_channel = '0;
  logic [7:0]      start_block = '0;
  logic            start_config = 1'b0;
  logic            start_span_last = 1'b0;
  logic            start_integration_last = 1'b0;
  logic            offset_write = 1'b0;
  logic [1:0]      offset_slot = '0;
  logic [15:0]     offset_value = '0;
  logic [3:0]      slot_free;
  logic [31:0]     result_data;
  logic [8:0]      result_channel;
  logic [7:0]      result_block;
  logic [7:0]      result_index;
  logic [15:0]     result_offset;
  logic            result_config;
  logic            result_span_last;
  logic            result_integration_last;
  logic            result_valid;
  logic            result_ready = 1'b0;
  logic            sent;
  logic            sent_config;

  output_buffer dut (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (1'b0),
    .fft_inverse             (fft_inverse),
    .fft_tag                 (fft_tag),
    .fft_position            (fft_position),
    .fft_sample              (fft_sample),
    .set_shift               (set_shift),
    .slot_start              (slot_start),
    .slot_index              (slot_index),
    .start_channel           (start_channel),
    .start_block             (start_block),
    .start_config            (start_config),
    .start_span_last         (start_span_last),
    .start_integration_last  (start_integration_last),
    .offset_write            (offset_write),
    .offset_slot             (offset_slot),
    .offset_value            (offset_value),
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

  // Expected block of one ring slot
  typedef struct {
    int          slot;
    int          channel;
    int          block;
    bit          config_index;
    bit          span_last;
    bit          integration_last;
    logic [15:0] offset;
    logic [31:0] data [BLOCK_RESULTS];
  } block_t;

  block_t blocks [$];
  int     errors = 0;
  int     received = 0;
  int     phase_errors = 0;
  bit     lane_order = 1'b1;

  task automatic fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("output_buffer_tb: cycle %0d: %s", cycle, message);
    end
  endtask

  // Round one part as the buffer does: remove the sign of odd times, shift by r - 1, round half up
  // and saturate to 8 bits
  function automatic logic [7:0] round_part(logic [15:0] part, bit negate, int shift);
    int value;
    int halved;
    value = negate ? -int'(signed'(part)) : int'(signed'(part));
    halved = ((2 * value) >>> shift) + 1;
    halved = halved >>> 1;
    if (halved > 127) begin
      return 8'h7f;
    end
    if (halved < -128) begin
      return 8'h80;
    end
    return 8'(halved);
  endfunction

  function automatic logic [15:0] round_sample(logic [31:0] sample, bit negate, int shift);
    return {round_part(sample[31:16], negate, shift), round_part(sample[15:0], negate, shift)};
  endfunction

  function automatic logic [7:0] reverse8(logic [7:0] value);
    logic [7:0] reversed;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = value[7 - i];
    end
    return reversed;
  endfunction

  // Draw one part, mostly within the 8-bit range after the shift and sometimes at full scale
  function automatic logic [15:0] test_part(int shift);
    automatic int limit = (128 << shift) + 2;
    if ($urandom_range(7, 0) == 0) begin
      return 16'($urandom);
    end
    return 16'($urandom_range(2 * limit, 0) - limit);
  endfunction

  // Start a block in a ring slot, as the sequencer does at a period start. In the lane the
  // offset slot follows the new block from the next cycle on, while the value stays that of the
  // last write.
  task automatic start_slot(int slot, block_t block);
    @(negedge clk);
    slot_start = 1'b1;
    slot_index = 2'(slot);
    start_channel = 9'(block.channel);
    start_block = 8'(block.block);
    start_config = block.config_index;
    start_span_last = block.span_last;
    start_integration_last = block.integration_last;
    @(negedge clk);
    slot_start = 1'b0;
    if (lane_order) begin
      offset_slot = 2'(slot);
    end
    start_channel = '0;
    start_block = '0;
    start_config = 1'b0;
    start_span_last = 1'b0;
    start_integration_last = 1'b0;
  endtask

  // Write the fold offset of a slot in one cycle. The lane keeps the slot and the value after
  // the write. With lane_order clear, both move on in the next cycle, as the ports allow.
  task automatic write_offset(int slot, logic [15:0] value);
    @(negedge clk);
    offset_write = 1'b1;
    offset_slot = 2'(slot);
    offset_value = value;
    @(negedge clk);
    offset_write = 1'b0;
    if (!lane_order) begin
      offset_slot = 2'(slot + 1);
      offset_value = ~value;
    end
  endtask

  // Send the inverse frames of X and then Y of a block, 256 positions each
  task automatic send_frames(int slot, bit config_index, ref logic [31:0] samples [2][256]);
    for (int pol = 0; pol < 2; pol++) begin
      for (int position = 0; position < 256; position++) begin
        @(negedge clk);
        fft_inverse = 1'b1;
        fft_tag = {config_index, 1'(pol), 2'(slot)};
        fft_position = 8'(position);
        fft_sample = samples[pol][position];
      end
      @(negedge clk);
      fft_inverse = 1'b0;
      fft_sample = $urandom;
    end
  endtask

  // Fill every ring slot in turn with a random block and queue what it must return
  task automatic run_blocks(string name, int count);
    $display("output_buffer_tb: %s, %0d blocks", name, count);
    for (int number = 0; number < count; number++) begin
      automatic int          slot = number % 4;
      automatic block_t      block;
      automatic logic [31:0] samples [2][256];
      block.slot = slot;
      block.channel = $urandom_range(511, 0);
      block.block = $urandom_range(255, 0);
      block.config_index = 1'($urandom);
      block.span_last = 1'($urandom);
      block.integration_last = 1'($urandom);
      block.offset = 16'($urandom);
      for (int pol = 0; pol < 2; pol++) begin
        for (int position = 0; position < 256; position++) begin
          samples[pol][position] = {test_part(set_shift[block.config_index]), test_part(set_shift[block.config_index])};
        end
      end

      // Work out each result from its time 64 + index, at the bit-reversed engine position
      for (int index = 0; index < BLOCK_RESULTS; index++) begin
        automatic logic [7:0] position = reverse8(8'(64 + index));
        automatic int         shift = set_shift[block.config_index];
        block.data[index] = {round_sample(samples[1][position], position[7], shift),
                             round_sample(samples[0][position], position[7], shift)};
      end

      wait (slot_free[slot]);
      start_slot(slot, block);
      repeat ($urandom_range(30, 0)) @(negedge clk);
      write_offset(slot, block.offset);
      blocks.push_back(block);
      repeat ($urandom_range(20, 0)) @(negedge clk);
      send_frames(slot, block.config_index, samples);
    end
  endtask

  // Accept results with random stalls
  always @(negedge clk) begin
    result_ready = ($urandom_range(3, 0) != 0);
  end

  // Check each result against the block at the head of the queue
  always @(posedge clk) begin
    if (rst_n && result_valid && result_ready) begin
      automatic int index = received % BLOCK_RESULTS;
      automatic bit last = (index == BLOCK_RESULTS - 1);
      if (blocks.size() == 0) begin
        fail("result with no block expected");
      end else begin
        if (result_index !== 8'(index)) begin
          fail($sformatf("slot %0d: index %0d, expected %0d", blocks[0].slot, result_index, index));
        end
        if (result_offset !== blocks[0].offset) begin
          fail($sformatf("slot %0d index %0d: offset %h, expected %h", blocks[0].slot, index, result_offset,
                         blocks[0].offset));
        end
        if (result_data !== blocks[0].data[index]) begin
          fail($sformatf("slot %0d index %0d: data %h, expected %h", blocks[0].slot, index, result_data,
                         blocks[0].data[index]));
        end
        if (result_channel !== 9'(blocks[0].channel) || result_block !== 8'(blocks[0].block)
            || result_config !== blocks[0].config_index) begin
          fail($sformatf("slot %0d index %0d: tags %0d %0d %b, expected %0d %0d %b", blocks[0].slot, index,
                         result_channel, result_block, result_config, blocks[0].channel, blocks[0].block,
                         blocks[0].config_index));
        end
        if (result_span_last !== (last && blocks[0].span_last)
            || result_integration_last !== (last && blocks[0].integration_last)) begin
          fail($sformatf("slot %0d index %0d: last flags %b %b", blocks[0].slot, index, result_span_last,
                         result_integration_last));
        end
        received++;
        if (last) begin
          void'(blocks.pop_front());
        end
      end
    end
  end

  // Wait until every queued block has left and its slot is free again
  task automatic drain(string name);
    automatic int limit = cycle + 20000;
    while ((blocks.size() != 0 || slot_free != 4'b1111) && cycle < limit) begin
      @(negedge clk);
    end
    if (blocks.size() != 0 || slot_free != 4'b1111) begin
      fail($sformatf("%0d blocks still queued, slots free %b", blocks.size(), slot_free));
    end
    $display("output_buffer_tb: %s, %0d results so far, %0d errors", name, received, errors - phase_errors);
    phase_errors = errors;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Drive the offset slot and value in the order of the lane
    lane_order = 1'b1;
    run_blocks("offset in lane order", 8);
    drain("offset in lane order");

    // Move the offset slot and value on right after each write
    lane_order = 1'b0;
    run_blocks("offset moved on", 8);
    drain("offset moved on");

    $display("output_buffer_tb: %0d results received, %0d errors", received, errors);
    if (errors == 0 && received == 16 * BLOCK_RESULTS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
