tb/models/ICGx1_ASAP7_75t_R.sv
rtl/common/cdd_clock_gate.sv
rtl/sram_models/fakeram_256x64.sv
rtl/common/sram_256x64.sv
rtl/lane/output_buffer.sv
tests/unit/output_buffer_tb.sv
