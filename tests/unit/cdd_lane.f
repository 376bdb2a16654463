rtl/common/cdd_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/INVx1_ASAP7_75t_R.sv
tb/models/AO22x2_ASAP7_75t_R.sv
rtl/common/cdd_clock_gate.sv
rtl/sram_models/fakeram_256x64.sv
rtl/sram_models/fakeram_256x128.sv
rtl/sram_models/fakeram7_256x32.sv
rtl/sram_models/fakeregfile_64x64.sv
rtl/common/sram_256x64.sv
rtl/common/sram_256x128.sv
rtl/common/sram7_256x32.sv
rtl/common/regfile_64x64.sv
rtl/lane/fft_pkg.sv
rtl/lane/twiddle_rom.sv
rtl/lane/fft_twiddle.sv
rtl/lane/fft_rotator.sv
rtl/lane/fft_rotator_w8.sv
rtl/lane/fft_rotator_w16.sv
rtl/lane/fft_delay_line.sv
rtl/lane/fft_regfile_line.sv
rtl/lane/fft_stage.sv
rtl/lane/fft_engine.sv
rtl/lane/chirp_rom.sv
rtl/lane/chirp_generator.sv
rtl/lane/chirp_multiplier.sv
rtl/lane/seed_memory.sv
rtl/lane/segment_buffer.sv
rtl/lane/reorder_buffer.sv
rtl/lane/output_buffer.sv
rtl/lane/lane_ingest.sv
rtl/lane/lane_control.sv
rtl/lane/cdd_lane.sv
tests/unit/cdd_lane_tb.sv
