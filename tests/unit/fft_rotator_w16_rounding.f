rtl/lane/fft_pkg.sv
rtl/lane/twiddle_rom.sv
rtl/lane/fft_rotator.sv
rtl/lane/fft_rotator_w16.sv
tests/unit/fft_rotator_w16_rounding_tb.sv
