// Fold engine

module fold_engine #(
  parameter int BEAM = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] sample_data,
  input  logic [7:0]  sample_block,
  input  logic [7:0]  sample_index,
  input  logic [15:0] sample_offset,
  input  logic        sample_config,
  input  logic        sample_span_last,
  input  logic        sample_integration_last,
  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic        set_write,
  input  logic        set_index,
  input  logic [47:0] set_phase,
  input  logic [47:0] set_step,
  input  logic        start,
  input  logic [31:0] start_span,
  output logic [63:0] profile_data,
  output logic        profile_last,
  output logic        profile_valid,
  input  logic        profile_ready,
  output logic        saturated
);

  localparam logic [1:0] BEAM_ID = 2'(BEAM);

  // Settings sets
  logic        set0_clk;
  logic        set1_clk;
  logic [47:0] set0_phase;
  logic [47:0] set0_step;
  logic [47:0] set1_phase;
  logic [47:0] set1_step;

  // Sequencing
  logic        slot;
  logic        started;
  logic        start_pending;
  logic        start_clk;
  logic [31:0] start_span_q;
  logic        start_go;
  logic        closing;
  logic        swap_go;
  logic        active;
  logic        sweeping;
  logic        sweep_both;
  logic [7:0]  sweep_address;
  logic        pipeline_busy;
  logic        accept;

  // Integration state
  logic        fresh;
  logic        previous_config;
  logic        after_span_last;
  logic        integration_open;
  logic        integration_saturated;
  logic        number_clk;
  logic [15:0] integration_number;
  logic        integration_clk;
  logic [31:0] integration_span;
  logic        integration_config;
  logic        count_clk;
  logic [31:0] span_count;

  // Phase
  logic        restart;
  logic        channel_start;
  logic        s1_restart;
  logic        s1_resume;
  logic        s1_base_write;
  logic [47:0] step_selected;
  logic [47:0] phase_selected;
  logic [47:0] phase_next;
  logic        phase_clk;
  logic [47:0] phase;
  logic        base_clk;
  logic [47:0] span_base;
  logic [15:0] turn_sum;

  // Sample pipeline
  logic        s1_valid;
  logic [31:0] s1_data;
  logic [15:0] s1_offset;
  logic        s1_config;
  logic        s1_span_last;
  logic        s1_integration_last;
  logic        s2_valid;
  logic [31:0] s2_data;
  logic [15:0] s2_offset;
  logic        s3_valid;
  logic [7:0]  s3_bin;
  logic        s4_valid;
  logic [7:0]  s4_bin;
  logic        s4_forward;
  logic        s5_valid;
  logic [7:0]  s5_bin;
  logic        s5_forward;
  logic        s6_valid;
  logic [7:0]  s6_bin;
  logic        forward_now;

  // Accumulation
  logic signed [17:0] stokes_i;
  logic signed [17:0] stokes_q;
  logic signed [17:0] stokes_u;
  logic signed [17:0] stokes_v;
  logic [127:0] bin_read;
  logic [127:0] bin_operand;
  logic [127:0] bin_sum;
  logic [127:0] sum_q;
  logic [3:0]   sum_saturated;
  logic         sum_clk;

  // Bank ports
  logic         fill_enable;
  logic         fill_write;
  logic [7:0]   fill_address;
  logic         drain_enable;
  logic         drain_write;
  logic [7:0]   drain_address;
  logic         bank0_enable;
  logic         bank0_write;
  logic [7:0]   bank0_address;
  logic [127:0] bank0_write_data;
  logic [127:0] bank0_read_data;
  logic         bank1_enable;
  logic         bank1_write;
  logic [7:0]   bank1_address;
  logic [127:0] bank1_write_data;
  logic [127:0] bank1_read_data;

  // Profile readout
  logic         readout_active;
  logic         header_pending;
  logic         header_clk;
  logic [31:0]  header_span;
  logic [15:0]  header_number;
  logic         header_config;
  logic         header_saturated;
  logic [7:0]   read_bin;
  logic         read_done;
  logic         read_issue;
  logic         zero_write;
  logic [127:0] entry0;
  logic [127:0] entry1;
  logic         entry0_clk;
  logic         entry1_clk;
  logic         entry_write_pointer;
  logic         entry_read_pointer;
  logic [1:0]   entry_count;
  logic [127:0] entry_head;
  logic         word_half;
  logic [7:0]   out_bin;
  logic         out_fire;
  logic         out_pop;

  // Load the settings sets
  cdd_clock_gate u_set0_gate (
    .clk         (clk),
    .enable      (set_write & ~set_index),
    .test_enable (scan_en),
    .gated_clk   (set0_clk)
  );

  cdd_clock_gate u_set1_gate (
    .clk         (clk),
    .enable      (set_write & set_index),
    .test_enable (scan_en),
    .gated_clk   (set1_clk)
  );

  always_ff @(posedge set0_clk) begin
    set0_phase <= set_phase;
    set0_step <= set_step;
  end

  always_ff @(posedge set1_clk) begin
    set1_phase <= set_phase;
    set1_step <= set_step;
  end

  // Wait for an empty pipeline before a start or a swap
  assign pipeline_busy = s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid;
  assign start_go = start_pending & ~pipeline_busy & ~closing & ~sweeping;
  assign swap_go = closing & ~pipeline_busy & ~readout_active;

  // Accept on alternate cycles only
  assign accept = sample_valid & sample_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      sample_ready <= 1'b0;
    end else begin
      slot <= ~slot;
      sample_ready <= ~slot & started & ~start & ~start_pending & ~closing & ~sweeping;
    end
  end

  // Hold a start until the samples in flight are written
  cdd_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_span_q <= start_span;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      started <= 1'b0;
    end else begin
      start_pending <= start | (start_pending & ~start_go);
      started <= started | start_go;
    end
  end

  // Close the integration after its last sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
      active <= 1'b0;
    end else begin
      if (accept & sample_integration_last) begin
        closing <= 1'b1;
      end else if (swap_go) begin
        closing <= 1'b0;
      end
      if (swap_go) begin
        active <= ~active;
      end
    end
  end

  // Clear both banks after reset, or the filling bank on a restart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_both <= 1'b1;
      sweep_address <= 8'd0;
    end else if (start_go & integration_open) begin
      sweeping <= 1'b1;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweeping <= 1'b0;
        sweep_both <= 1'b0;
      end
    end
  end

  // Capture the accepted sample
  always_ff @(posedge clk) begin
    s1_data <= sample_data;
    s1_offset <= sample_offset;
    s1_config <= sample_config;
    s1_span_last <= sample_span_last;
    s1_integration_last <= sample_integration_last;
  end

  // Decide the phase update as the sample is accepted, so that the wide selects behind the phase
  // adder are driven by registers. The state read here is final then, because samples come at most
  // every other cycle.
  assign restart = fresh | (sample_config != previous_config);
  assign channel_start = (sample_block == 8'd0) & (sample_index == 8'd0);

  always_ff @(posedge clk) begin
    s1_restart <= restart;
    s1_resume <= channel_start & ~after_span_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_base_write <= 1'b0;
    end else begin
      s1_base_write <= accept & (restart | (channel_start & after_span_last));
    end
  end

  // Restart the phase on a new set, the span base on a new channel
  assign step_selected = s1_config ? set1_step : set0_step;
  assign phase_selected = s1_config ? set1_phase : set0_phase;

  always_comb begin
    if (s1_restart) begin
      phase_next = phase_selected;
    end else if (s1_resume) begin
      phase_next = span_base;
    end else begin
      phase_next = phase + step_selected;
    end
  end

  // Advance the span base after the last sample of a span
  cdd_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  cdd_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (s1_base_write),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase <= phase_next;
  end

  always_ff @(posedge base_clk) begin
    span_base <= phase_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      previous_config <= 1'b0;
      after_span_last <= 1'b0;
      integration_open <= 1'b0;
    end else if (start_go) begin
      fresh <= 1'b1;
      integration_open <= 1'b0;
    end else if (s1_valid) begin
      fresh <= 1'b0;
      previous_config <= s1_config;
      after_span_last <= s1_span_last;
      integration_open <= ~s1_integration_last;
    end
  end

  // Count spans and integrations for the header
  cdd_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (start_go | (s1_valid & s1_span_last)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  cdd_clock_gate u_integration_gate (
    .clk         (clk),
    .enable      (s1_valid & ~integration_open),
    .test_enable (scan_en),
    .gated_clk   (integration_clk)
  );

  always_ff @(posedge count_clk) begin
    span_count <= start_go ? start_span_q : span_count + 32'd1;
  end

  always_ff @(posedge integration_clk) begin
    integration_span <= span_count;
    integration_config <= s1_config;
  end

  // Clock the number in its reset too, so that the reset reaches it
  cdd_clock_gate u_number_gate (
    .clk         (clk),
    .enable      (~rst_n | start_go | swap_go),
    .test_enable (scan_en),
    .gated_clk   (number_clk)
  );

  always_ff @(posedge number_clk) begin
    if (!rst_n || start_go) begin
      integration_number <= 16'd0;
    end else begin
      integration_number <= integration_number + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integration_saturated <= 1'b0;
      saturated <= 1'b0;
    end else begin
      if (start_go | swap_go) begin
        integration_saturated <= 1'b0;
      end else if (s5_valid & (|sum_saturated)) begin
        integration_saturated <= 1'b1;
      end
      if (s5_valid & (|sum_saturated)) begin
        saturated <= 1'b1;
      end
    end
  end

  // Find the bin
  assign turn_sum = phase[47:32] + s2_offset;

  always_ff @(posedge clk) begin
    s2_data <= s1_data;
    s2_offset <= s1_offset;
    s3_bin <= turn_sum[15:8];
    s4_bin <= s3_bin;
    s5_bin <= s4_bin;
    s6_bin <= s5_bin;
  end

  // Take the sum of the sample two cycles ahead when both hit the same bin,
  // because its write lands one cycle after this read. Skip the read then.
  assign forward_now = s5_valid & (s5_bin == s3_bin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s4_forward <= 1'b0;
      s5_forward <= 1'b0;
    end else begin
      s1_valid <= accept;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s4_forward <= forward_now;
      s5_forward <= s4_forward;
    end
  end

  // Form the Stokes parameters in three stages from s2, so that they meet the bank word in s5
  stokes u_stokes (
    .clk         (clk),
    .sample_data (s2_data),
    .stokes_i    (stokes_i),
    .stokes_q    (stokes_q),
    .stokes_u    (stokes_u),
    .stokes_v    (stokes_v)
  );

  // Register the bank word before the adders. The write of the previous sample
  // shares this cycle, but its output only follows the next edge.
  always_ff @(posedge clk) begin
    bin_read <= active ? bank1_read_data : bank0_read_data;
  end

  // Add with saturation
  assign bin_operand = s5_forward ? sum_q : bin_read;

  fold_saturate_add u_add_i (
    .sum       (bin_operand[31:0]),
    .value     (stokes_i),
    .result    (bin_sum[31:0]),
    .saturated (sum_saturated[0])
  );

  fold_saturate_add u_add_q (
    .sum       (bin_operand[63:32]),
    .value     (stokes_q),
    .result    (bin_sum[63:32]),
    .saturated (sum_saturated[1])
  );

  fold_saturate_add u_add_u (
    .sum       (bin_operand[95:64]),
    .value     (stokes_u),
    .result    (bin_sum[95:64]),
    .saturated (sum_saturated[2])
  );

  fold_saturate_add u_add_v (
    .sum       (bin_operand[127:96]),
    .value     (stokes_v),
    .result    (bin_sum[127:96]),
    .saturated (sum_saturated[3])
  );

  // Hold each sum for its write and for the next sample
  cdd_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= bin_sum;
  end

  // Read on the sample's slot, write three cycles later
  assign fill_enable = (s3_valid & ~forward_now) | s6_valid | sweeping;
  assign fill_write = s6_valid | sweeping;

  always_comb begin
    if (sweeping) begin
      fill_address = sweep_address;
    end else if (s6_valid) begin
      fill_address = s6_bin;
    end else begin
      fill_address = s3_bin;
    end
  end

  // Read each bin of the finished bank and clear it in the next cycle
  assign drain_enable = read_issue | zero_write | sweep_both;
  assign drain_write = zero_write | sweep_both;
  assign drain_address = sweep_both ? sweep_address : read_bin;

  // Route the ports to the banks, with zeros on the drain side and in a sweep
  assign bank0_enable = active ? drain_enable : fill_enable;
  assign bank0_write = active ? drain_write : fill_write;
  assign bank0_address = active ? drain_address : fill_address;
  assign bank0_write_data = sum_q & {128{~active & ~sweeping}};

  assign bank1_enable = active ? fill_enable : drain_enable;
  assign bank1_write = active ? fill_write : drain_write;
  assign bank1_address = active ? fill_address : drain_address;
  assign bank1_write_data = sum_q & {128{active & ~sweeping}};

  sram_256x128 u_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank0_enable),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (bank0_write_data),
    .read_data  (bank0_read_data)
  );

  sram_256x128 u_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank1_enable),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (bank1_write_data),
    .read_data  (bank1_read_data)
  );

  // Capture the header at the swap
  cdd_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (swap_go),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_span <= integration_span;
    header_number <= integration_number;
    header_config <= integration_config;
    header_saturated <= integration_saturated;
  end

  // Issue a read only while an entry is free
  assign read_issue = readout_active & ~read_done & ~zero_write & (entry_count != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      header_pending <= 1'b0;
      read_bin <= 8'd0;
      read_done <= 1'b0;
      zero_write <= 1'b0;
    end else begin
      zero_write <= read_issue;
      if (swap_go) begin
        readout_active <= 1'b1;
        header_pending <= 1'b1;
        read_done <= 1'b0;
      end else begin
        if (out_fire & profile_last) begin
          readout_active <= 1'b0;
        end
        if (out_fire) begin
          header_pending <= 1'b0;
        end
        if (zero_write) begin
          read_bin <= read_bin + 8'd1;
          read_done <= read_bin == 8'hFF;
        end
      end
    end
  end

  // Two bin entries in front of the profile port. Each read is loaded at the
  // end of its clearing write, whose own output only follows that edge.
  cdd_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (zero_write & ~entry_write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  cdd_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (zero_write & entry_write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= active ? bank0_read_data : bank1_read_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= active ? bank0_read_data : bank1_read_data;
  end

  assign entry_head = entry_read_pointer ? entry1 : entry0;

  assign profile_valid = readout_active & (header_pending | (entry_count != 2'd0));
  assign profile_last = ~header_pending & word_half & (out_bin == 8'hFF);
  assign out_fire = profile_valid & profile_ready;
  assign out_pop = out_fire & ~header_pending & word_half;

  always_comb begin
    if (header_pending) begin
      profile_data = {header_span, header_number, 12'd0, header_config, header_saturated, BEAM_ID};
    end else if (word_half) begin
      profile_data = entry_head[127:64];
    end else begin
      profile_data = entry_head[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= 2'd0;
      entry_write_pointer <= 1'b0;
      entry_read_pointer <= 1'b0;
      word_half <= 1'b0;
      out_bin <= 8'd0;
    end else begin
      entry_count <= entry_count + {1'b0, zero_write} - {1'b0, out_pop};
      if (zero_write) begin
        entry_write_pointer <= ~entry_write_pointer;
      end
      if (out_pop) begin
        entry_read_pointer <= ~entry_read_pointer;
      end
      if (out_fire & ~header_pending) begin
        word_half <= ~word_half;
      end
      if (out_pop) begin
        out_bin <= out_bin + 8'd1;
      end
    end
  end

endmodule
