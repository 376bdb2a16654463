rtl/lane/fft_pkg.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/common/cdd_clock_gate.sv
rtl/sram_models/fakeregfile_64x64.sv
rtl/common/regfile_64x64.sv
rtl/lane/twiddle_rom.sv
rtl/lane/fft_twiddle.sv
rtl/lane/fft_rotator.sv
rtl/lane/fft_rotator_w8.sv
rtl/lane/fft_rotator_w16.sv
rtl/lane/fft_delay_line.sv
rtl/lane/fft_regfile_line.sv
rtl/lane/fft_stage.sv
rtl/lane/fft_engine.sv
tests/unit/fft_engine_tb.sv
