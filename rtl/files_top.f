rtl/common/cdd_pkg.sv
rtl/lane/fft_pkg.sv
rtl/common/cdd_clock_gate.sv
rtl/common/cdd_sync.sv
rtl/common/regfile_64x64.sv
rtl/common/reset_sync.sv
rtl/common/cdd_reset_mux.sv
rtl/common/sram7_256x32.sv
rtl/common/sram_256x128.sv
rtl/common/sram_256x64.sv
rtl/lane/cdd_lane.sv
rtl/lane/chirp_generator.sv
rtl/lane/chirp_multiplier.sv
rtl/lane/chirp_rom.sv
rtl/lane/fft_delay_line.sv
rtl/lane/fft_engine.sv
rtl/lane/fft_regfile_line.sv
rtl/lane/fft_rotator.sv
rtl/lane/fft_rotator_w16.sv
rtl/lane/fft_rotator_w8.sv
rtl/lane/fft_stage.sv
rtl/lane/fft_twiddle.sv
rtl/lane/lane_control.sv
rtl/lane/lane_ingest.sv
rtl/lane/output_buffer.sv
rtl/lane/reorder_buffer.sv
rtl/lane/seed_memory.sv
rtl/lane/segment_buffer.sv
rtl/lane/twiddle_rom.sv
rtl/top/ahb_slave.sv
rtl/top/cdd_top.sv
rtl/top/config_cdc.sv
rtl/top/config_core.sv
rtl/top/config_regs.sv
rtl/top/fold_engine.sv
rtl/top/fold_saturate_add.sv
rtl/top/ingest_slice.sv
rtl/top/readout.sv
rtl/top/stokes.sv
