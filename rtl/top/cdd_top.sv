// Vegreville-CDD top

module cdd_top (
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  input  logic [31:0]  ingest0_data,
  input  logic         ingest0_pol,
  input  logic [8:0]   ingest0_channel,
  input  logic [3:0]   ingest0_span,
  input  logic         ingest0_first,
  input  logic         ingest0_last,
  input  logic         ingest0_valid,
  output logic         ingest0_ready,
  input  logic [31:0]  ingest1_data,
  input  logic         ingest1_pol,
  input  logic [8:0]   ingest1_channel,
  input  logic [3:0]   ingest1_span,
  input  logic         ingest1_first,
  input  logic         ingest1_last,
  input  logic         ingest1_valid,
  output logic         ingest1_ready,
  input  logic [31:0]  ingest2_data,
  input  logic         ingest2_pol,
  input  logic [8:0]   ingest2_channel,
  input  logic [3:0]   ingest2_span,
  input  logic         ingest2_first,
  input  logic         ingest2_last,
  input  logic         ingest2_valid,
  output logic         ingest2_ready,
  input  logic [31:0]  ingest3_data,
  input  logic         ingest3_pol,
  input  logic [8:0]   ingest3_channel,
  input  logic [3:0]   ingest3_span,
  input  logic         ingest3_first,
  input  logic         ingest3_last,
  input  logic         ingest3_valid,
  output logic         ingest3_ready,

  output logic [63:0]  readout_data,
  output logic         readout_last,
  output logic         readout_valid,
  input  logic         readout_ready,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out
);

  logic                core_rst_n;
  logic                fabric_rst_n;

  // Ingest slices to lanes
  logic [3:0][31:0]    edge_data;
  logic [3:0]          edge_pol;
  logic [3:0][8:0]     edge_channel;
  logic [3:0][3:0]     edge_span;
  logic [3:0]          edge_first;
  logic [3:0]          edge_last;
  logic [3:0]          edge_valid;
  logic [3:0]          edge_ready;
  logic [3:0][31:0]    lane_data;
  logic [3:0]          lane_pol;
  logic [3:0][8:0]     lane_channel;
  logic [3:0][3:0]     lane_span;
  logic [3:0]          lane_first;
  logic [3:0]          lane_last;
  logic [3:0]          lane_valid;
  logic [3:0]          lane_ready;

  // Lane results to folds
  logic [3:0][31:0]    result_data;
  logic [3:0][7:0]     result_block;
  logic [3:0][7:0]     result_index;
  logic [3:0][15:0]    result_offset;
  logic [3:0]          result_config;
  logic [3:0]          result_span_last;
  logic [3:0]          result_integration_last;
  logic [3:0]          result_valid;
  logic [3:0]          result_ready;

  // Folds to readout
  logic [255:0]        profile_data;
  logic [3:0]          profile_last;
  logic [3:0]          profile_valid;
  logic [3:0]          profile_ready;
  logic [3:0]          saturated;

  // Lane configuration and status
  logic [3:0]          cfg_valid;
  logic [11:0]         cfg_address;
  logic [31:0]         cfg_data;
  logic [3:0]          status_running;
  logic [3:0]          status_discard;
  logic [3:0]          status_format_error;
  logic [3:0]          status_span_error;
  logic [3:0]          status_apply_pending;
  logic [3:0]          status_config;

  // Fold settings
  logic [3:0]          set_write;
  logic [3:0]          set_index;
  logic [47:0]         set_phase;
  logic [47:0]         set_step;
  logic [3:0]          fold_start;
  logic [31:0]         start_span;

  // AHB slave to registers and handshake
  logic [7:2]          register_address;
  logic                register_used;
  logic [1:0]          register_kind;
  logic [31:0]         register_read_data;
  logic                write_valid;
  logic [7:2]          write_address;
  logic [31:0]         write_data;
  logic                core_in_reset;
  logic                seed_complete;
  logic                seed_clear;
  logic                request_launch;
  logic [1:0]          request_kind;
  logic                request_idle;
  logic                response_valid;
  logic                response_error;
  logic [24:0]         response_data;

  // Register values
  logic [3:0]          lane_enable;
  logic [31:0]         register_start_span;
  logic [9:0]          channels;
  logic [7:0]          segment_blocks;
  logic [15:0]         integration_spans;
  logic [7:0]          fft_scale;
  logic [3:0]          requant_shift;
  logic [3:0][47:0]    fold_phase;
  logic [3:0][47:0]    fold_frequency;
  logic [8:0]          seed_channel;
  logic [3:0]          seed_mask;
  logic [127:0]        seed_data;

  // Held request
  logic                action_start;
  logic [1:0]          held_kind;
  logic [3:0]          held_enable;
  logic [31:0]         held_start_span;
  logic [9:0]          held_channels;
  logic [7:0]          held_segment_blocks;
  logic [15:0]         held_integration_spans;
  logic [7:0]          held_fft_scale;
  logic [3:0]          held_requant_shift;
  logic [3:0][47:0]    held_fold_phase;
  logic [3:0][47:0]    held_fold_frequency;
  logic [8:0]          held_seed_channel;
  logic [3:0]          held_seed_mask;
  logic [127:0]        held_seed_data;
  logic                action_done;
  logic                action_error;
  logic [24:0]         action_data;

  // Resets
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 20'h0;

  // verilator lint_off PINCONNECTEMPTY
  // Beam 0
  ingest_slice u_ingest_edge0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_data     (ingest0_data),
    .in_pol      (ingest0_pol),
    .in_channel  (ingest0_channel),
    .in_span     (ingest0_span),
    .in_first    (ingest0_first),
    .in_last     (ingest0_last),
    .in_valid    (ingest0_valid),
    .in_ready    (ingest0_ready),
    .out_data    (edge_data[0]),
    .out_pol     (edge_pol[0]),
    .out_channel (edge_channel[0]),
    .out_span    (edge_span[0]),
    .out_first   (edge_first[0]),
    .out_last    (edge_last[0]),
    .out_valid   (edge_valid[0]),
    .out_ready   (edge_ready[0])
  );

  ingest_slice u_ingest_center0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_data     (edge_data[0]),
    .in_pol      (edge_pol[0]),
    .in_channel  (edge_channel[0]),
    .in_span     (edge_span[0]),
    .in_first    (edge_first[0]),
    .in_last     (edge_last[0]),
    .in_valid    (edge_valid[0]),
    .in_ready    (edge_ready[0]),
    .out_data    (lane_data[0]),
    .out_pol     (lane_pol[0]),
    .out_channel (lane_channel[0]),
    .out_span    (lane_span[0]),
    .out_first   (lane_first[0]),
    .out_last    (lane_last[0]),
    .out_valid   (lane_valid[0]),
    .out_ready   (lane_ready[0])
  );

  cdd_lane u_lane0 (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .ingest_data             (lane_data[0]),
    .ingest_pol              (lane_pol[0]),
    .ingest_channel          (lane_channel[0]),
    .ingest_span             (lane_span[0]),
    .ingest_first            (lane_first[0]),
    .ingest_last             (lane_last[0]),
    .ingest_valid            (lane_valid[0]),
    .ingest_ready            (lane_ready[0]),
    .result_data             (result_data[0]),
    .result_channel          (),
    .result_block            (result_block[0]),
    .result_index            (result_index[0]),
    .result_offset           (result_offset[0]),
    .result_config           (result_config[0]),
    .result_span_last        (result_span_last[0]),
    .result_integration_last (result_integration_last[0]),
    .result_valid            (result_valid[0]),
    .result_ready            (result_ready[0]),
    .cfg_valid               (cfg_valid[0]),
    .cfg_address             (cfg_address),
    .cfg_data                (cfg_data),
    .status_running          (status_running[0]),
    .status_discard          (status_discard[0]),
    .status_format_error     (status_format_error[0]),
    .status_span_error       (status_span_error[0]),
    .status_apply_pending    (status_apply_pending[0]),
    .status_config           (status_config[0]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[3:0]),
    .scan_out                ()
  );

  fold_engine #(.BEAM(0)) u_fold0 (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .sample_data             (result_data[0]),
    .sample_block            (result_block[0]),
    .sample_index            (result_index[0]),
    .sample_offset           (result_offset[0]),
    .sample_config           (result_config[0]),
    .sample_span_last        (result_span_last[0]),
    .sample_integration_last (result_integration_last[0]),
    .sample_valid            (result_valid[0]),
    .sample_ready            (result_ready[0]),
    .set_write               (set_write[0]),
    .set_index               (set_index[0]),
    .set_phase               (set_phase),
    .set_step                (set_step),
    .start                   (fold_start[0]),
    .start_span              (start_span),
    .profile_data            (profile_data[64 * 0 +: 64]),
    .profile_last            (profile_last[0]),
    .profile_valid           (profile_valid[0]),
    .profile_ready           (profile_ready[0]),
    .saturated               (saturated[0])
  );

  // Beam 1
  ingest_slice u_ingest_edge1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_data     (ingest1_data),
    .in_pol      (ingest1_pol),
    .in_channel  (ingest1_channel),
    .in_span     (ingest1_span),
    .in_first    (ingest1_first),
    .in_last     (ingest1_last),
    .in_valid    (ingest1_valid),
    .in_ready    (ingest1_ready),
    .out_data    (edge_data[1]),
    .out_pol     (edge_pol[1]),
    .out_channel (edge_channel[1]),
    .out_span    (edge_span[1]),
    .out_first   (edge_first[1]),
    .out_last    (edge_last[1]),
    .out_valid   (edge_valid[1]),
    .out_ready   (edge_ready[1])
  );

  ingest_slice u_ingest_center1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_data     (edge_data[1]),
    .in_pol      (edge_pol[1]),
    .in_channel  (edge_channel[1]),
    .in_span     (edge_span[1]),
    .in_first    (edge_first[1]),
    .in_last     (edge_last[1]),
    .in_valid    (edge_valid[1]),
    .in_ready    (edge_ready[1]),
    .out_data    (lane_data[1]),
    .out_pol     (lane_pol[1]),
    .out_channel (lane_channel[1]),
    .out_span    (lane_span[1]),
    .out_first   (lane_first[1]),
    .out_last    (lane_last[1]),
    .out_valid   (lane_valid[1]),
    .out_ready   (lane_ready[1])
  );

  cdd_lane u_lane1 (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .ingest_data             (lane_data[1]),
    .ingest_pol              (lane_pol[1]),
    .ingest_channel          (lane_channel[1]),
    .ingest_span             (lane_span[1]),
    .ingest_first            (lane_first[1]),
    .ingest_last             (lane_last[1]),
    .ingest_valid            (lane_valid[1]),
    .ingest_ready            (lane_ready[1]),
    .result_data             (result_data[1]),
    .result_channel          (),
    .result_block            (result_block[1]),
    .result_index            (result_index[1]),
    .result_offset           (result_offset[1]),
    .result_config           (result_config[1]),
    .result_span_last        (result_span_last[1]),
    .result_integration_last (result_integration_last[1]),
    .result_valid            (result_valid[1]),
    .result_ready            (result_ready[1]),
    .cfg_valid               (cfg_valid[1]),
    .cfg_address             (cfg_address),
    .cfg_data                (cfg_data),
    .status_running          (status_running[1]),
    .status_discard          (status_discard[1]),
    .status_format_error     (status_format_error[1]),
    .status_span_error       (status_span_error[1]),
    .status_apply_pending    (status_apply_pending[1]),
    .status_config           (status_config[1]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[7:4]),
    .scan_out                ()
  );

  fold_engine #(.BEAM(1)) u_fold1 (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .sample_data             (result_data[1]),
    .sample_block            (result_block[1]),
    .sample_index            (result_index[1]),
    .sample_offset           (result_offset[1]),
    .sample_config           (result_config[1]),
    .sample_span_last        (result_span_last[1]),
    .sample_integration_last (result_integration_last[1]),
    .sample_valid            (result_valid[1]),
    .sample_ready            (result_ready[1]),
    .set_write               (set_write[1]),
    .set_index               (set_index[1]),
    .set_phase               (set_phase),
    .set_step                (set_step),
    .start                   (fold_start[1]),
    .start_span              (start_span),
    .profile_data            (profile_data[64 * 1 +: 64]),
    .profile_last            (profile_last[1]),
    .profile_valid           (profile_valid[1]),
    .profile_ready           (profile_ready[1]),
    .saturated               (saturated[1])
  );

  // Beam 2
  ingest_slice u_ingest_edge2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_data     (ingest2_data),
    .in_pol      (ingest2_pol),
    .in_channel  (ingest2_channel),
    .in_span     (ingest2_span),
    .in_first    (ingest2_first),
    .in_last     (ingest2_last),
    .in_valid    (ingest2_valid),
    .in_ready    (ingest2_ready),
    .out_data    (edge_data[2]),
    .out_pol     (edge_pol[2]),
    .out_channel (edge_channel[2]),
    .out_span    (edge_span[2]),
    .out_first   (edge_first[2]),
    .out_last    (edge_last[2]),
    .out_valid   (edge_valid[2]),
    .out_ready   (edge_ready[2])
  );

  ingest_slice u_ingest_center2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_data     (edge_data[2]),
    .in_pol      (edge_pol[2]),
    .in_channel  (edge_channel[2]),
    .in_span     (edge_span[2]),
    .in_first    (edge_first[2]),
    .in_last     (edge_last[2]),
    .in_valid    (edge_valid[2]),
    .in_ready    (edge_ready[2]),
    .out_data    (lane_data[2]),
    .out_pol     (lane_pol[2]),
    .out_channel (lane_channel[2]),
    .out_span    (lane_span[2]),
    .out_first   (lane_first[2]),
    .out_last    (lane_last[2]),
    .out_valid   (lane_valid[2]),
    .out_ready   (lane_ready[2])
  );

  cdd_lane u_lane2 (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .ingest_data             (lane_data[2]),
    .ingest_pol              (lane_pol[2]),
    .ingest_channel          (lane_channel[2]),
    .ingest_span             (lane_span[2]),
    .ingest_first            (lane_first[2]),
    .ingest_last             (lane_last[2]),
    .ingest_valid            (lane_valid[2]),
    .ingest_ready            (lane_ready[2]),
    .result_data             (result_data[2]),
    .result_channel          (),
    .result_block            (result_block[2]),
    .result_index            (result_index[2]),
    .result_offset           (result_offset[2]),
    .result_config           (result_config[2]),
    .result_span_last        (result_span_last[2]),
    .result_integration_last (result_integration_last[2]),
    .result_valid            (result_valid[2]),
    .result_ready            (result_ready[2]),
    .cfg_valid               (cfg_valid[2]),
    .cfg_address             (cfg_address),
    .cfg_data                (cfg_data),
    .status_running          (status_running[2]),
    .status_discard          (status_discard[2]),
    .status_format_error     (status_format_error[2]),
    .status_span_error       (status_span_error[2]),
    .status_apply_pending    (status_apply_pending[2]),
    .status_config           (status_config[2]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[11:8]),
    .scan_out                ()
  );

  fold_engine #(.BEAM(2)) u_fold2 (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .sample_data             (result_data[2]),
    .sample_block            (result_block[2]),
    .sample_index            (result_index[2]),
    .sample_offset           (result_offset[2]),
    .sample_config           (result_config[2]),
    .sample_span_last        (result_span_last[2]),
    .sample_integration_last (result_integration_last[2]),
    .sample_valid            (result_valid[2]),
    .sample_ready            (result_ready[2]),
    .set_write               (set_write[2]),
    .set_index               (set_index[2]),
    .set_phase               (set_phase),
    .set_step                (set_step),
    .start                   (fold_start[2]),
    .start_span              (start_span),
    .profile_data            (profile_data[64 * 2 +: 64]),
    .profile_last            (profile_last[2]),
    .profile_valid           (profile_valid[2]),
    .profile_ready           (profile_ready[2]),
    .saturated               (saturated[2])
  );

  // Beam 3
  ingest_slice u_ingest_edge3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_data     (ingest3_data),
    .in_pol      (ingest3_pol),
    .in_channel  (ingest3_channel),
    .in_span     (ingest3_span),
    .in_first    (ingest3_first),
    .in_last     (ingest3_last),
    .in_valid    (ingest3_valid),
    .in_ready    (ingest3_ready),
    .out_data    (edge_data[3]),
    .out_pol     (edge_pol[3]),
    .out_channel (edge_channel[3]),
    .out_span    (edge_span[3]),
    .out_first   (edge_first[3]),
    .out_last    (edge_last[3]),
    .out_valid   (edge_valid[3]),
    .out_ready   (edge_ready[3])
  );

  ingest_slice u_ingest_center3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_data     (edge_data[3]),
    .in_pol      (edge_pol[3]),
    .in_channel  (edge_channel[3]),
    .in_span     (edge_span[3]),
    .in_first    (edge_first[3]),
    .in_last     (edge_last[3]),
    .in_valid    (edge_valid[3]),
    .in_ready    (edge_ready[3]),
    .out_data    (lane_data[3]),
    .out_pol     (lane_pol[3]),
    .out_channel (lane_channel[3]),
    .out_span    (lane_span[3]),
    .out_first   (lane_first[3]),
    .out_last    (lane_last[3]),
    .out_valid   (lane_valid[3]),
    .out_ready   (lane_ready[3])
  );

  cdd_lane u_lane3 (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .ingest_data             (lane_data[3]),
    .ingest_pol              (lane_pol[3]),
    .ingest_channel          (lane_channel[3]),
    .ingest_span             (lane_span[3]),
    .ingest_first            (lane_first[3]),
    .ingest_last             (lane_last[3]),
    .ingest_valid            (lane_valid[3]),
    .ingest_ready            (lane_ready[3]),
    .result_data             (result_data[3]),
    .result_channel          (),
    .result_block            (result_block[3]),
    .result_index            (result_index[3]),
    .result_offset           (result_offset[3]),
    .result_config           (result_config[3]),
    .result_span_last        (result_span_last[3]),
    .result_integration_last (result_integration_last[3]),
    .result_valid            (result_valid[3]),
    .result_ready            (result_ready[3]),
    .cfg_valid               (cfg_valid[3]),
    .cfg_address             (cfg_address),
    .cfg_data                (cfg_data),
    .status_running          (status_running[3]),
    .status_discard          (status_discard[3]),
    .status_format_error     (status_format_error[3]),
    .status_span_error       (status_span_error[3]),
    .status_apply_pending    (status_apply_pending[3]),
    .status_config           (status_config[3]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[15:12]),
    .scan_out                ()
  );

  fold_engine #(.BEAM(3)) u_fold3 (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .sample_data             (result_data[3]),
    .sample_block            (result_block[3]),
    .sample_index            (result_index[3]),
    .sample_offset           (result_offset[3]),
    .sample_config           (result_config[3]),
    .sample_span_last        (result_span_last[3]),
    .sample_integration_last (result_integration_last[3]),
    .sample_valid            (result_valid[3]),
    .sample_ready            (result_ready[3]),
    .set_write               (set_write[3]),
    .set_index               (set_index[3]),
    .set_phase               (set_phase),
    .set_step                (set_step),
    .start                   (fold_start[3]),
    .start_span              (start_span),
    .profile_data            (profile_data[64 * 3 +: 64]),
    .profile_last            (profile_last[3]),
    .profile_valid           (profile_valid[3]),
    .profile_ready           (profile_ready[3]),
    .saturated               (saturated[3])
  );

  // verilator lint_on PINCONNECTEMPTY

  // Readout
  readout u_readout (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .profile_data  (profile_data),
    .profile_last  (profile_last),
    .profile_valid (profile_valid),
    .profile_ready (profile_ready),
    .readout_data  (readout_data),
    .readout_last  (readout_last),
    .readout_valid (readout_valid),
    .readout_ready (readout_ready)
  );

  // Configuration
  ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .rst_n              (fabric_rst_n),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hrdata             (ahb_hrdata),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .register_address   (register_address),
    .register_used      (register_used),
    .register_kind      (register_kind),
    .register_read_data (register_read_data),
    .write_valid        (write_valid),
    .write_address      (write_address),
    .write_data         (write_data),
    .core_in_reset      (core_in_reset),
    .seed_complete      (seed_complete),
    .seed_clear         (seed_clear),
    .request_launch     (request_launch),
    .request_kind       (request_kind),
    .request_idle       (request_idle),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_data      (response_data)
  );

  config_regs u_config_regs (
    .hclk              (hclk),
    .rst_n             (fabric_rst_n),
    .scan_en           (scan_en),
    .read_address      (register_address),
    .read_used         (register_used),
    .read_kind         (register_kind),
    .read_data         (register_read_data),
    .write_valid       (write_valid),
    .write_address     (write_address),
    .write_data        (write_data),
    .core_in_reset     (core_in_reset),
    .seed_clear        (seed_clear),
    .seed_complete     (seed_complete),
    .lane_enable       (lane_enable),
    .start_span        (register_start_span),
    .channels          (channels),
    .segment_blocks    (segment_blocks),
    .integration_spans (integration_spans),
    .fft_scale         (fft_scale),
    .requant_shift     (requant_shift),
    .fold_phase        (fold_phase),
    .fold_frequency    (fold_frequency),
    .seed_channel      (seed_channel),
    .seed_mask         (seed_mask),
    .seed_data         (seed_data)
  );

  config_cdc u_config_cdc (
    .hclk                   (hclk),
    .fabric_rst_n           (fabric_rst_n),
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .request_launch         (request_launch),
    .request_kind           (request_kind),
    .lane_enable            (lane_enable),
    .start_span             (register_start_span),
    .channels               (channels),
    .segment_blocks         (segment_blocks),
    .integration_spans      (integration_spans),
    .fft_scale              (fft_scale),
    .requant_shift          (requant_shift),
    .fold_phase             (fold_phase),
    .fold_frequency         (fold_frequency),
    .seed_channel           (seed_channel),
    .seed_mask              (seed_mask),
    .seed_data              (seed_data),
    .request_idle           (request_idle),
    .response_valid         (response_valid),
    .response_error         (response_error),
    .response_data          (response_data),
    .core_in_reset          (core_in_reset),
    .action_start           (action_start),
    .held_kind              (held_kind),
    .held_enable            (held_enable),
    .held_start_span        (held_start_span),
    .held_channels          (held_channels),
    .held_segment_blocks    (held_segment_blocks),
    .held_integration_spans (held_integration_spans),
    .held_fft_scale         (held_fft_scale),
    .held_requant_shift     (held_requant_shift),
    .held_fold_phase        (held_fold_phase),
    .held_fold_frequency    (held_fold_frequency),
    .held_seed_channel      (held_seed_channel),
    .held_seed_mask         (held_seed_mask),
    .held_seed_data         (held_seed_data),
    .action_done            (action_done),
    .action_error           (action_error),
    .action_data            (action_data)
  );

  config_core u_config_core (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .action_start           (action_start),
    .action_kind            (held_kind),
    .held_enable            (held_enable),
    .held_start_span        (held_start_span),
    .held_channels          (held_channels),
    .held_segment_blocks    (held_segment_blocks),
    .held_integration_spans (held_integration_spans),
    .held_fft_scale         (held_fft_scale),
    .held_requant_shift     (held_requant_shift),
    .held_fold_phase        (held_fold_phase),
    .held_fold_frequency    (held_fold_frequency),
    .held_seed_channel      (held_seed_channel),
    .held_seed_mask         (held_seed_mask),
    .held_seed_data         (held_seed_data),
    .action_done            (action_done),
    .action_error           (action_error),
    .action_data            (action_data),
    .cfg_valid              (cfg_valid),
    .cfg_address            (cfg_address),
    .cfg_data               (cfg_data),
    .status_running         (status_running),
    .status_discard         (status_discard),
    .status_format_error    (status_format_error),
    .status_span_error      (status_span_error),
    .status_apply_pending   (status_apply_pending),
    .status_config          (status_config),
    .set_write              (set_write),
    .set_index              (set_index),
    .set_phase              (set_phase),
    .set_step               (set_step),
    .start                  (fold_start),
    .start_span             (start_span),
    .saturated              (saturated)
  );

endmodule
